# ============================================================================
# global_route.tcl : global routes and repair on their parasitics
# ============================================================================

set stage_input $::env(AME_RESULTS)/cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] threshold.tcl]

set_routing_layers -signal $ame(signal_layers) -clock $ame(clock_layers)
set_wire_rc -clock -layer $ame(clock_wire_layer)
foreach {layers share} $ame(layer_adjustment) {
    set_global_routing_layer_adjustment $layers $share
}

# ------------------------------------------------------------------ route
# Any edge left over its capacity, after the share held back, stops the
# stage: detailed routing starts only from a clean route. A congestion
# report is written only where there is overflow, so one from an earlier
# run must not stand.
proc check_overflow {report} {
    if {[file exists $report] && [file size $report] > 0} {
        set channel [open $report]
        set edges [regexp -all {violation type} [read $channel]]
        close $channel
        error "global routing left $edges gcell edges over capacity, listed in $report"
    }
}

file delete -force $ame(results)/global_route_congestion.rpt $ame(results)/global_route_repair_congestion.rpt

global_route -congestion_report_file $ame(results)/global_route_congestion.rpt {*}[tool_options global_route]
check_overflow $ame(results)/global_route_congestion.rpt
estimate_parasitics -global_routing

# ------------------------------------------------------------------ repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $ame(setup_margin)
unset_dont_use $ame(hold_buffers)
repair_timing -hold -hold_margin $ame(route_hold_margin)
set_dont_use $ame(hold_buffers)
recover_threshold $ame(slvt_share) $ame(setup_margin)
detailed_placement
global_route -end_incremental -congestion_report_file $ame(results)/global_route_repair_congestion.rpt
check_overflow $ame(results)/global_route_repair_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing

write_db $ame(results)/global_route.odb
write_def $ame(results)/global_route.def

stage_report global_route
