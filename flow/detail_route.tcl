# ============================================================================
# detail_route.tcl : detailed routes, fill and the routed timing
# ============================================================================

set stage_input $::env(AME_RESULTS)/global_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source $ame(results)/floorplan_sizes.tcl

set_routing_layers -signal $ame(signal_layers) -clock $ame(clock_layers)
lassign [split $ame(signal_layers) -] bottom top

# ------------------------------------------------------------------ route
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
               -output_drc $ame(results)/detail_route_drc.rpt {*}[tool_options detailed_route]

# ------------------------------------------------------------------ notch
# The router counts the notch of the die as an obstruction, so it marks
# each reference pin that ends on the notch's inner edges (DRT-9950). The
# floorplan's routing blockage stands back from those edges by the pins'
# spacing, which leaves a strip outside the die that no wire may use.
set block [ord::get_db_block]
set notch_x [ord::microns_to_dbu $floorplan(notch_x)]
set notch_y [ord::microns_to_dbu $floorplan(notch_y)]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set outside {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape xMax] > $notch_x && [$shape yMax] > $notch_y} {
            lappend outside [format "%s at (%.3f, %.3f)" [$net getName] \
                                    [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]]]
            break
        }
    }
}
if {[llength $outside]} {
    error "[llength $outside] nets have wires in the notch, first [lrange $outside 0 4]"
}

# ------------------------------------------------------------------ fill
# Every gap in the rows gets a filler; the taps stay as they are.
filler_placement $ame(filler_masters)
global_connect
check_placement -verbose

write_db $ame(results)/detail_route.odb
write_def $ame(results)/detail_route.def

# ------------------------------------------------------------------ timing
# Extraction drops the router's patches in the session, so it follows the
# database and the DEF.
extract_parasitics -ext_model_file [file join $ame(platform) $ame(rc_rules)]
write_spef $ame(results)/detail_route.spef
read_spef $ame(results)/detail_route.spef
stage_report detail_route
