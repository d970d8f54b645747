# ============================================================================
# handoff_mode.tcl : constraints of one mode after the clock tree
# ============================================================================

# The mode's constraints are read as sign-off reads them, once the tree is
# built, and written out with each port budget's reference pin resolved.
set stage_input $::env(AME_RESULTS)/final.odb
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $ame(threads)

set lib_dir [file join $ame(platform) lib NLDM]
set tag [dict get $ame(handoff_corners) slow]
foreach flavour $ame(flavours) {
    foreach group $ame(cell_groups) {
        foreach file [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_2*.lib*] {
            read_liberty $file
        }
    }
}
foreach group $ame(rvt_groups) {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_RVT_${tag}_nldm_2*.lib*] {
        read_liberty $file
    }
}
foreach macro $ame(macro_libs) {
    read_liberty $lib_dir/$macro.lib
}

read_db $stage_input
source [file join $ame(platform) setRC.tcl]
read_spef $ame(results)/handoff/ame_slow.spef
set ::clock_tree_built 1
read_sdc $::env(AME_MODE_SDC)
write_sdc $ame(results)/handoff/ame_$::env(AME_MODE).sdc
