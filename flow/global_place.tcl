# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

set stage_input $::env(AME_RESULTS)/scan_swap.odb
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $ame(signal_layers) -clock $ame(clock_layers)

# The scan enable's tree is built from one port buffer in the repair stage,
# so the timing-driven placement must not rebuffer its port net.
set scan_enable_net [get_nets -of_objects [get_ports $ame(scan_enable)]]
set_dont_touch $scan_enable_net
global_placement -timing_driven -routability_driven -density $ame(place_density)
unset_dont_touch $scan_enable_net

# ------------------------------------------------------------------ stall copies
# Each lane's stall copy moves to the middle of that lane's clock gates,
# whose enables it feeds against the early gated clock.
set block [ord::get_db_block]
set gates [dict create]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [regexp $ame(lane_region) [$inst getName] -> lane]} {
        dict lappend gates $lane [$inst getLocation]
    }
}
foreach inst [$block getInsts] {
    if {![regexp $ame(stall_copy) [$inst getName] -> lane] || ![dict exists $gates $lane]} {
        continue
    }
    set points [dict get $gates $lane]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    $inst setLocation $x $y
    puts "[$inst getName] to the [llength $points] clock gates of lane $lane"
}

source [file join [file dirname [info script]] gate_checks.tcl]

write_db $ame(results)/global_place.odb
write_def $ame(results)/global_place.def
