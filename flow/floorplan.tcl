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
# Grow the box in whole steps until the L holds cells and macros at the
# starting utilization and the lane tiles fit. Lanes 0 and 1 sit along the
# north edge of the west arm, lane 1 beside the notch; lane 2 sits below
# lane 1 and lane 3 under the notch's south edge.
proc floor_to {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}
proc ceil_to {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

set margin $ame(core_margin)
set halo $ame(macro_halo)
set clearance $ame(notch_clearance)
set grid_x $ame(macro_grid_x)
set grid_y $ame(macro_grid_y)
set east_offset [ceil_to [expr {$macro_width + $ame(lane_channel)}] $grid_x]
set tile_width [expr {$east_offset + $macro_width}]
set needed [expr {($cell_area + $macro_area) / $ame(utilization)}]
set height $ame(outline_step)
while 1 {
    set width [expr {$ame(aspect) * $height}]
    set notch_x [floor_to [expr {(1 - $ame(notch_width)) * $width}] $grid_x]
    set notch_y [floor_to [expr {(1 - $ame(notch_height)) * $height}] $grid_y]
    set core_l [expr {($width - 2 * $margin) * ($notch_y - 2 * $margin) + ($notch_x - 2 * $margin) * ($height - $notch_y)}]

    set north_y [floor_to [expr {$height - $margin - $halo - $macro_height}] $grid_y]
    set south_y [floor_to [expr {min($north_y - $ame(band_channel), $notch_y - $margin - $halo - $clearance) - $macro_height}] $grid_y]
    set lane1_x [floor_to [expr {$notch_x - $margin - $halo - $clearance - $tile_width}] $grid_x]
    set lane0_x [floor_to [expr {($margin + $halo + $lane1_x - $tile_width) / 2}] $grid_x]
    set lane3_x [floor_to [expr {($notch_x + $width - $margin - $tile_width) / 2}] $grid_x]
    set source_x [ceil_to [expr {$margin + $halo}] $grid_x]
    set source_y [ceil_to [expr {$margin + $halo}] $grid_y]

    set fits [expr {$south_y >= $margin + $halo
                    && $lane0_x >= $margin + $halo
                    && $lane1_x - $lane0_x - $tile_width >= 2 * $halo
                    && $lane3_x >= $lane1_x + $tile_width + 2 * $halo
                    && $lane3_x + $tile_width <= $width - $margin - $halo}]
    if {$core_l >= $needed && $fits} {
        break
    }
    set height [expr {$height + $ame(outline_step)}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_l}]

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
                           lane_x [list $lane0_x $lane1_x $lane1_x $lane3_x] \
                           lane_y [list $north_y $north_y $south_y $south_y] \
                           east_offset $east_offset source_x $source_x source_y $source_y] {
    puts $record [list set floorplan($name) [lmap number $value {format %.4f $number}]]
}
close $record
puts [format "Outline %.3f x %.3f um, notch from (%.3f, %.3f), L core %.1f um2" $width $height $notch_x $notch_y $core_l]
puts [format "Cells %.1f um2, macros %.1f um2, starting utilization %.2f%%" $cell_area $macro_area $utilization]

write_db $ame(results)/floorplan.odb
write_def $ame(results)/floorplan.def
