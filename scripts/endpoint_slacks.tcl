# ============================================================================
# endpoint_slacks.tcl : slack of every endpoint of one mode at one corner
# ============================================================================

# Writes one line for each timed endpoint of the routed layout, with its
# worst path's start, end and slack, setup or hold, at one corner: the
# table from which scripts/gap_classes.py counts path classes. Times are in
# the library's unit, ps, as the constraints are. Wires come
# from a SPEF of the same corner, such as sign-off's extraction.

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $ame(threads)

set corner   $::env(AME_ES_CORNER)
set database $::env(AME_ES_DB)
set sdc      $::env(AME_ES_SDC)
set spef     $::env(AME_ES_SPEF)
set out      $::env(AME_ES_OUT)
set side     [expr {[info exists ::env(AME_ES_SIDE)] ? $::env(AME_ES_SIDE) : "max"}]
set limit    [expr {[info exists ::env(AME_ES_LIMIT)] ? $::env(AME_ES_LIMIT) : 100.0}]

if {![dict exists $ame(handoff_corners) $corner]} {
    puts "FAIL  unknown corner '$corner' (known: [dict keys $ame(handoff_corners)])"
    exit 1
}
foreach file [list $database $sdc $spef] {
    if {![file readable $file]} {
        puts "FAIL  cannot read $file"
        exit 1
    }
}

# ------------------------------------------------------------------ libraries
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

# ------------------------------------------------------------------ design
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------ endpoints
# Every endpoint within the limit of failing, its worst path only
set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
              -slack_max $limit]
set channel [open $out w]
puts $channel "side\tslack_ps\tstart\tend\tstart_clock\tend_clock"
set count 0
foreach end $ends {
    set start_pin [get_property $end startpoint]
    set end_pin   [get_property $end endpoint]
    set start_clock [get_property $end startpoint_clock]
    set end_clock   [get_property $end endpoint_clock]
    puts $channel [join [list $side [format %.4f [get_property $end slack]] \
                             [get_full_name $start_pin] [get_full_name $end_pin] \
                             [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
                             [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]] \t]
    incr count
}
# The last line counts the lines above it, so that a cut table is seen
puts $channel "# $count endpoints within $limit ps"
close $channel
# The worst paths in full, where AME_ES_REPORT names a file for them
if {[info exists ::env(AME_ES_REPORT)]} {
    report_checks -path_delay $side -group_path_count 200 -endpoint_path_count 1 -slack_max $limit \
        -fields {fanout cap slew} -digits 1 > $::env(AME_ES_REPORT)
}
puts "endpoints: $count within $limit ps ($side, $corner) written to $out"
