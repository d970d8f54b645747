# ============================================================================
# handoff_corner.tcl : timing view and parasitics of one corner
# ============================================================================

# One corner a session: with several loaded, a view takes the slow
# corner's clock-to-output at the fast one too.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $ame(threads)
set corner $::env(AME_CORNER)
set tag [dict get $ame(handoff_corners) $corner]
set handoff $ame(results)/handoff

# ------------------------------------------------------------------ libraries
set lib_dir [file join $ame(platform) lib NLDM]
set files {}
foreach flavour $ame(flavours) {
    foreach group $ame(cell_groups) {
        lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_2*.lib*]
    }
}
foreach group $ame(rvt_groups) {
    lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_RVT_${tag}_nldm_2*.lib*]
}
foreach macro $ame(macro_libs) {
    lappend files $lib_dir/$macro.lib
}
foreach file $files {
    read_liberty $file
}

# ------------------------------------------------------------------ design
# The constraints are those of the block without the port drivers, since
# the model would count a driver into every arc from its ports.
read_db $ame(results)/final.odb
set ::clock_tree_built 1
read_sdc $handoff/ame_model.sdc
unset_case_analysis [get_ports $ame(scan_enable)]
source [file join $ame(platform) setRC.tcl]
set_layer_rc -layer M8 -resistance $ame(m8_resistance)
set_layer_rc -layer M9 -resistance $ame(m9_resistance)

extract_parasitics -ext_model_file [file join $ame(platform) $ame(rc_rules)]
write_spef $handoff/ame_$corner.spef
read_spef $handoff/ame_$corner.spef

write_timing_model -library_name ame_$corner $handoff/ame_$corner.lib
