# ============================================================================
# floorplan.tcl : L-shaped outline sized from the synthesized netlist
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# ------------------------------------------------------------------ netlist
read_lef [file join $ame(platform) lef asap7_tech_1x_201209.lef]
foreach flavour $ame(cell_lefs) {
    read_lef [file join $ame(platform) lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach macro $ame(macro_libs) {
    read_lef [file join $ame(platform) lef $macro.lef]
}
read_verilog $ame(results)/synth.v
link_design $ame(top)

# ------------------------------------------------------------------ areas
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set lane_macro {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $ame(lane_master)} {
            set lane_macro [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $lane_macro macro_width macro_height

# ------------------------------------------------------------------ outline
# Grow the box two rows at a time until the L holds cells and macros at the
# starting utilization.
proc floor_to {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}
proc ceil_to {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

# A speed grade that must fit the same slot gives the height instead, and
# the utilization follows from it.
set margin $ame(core_margin)
set needed [expr {($cell_area + $macro_area) / $ame(utilization)}]
set height $ame(outline_step)
if {[info exists ame(outline_height)]} {
    set height $ame(outline_height)
}
while 1 {
    set width [expr {$ame(aspect) * $height}]
    set notch_x [floor_to [expr {(1 - $ame(notch_width)) * $width}] $ame(macro_grid_x)]
    set notch_y [floor_to [expr {(1 - $ame(notch_height)) * $height}] $ame(outline_step)]
    set core_l [expr {($width - 2 * $margin) * ($notch_y - 2 * $margin) + ($notch_x - 2 * $margin) * ($height - $notch_y)}]
    if {$core_l >= $needed || [info exists ame(outline_height)]} {
        break
    }
    set height [expr {$height + $ame(outline_step)}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_l}]
if {$utilization > 100.0 * $ame(max_start_utilization)} {
    error [format "the %.2f x %.2f um box holds the cells and macros at %.1f%%, over %.0f%%" \
                  $width $height $utilization [expr {100 * $ame(max_start_utilization)}]]
}

# ------------------------------------------------------------------ lane macros
set halo $ame(macro_halo)
set grid_x $ame(macro_grid_x)
set grid_y $ame(macro_grid_y)
set west_edge $margin
set arm_edge [expr {$notch_x - $margin}]
set bottom_edge $margin
set top_edge [expr {$height - $margin}]
set source_master [[ord::get_db] findMaster $ame(source_master)]
set source_width [ord::dbu_to_microns [$source_master getWidth]]

if {$ame(arrangement) eq "row"} {
    # The two-lane derivative. Its four window macros stand upright in one
    # row along the north of the west arm, each lane a pair back to back:
    # A with its pins west, B with its pins east. From west to east: the
    # west channel, lane 0's pair, the shared channel, lane 1's pair and
    # the channel along the notch's west edge. The job, source and
    # register pins on the west edge and the reference pins on the notch's
    # west edge so face pin edges across a channel, never a macro's back.
    # What the arm's width leaves over the three channels' least widths
    # goes to the shared channel, which serves both lanes. Below the row
    # runs the band of the lanes' filters; the source macro stands upright
    # at the south-west corner of the strip under the notch, its pins
    # west, toward the lanes and the source store.
    set pair_offset [ceil_to [expr {$macro_width + 2 * $halo}] $grid_x]
    set pair_width [expr {$pair_offset + $macro_width}]
    set row_y [floor_to [expr {$top_edge - $macro_height}] $grid_y]
    set lane0_x [ceil_to [expr {$west_edge + $ame(west_channel)}] $grid_x]
    set lane1_x [floor_to [expr {$arm_edge - $ame(notch_channel) - $pair_width}] $grid_x]
    set shared [expr {$lane1_x - $lane0_x - $pair_width}]
    set band_top [expr {$row_y - $halo}]
    set source_x [ceil_to [expr {$arm_edge + $halo}] $grid_x]
    set source_y [ceil_to [expr {$bottom_edge + $halo}] $grid_y]
    set source_height [ord::dbu_to_microns [$source_master getHeight]]

    set room [list \
        "row inside the north edge"         [expr {$row_y + $macro_height <= $top_edge}] \
        "shared channel at least its width" [expr {$shared >= $ame(shared_channel) - 1e-6}] \
        "band below the row"                [expr {$band_top - $bottom_edge >= $ame(band_min_height)}] \
        "source macro inside the strip"     [expr {$source_y + $source_height + $halo <= $notch_y - $margin
                                                   && $source_x + $source_width + $halo <= $width - $margin}] \
    ]
    set lane_form {pair pair}
    set lane_pins {outward outward}
    set lane_x [list $lane0_x $lane1_x]
    set lane_y [list $row_y $row_y]
    set upper_offset 0
    set east_offset $pair_offset
    set channels [list west [expr {$lane0_x - $west_edge}] shared $shared \
                       notch [expr {$arm_edge - $lane1_x - $pair_width}]]
} else {
    # From west to east the west arm holds the control hub strip with the
    # source macro, then the columns of lanes 0, 1 and 2. A column is two
    # macros, one above the other, with both pin edges toward the lane's
    # channel. Lanes 0 and 1 face each other across
    # a shared channel. Lane 2 stands back to back with lane 1 and faces the
    # notch's west edge, so its channel opens into the strip under the notch.
    # Lane 3 is a tile in that strip, its macros facing each other across the
    # lane channel. It stands on the south edge, and the strip above it
    # keeps at least the notch clearance for the reference pins' wires.
    set channel $ame(column_channel)

    # The columns stand flush with the core's south and north edges, so that
    # the gap between a column's two macros, the only way across a column
    # below M5, is as wide as the grid allows.
    set column_y $bottom_edge
    set upper_offset [floor_to [expr {$top_edge - $macro_height - $column_y}] $grid_y]
    set column_height [expr {$upper_offset + $macro_height}]
    set back_offset [ceil_to [expr {$macro_width + $halo}] $grid_x]
    set facing_offset [ceil_to [expr {$macro_width + 2 * $channel}] $grid_x]

    set lane2_x [floor_to [expr {$arm_edge - $channel - $macro_width}] $grid_x]
    set lane1_x [expr {$lane2_x - $back_offset}]
    set lane0_x [expr {$lane1_x - $facing_offset}]

    set east_offset [ceil_to [expr {$macro_width + $ame(lane_channel)}] $grid_x]
    set tile_width [expr {$east_offset + $macro_width}]
    set lane3_x [floor_to [expr {($notch_x + $width - $margin - $tile_width) / 2}] $grid_x]
    set lane3_y [ceil_to [expr {$bottom_edge + $halo}] $grid_y]

    set source_x [ceil_to [expr {$west_edge + $halo}] $grid_x]
    set source_y [ceil_to [expr {$bottom_edge + $halo}] $grid_y]

    set room [list \
        "columns inside the arm's height"   [expr {$column_y >= $bottom_edge && $column_y + $column_height <= $top_edge}] \
        "hub strip wider than its macro"    [expr {$lane0_x - $halo - $source_x - $source_width - $halo >= $ame(row_min_width)}] \
        "lane 3 under the notch"            [expr {$lane3_x >= $notch_x - $margin + $halo}] \
        "lane 3 inside the east edge"       [expr {$lane3_x + $tile_width <= $width - $margin - $halo}] \
        "lane 3 clear of the notch"         [expr {$lane3_y + $macro_height + $halo + $ame(notch_clearance) <= $notch_y - $margin}] \
    ]

    set lane_form {column column column tile}
    set lane_pins {east west east inward}
    set lane_x [list $lane0_x $lane1_x $lane2_x $lane3_x]
    set lane_y [list $column_y $column_y $column_y $lane3_y]
    set channels {}
}

# The utilization is fixed, so a box that leaves no room for the lanes
# stops the flow here. The arrangement must then change, not the box.
set short {}
foreach {rule ok} $room {
    if {!$ok} {
        lappend short $rule
    }
}
if {[llength $short]} {
    error [format "lane macros do not fit the %.2f x %.2f um box at %.1f%%: %s" \
                  $width $height [expr {100 * $ame(utilization)}] [join $short ", "]]
}

set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list $margin $margin \
               [expr {$width - $margin}] $margin \
               [expr {$width - $margin}] [expr {$notch_y - $margin}] \
               [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
               [expr {$notch_x - $margin}] [expr {$height - $margin}] \
               $margin [expr {$height - $margin}]]
initialize_floorplan -die_area $die -core_area $core -site $ame(site)
source [file join $ame(platform) openRoad make_tracks.tcl]

# ------------------------------------------------------------------ notch
# The notch belongs to the reference fetch engine. The die polygon already
# leaves it out; the blockages keep placement and routing, whose grids span
# the bounding box, out of it as well. The routing blockage stands back
# from the inner edges by the pin gap, so the reference pins on those edges
# keep their spacing.
set notch [list [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] \
                [ord::microns_to_dbu $width] [ord::microns_to_dbu $height]]
odb::dbBlockage_create $block {*}$notch
set gap [ord::microns_to_dbu $ame(notch_pin_gap)]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer [expr {[lindex $notch 0] + $gap}] [expr {[lindex $notch 1] + $gap}] \
                                  [lindex $notch 2] [lindex $notch 3]
    }
}

# ------------------------------------------------------------------ record
set record [open $ame(results)/floorplan_sizes.tcl w]
foreach {name value} [list width $width height $height notch_x $notch_x notch_y $notch_y \
                           core_margin $margin cell_area $cell_area macro_area $macro_area \
                           core_area $core_l utilization $utilization \
                           lane_form $lane_form lane_pins $lane_pins \
                           lane_x $lane_x lane_y $lane_y channels $channels \
                           upper_offset $upper_offset east_offset $east_offset \
                           source_x $source_x source_y $source_y] {
    puts $record [list set floorplan($name) [lmap item $value {expr {[string is double $item] ? [format %.4f $item] : $item}}]]
}
close $record
puts [format "Outline %.3f x %.3f um, notch from (%.3f, %.3f), L core %.1f um2" $width $height $notch_x $notch_y $core_l]
puts [format "Cells %.1f um2, macros %.1f um2, starting utilization %.2f%%" $cell_area $macro_area $utilization]

write_db $ame(results)/floorplan.odb
write_def $ame(results)/floorplan.def
