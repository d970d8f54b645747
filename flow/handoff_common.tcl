# ============================================================================
# handoff_common.tcl : libraries and file headers for the hand-off
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $ame(threads)
set handoff [expr {[info exists ::env(AME_HANDOFF)] ? $::env(AME_HANDOFF) : "$ame(results)/handoff"}]

# ------------------------------------------------------------------ libraries
# The cells and macros of one corner only: with several corners loaded,
# a view takes the slow corner's delays at the fast one too.
proc read_corner_libraries {corner} {
    global ame
    set tag [dict get $ame(handoff_corners) $corner]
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
}

# ------------------------------------------------------------------ header
# The writers open a file with a line naming the program and its version,
# and the SDC writer with the libraries of the session. Those lines give
# way to one that names the rule, so that a view reads the same whichever
# program wrote it and wherever it ran.
proc set_header {file header {drop {^(#|//|/\*) *(generated-by|libraries):}}} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    while {[llength $lines] && [regexp $drop [lindex $lines 0]]} {
        set lines [lrange $lines 1 end]
    }
    if {$header ne ""} {
        set lines [linsert $lines 0 $header]
    }
    set channel [open $file w]
    puts -nonewline $channel [join $lines \n]
    close $channel
}
