# ============================================================================
# load.tcl : settings, libraries and corners for every stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $ame(threads)

# ------------------------------------------------------------------ tool options
# Options that only the layout tool takes come from a file of the tool
# layer, named by the environment; without it each step runs plain.
proc tool_options {step} {
    global tool_options
    if {[info exists tool_options($step)]} {
        return $tool_options($step)
    }
    return {}
}
if {[info exists ::env(AME_TOOL_OPTIONS)]} {
    source $::env(AME_TOOL_OPTIONS)
}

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

# ------------------------------------------------------------------ constraints
# The flow leaves the scan enable free, so that it gets a port buffer and a
# buffer tree; sign-off's functional mode holds it low. Behind the clock
# tree the scan ports and the enable are timed too, from the mean arrival
# as in shift mode, so that their hold, which only shift mode checks, is
# repaired.
proc read_constraints {} {
    global ame
    read_sdc $ame(results)/synth.sdc
    unset_case_analysis [get_ports $ame(scan_enable)]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        unset_path_exceptions -from [get_ports $ame(scan_in)*]
        unset_path_exceptions -to [get_ports $ame(scan_out)*]
        set_input_delay {*}[at_mean_arrival clk] 0 [get_ports $ame(scan_enable)]
        # Setup from the enable is left to shift mode, whose 10 ns period
        # gives it 7.5 ns: at the functional period its tree of several
        # hundred um can never meet, and repair then gives up on every
        # real path. Functional mode holds the enable constant.
        set_false_path -setup -from [get_ports $ame(scan_enable)]
    }
}

# ------------------------------------------------------------------ design
# The floorplan starts from the netlist, every later stage from the
# database of the stage before it.
if {[info exists stage_input]} {
    read_db $stage_input
    read_constraints

    source [file join $ame(platform) setRC.tcl]
    set_layer_rc -layer M8 -resistance $ame(m8_resistance)
    set_layer_rc -layer M9 -resistance $ame(m9_resistance)
    set_dont_use $ame(dont_use)
    if {[llength [info procs tool_settings]]} {
        tool_settings
    }
}
