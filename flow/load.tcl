# ============================================================================
# load.tcl : settings, libraries and corners for every stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $ame(threads)

# ------------------------------------------------------------------ corners
set lib_dir [file join $ame(platform) lib NLDM]
define_corners {*}[dict keys $ame(corners)]
dict for {corner tag} $ame(corners) {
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
        read_liberty -corner $corner $file
    }
}

# ------------------------------------------------------------------ design
# The floorplan starts from the netlist, every later stage from the
# database of the stage before it.
if {[info exists stage_input]} {
    read_db $stage_input
    read_sdc $ame(results)/synth.sdc

    # The flow leaves the scan enable free, so that it gets a port buffer and
    # a buffer tree; sign-off's functional mode holds it low.
    unset_case_analysis [get_ports $ame(scan_enable)]

    source [file join $ame(platform) setRC.tcl]
    set_layer_rc -layer M8 -resistance $ame(m8_resistance)
    set_layer_rc -layer M9 -resistance $ame(m9_resistance)
    set_dont_use $ame(dont_use)
}
