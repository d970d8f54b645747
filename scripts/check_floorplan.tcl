# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

# The targets below are the specification's. The flow settings and the
# placed DEF are held to them, and the tolerances are stated where used.

set settings_file $::env(AME_CHECK_SETTINGS)
set def_file      $::env(AME_CHECK_DEF)
set sizes_file    $::env(AME_CHECK_SIZES)

set passed 0
set failed 0

proc verdict {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS  %-34s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL  %-34s %s" $name $detail]
    }
}

proc near {value target tolerance} {
    expr {abs($value - $target) <= $tolerance}
}

# ------------------------------------------------------------------ inputs
foreach file [list $settings_file $def_file $sizes_file] {
    if {![file readable $file]} {
        puts "FAIL  cannot read $file"
        puts "0 passed, 1 failed"
        exit 1
    }
}
source $settings_file
source $sizes_file

set platform $ame(platform)
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach flavour $ame(cell_lefs) {
    read_lef [file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach macro $ame(macro_libs) {
    read_lef [file join $platform lef $macro.lef]
}
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {dbu} {
    ord::dbu_to_microns $dbu
}
proc extent {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# ------------------------------------------------------------------ settings
# Starting utilization 54%, box 3:2, notch 40% by 45% and 2 um halos. The
# part's columns take a lane channel of about 36 um and a column channel of
# 20 to 24 um, the derivative's row channels of at least 10 um at the west
# edge, 16 um between its lanes and 9.5 um along the notch.
verdict [near $ame(utilization) 0.54 1e-6] "setting utilization" "$ame(utilization) (0.54)"
verdict [near $ame(aspect) 1.5 1e-6] "setting aspect" "$ame(aspect) (1.5)"
verdict [expr {[near $ame(notch_width) 0.40 1e-6] && [near $ame(notch_height) 0.45 1e-6]}] \
        "setting notch" "$ame(notch_width) x $ame(notch_height) (0.40 x 0.45)"
verdict [near $ame(macro_halo) 2.0 1e-6] "setting macro halo" "$ame(macro_halo) um (2)"
if {$ame(arrangement) eq "row"} {
    verdict [expr {$ame(west_channel) >= 10.0 - 1e-6}] "setting west channel" "$ame(west_channel) um (at least 10)"
    verdict [expr {$ame(shared_channel) >= 16.0 - 1e-6}] "setting shared channel" "$ame(shared_channel) um (at least 16)"
    verdict [expr {$ame(notch_channel) >= 9.5 - 1e-6}] "setting notch channel" "$ame(notch_channel) um (at least 9.5)"
} else {
    verdict [near $ame(lane_channel) 36.0 4.0] "setting lane channel" "$ame(lane_channel) um (36 +- 4)"
    verdict [expr {$ame(column_channel) >= 20.0 && $ame(column_channel) <= 24.0}] "setting column channel" \
            "$ame(column_channel) um (20 to 24)"
}
verdict [expr {$ame(scan_chains) eq {clk 15 hclk 1}}] "setting scan chains" "$ame(scan_chains) (clk 15 hclk 1)"

# Signals on M1 to M7, supply on M1, M2, M5, M6, M8 and M9, pins on M9
proc layer_level {name} {
    [[ord::get_db_tech] findLayer $name] getRoutingLevel
}
set signal_ok 1
foreach range [list $ame(signal_layers) $ame(clock_layers)] {
    lassign [split $range -] low high
    if {[layer_level $low] < 1 || [layer_level $high] > 7} {
        set signal_ok 0
    }
}
verdict $signal_ok "setting signal layers" "$ame(signal_layers), clock $ame(clock_layers) (within M1-M7)"
verdict [expr {[lsort $ame(supply_layers)] eq {M1 M2 M5 M6 M8 M9}}] "setting supply layers" "$ame(supply_layers)"
verdict [expr {$ame(supply_pin_layer) eq "M9"}] "setting supply pins" "$ame(supply_pin_layer) (M9)"

# ------------------------------------------------------------------ outline
set points [$block getDieAreaPolygon]
set outline {}
set vertices [$points getPoints]
for {set index 0} {$index < [$vertices size]} {incr index} {
    set point [$vertices get $index]
    lappend outline [list [um [$point getX]] [um [$point getY]]]
}
if {[lindex $outline 0] eq [lindex $outline end]} {
    set outline [lrange $outline 0 end-1]
}
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set xs [lsort -unique -real [lmap point $outline {lindex $point 0}]]
set ys [lsort -unique -real [lmap point $outline {lindex $point 1}]]
set notch_x [lindex $xs 1]
set notch_y [lindex $ys 1]
set expected [list [list 0 0] [list 0 $height] [list $notch_x $height] [list $notch_x $notch_y] \
                   [list $width $notch_y] [list $width 0]]
set outline_ok [expr {[llength $outline] == 6 && [llength $xs] == 3 && [llength $ys] == 3}]
foreach corner $expected {
    if {[lsearch -exact [lmap point $outline {format "%.3f %.3f" {*}$point}] [format "%.3f %.3f" {*}$corner]] < 0} {
        set outline_ok 0
    }
}
verdict $outline_ok "outline is an L" [format "%.3f x %.3f um, notch corner (%.3f, %.3f)" $width $height $notch_x $notch_y]

# Box 3:2 within half a percent; notch within one macro grid step of its share
verdict [near [expr {$width / $height}] 1.5 0.0075] "box aspect" [format "%.4f (1.5 +- 0.5%%)" [expr {$width / $height}]]
verdict [expr {[near [expr {$width - $notch_x}] [expr {0.40 * $width}] $ame(macro_grid_x)]
               && [near [expr {$height - $notch_y}] [expr {0.45 * $height}] $ame(macro_grid_y)]}] \
        "notch size" [format "%.3f x %.3f um (%.3f x %.3f)" [expr {$width - $notch_x}] [expr {$height - $notch_y}] \
                                                           [expr {0.40 * $width}] [expr {0.45 * $height}]]
verdict [expr {[near $width $floorplan(width) 0.001] && [near $height $floorplan(height) 0.001]}] \
        "outline as sized" [format "%.3f x %.3f um recorded" $floorplan(width) $floorplan(height)]

# ------------------------------------------------------------------ utilization
# The L of the core, from the rows' extent in each arm
set margin $floorplan(core_margin)
set core_l [expr {($width - 2 * $margin) * ($notch_y - 2 * $margin) + ($notch_x - 2 * $margin) * ($height - $notch_y)}]
set starting [expr {100.0 * ($floorplan(cell_area) + $floorplan(macro_area)) / $core_l}]

# 54% at most, and at most half a point below. The box grows two rows
# (0.54 um) at a time, which adds about 2 x 0.54 / H of the L, 0.33 point
# at H = 181 um; flooring the notch corners to their grids moves it by
# under 0.1 point more. The first box that holds the netlist lands there.
# A grade with the outline given is only held to the ceiling.
if {[info exists ame(outline_height)]} {
    set ceiling [expr {100.0 * $ame(max_start_utilization)}]
    set utilization_ok [expr {[near $height $ame(outline_height) 0.001] && $starting <= $ceiling + 1e-6}]
    verdict $utilization_ok "starting utilization" \
        [format "%.2f%% of the given %.2f um outline (at most %.0f)" $starting $ame(outline_height) $ceiling]
} else {
    set utilization_ok [expr {$starting <= 54.0 + 1e-6 && $starting >= 53.5}]
    verdict $utilization_ok "starting utilization" [format "%.2f%% of the L (53.5 to 54)" $starting]
}

# Fill cells, which the final layout has in every gap, do not count
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {100.0 * $placed_area / $core_l}]
verdict [expr {$placed <= $ame(max_utilization)}] "placed utilization" \
        [format "%.2f%% of the L (at most %s)" $placed $ame(max_utilization)]

# ------------------------------------------------------------------ keep-outs
proc overlaps {box x0 y0 x1 y1} {
    expr {[um [$box xMax]] > $x0 + 1e-6 && [um [$box xMin]] < $x1 - 1e-6
          && [um [$box yMax]] > $y0 + 1e-6 && [um [$box yMin]] < $y1 - 1e-6}
}

set in_notch {}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $notch_x $notch_y $width $height]} {
        lappend in_notch "row [$row getName]"
    }
}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $notch_x $notch_y $width $height]} {
        lappend in_notch "cell [$inst getName]"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box $notch_x $notch_y $width $height]} {
                lappend in_notch "[$net getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict [expr {[llength $in_notch] == 0}] "notch empty" \
        [expr {[llength $in_notch] ? [lrange $in_notch 0 4] : "no rows, cells or grid"}]

set hard_blockage 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [um [$box xMin]] <= $notch_x + 1e-6 && [um [$box yMin]] <= $notch_y + 1e-6
        && [um [$box xMax]] >= $width - 1e-6 && [um [$box yMax]] >= $height - 1e-6} {
        set hard_blockage 1
    }
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [um [$box xMin]] <= $notch_x + 1.0
        && [um [$box yMin]] <= $notch_y + 1.0 && [um [$box xMax]] >= $width - 1e-6 && [um [$box yMax]] >= $height - 1e-6} {
        lappend blocked_layers [$layer getName]
    }
}
set routing_layers [lmap layer [$tech getLayers] {expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}]
set unblocked [lmap layer $routing_layers {expr {$layer in $blocked_layers ? [continue] : $layer}}]
verdict [expr {$hard_blockage && [llength $unblocked] == 0}] "notch blockages" \
        [expr {[llength $unblocked] ? "no routing blockage on $unblocked" : "placement and all [llength $routing_layers] routing layers"}]

# ------------------------------------------------------------------ macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
# Two window macros a lane and the source macro
set macro_target [expr {$ame(arrangement) eq "row" ? 5 : 9}]
verdict [expr {[llength $macros] == $macro_target}] "macro count" "[llength $macros] ($macro_target)"

set halo $ame(macro_halo)
set crowded {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[um [$box xMin]] - $halo}]
    set y0 [expr {[um [$box yMin]] - $halo}]
    set x1 [expr {[um [$box xMax]] + $halo}]
    set y1 [expr {[um [$box yMax]] + $halo}]
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
            lappend crowded "row [$row getName] at [$macro getName]"
        }
    }
    foreach inst [$block getInsts] {
        if {$inst ne $macro && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
            lappend crowded "[$inst getName] at [$macro getName]"
        }
    }
}
verdict [expr {[llength $crowded] == 0}] "macro halos empty" \
        [expr {[llength $crowded] ? [lrange $crowded 0 3] : "$halo um around each macro"}]

# On the grid of sites and rows
set row_box [[lindex [$block getRows] 0] getBBox]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set off_grid {}
foreach macro $macros {
    lassign [$macro getLocation] x y
    set dx [expr {[um $x] - [um [$row_box xMin]]}]
    set dy [expr {[um $y] - [um [$row_box yMin]]}]
    if {abs($dx / $site_width - round($dx / $site_width)) > 1e-3 || abs($dy / $row_height - round($dy / $row_height)) > 1e-3} {
        lappend off_grid [$macro getName]
    }
}
verdict [expr {[llength $off_grid] == 0}] "macros on placement grid" \
        [expr {[llength $off_grid] ? $off_grid : "site $site_width um, row $row_height um"}]

# The edge of a macro that holds its signal pins, read from the placed
# pin shapes, so that any rotation or flip is judged the same way
proc pin_side {macro} {
    set box [$macro getBBox]
    set sides [dict create west 0 east 0 south 0 north 0]
    set pins 0
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        incr pins
        foreach {side distance} [list west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
                                      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]] {
            if {$distance == 0} {
                dict incr sides $side
            }
        }
    }
    dict for {side count} $sides {
        if {$pins > 0 && $count == $pins} {
            return $side
        }
    }
    return mixed
}

# The router reaches a macro pin only along its layer's own direction and
# only on one of that layer's tracks. A pin on a horizontal layer must sit
# on a west or east edge, one on a vertical layer on a south or north edge,
# and the middle of each pin on a track.
proc track_set {layer} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$grid eq "NULL"} {
        return {}
    }
    set tracks [dict create]
    foreach coordinate [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}] {
        dict set tracks $coordinate 1
    }
    return $tracks
}

set unreachable {}
set tracks [dict create]
set pin_count 0
foreach macro $macros {
    set side [pin_side $macro]
    set off_track 0
    set wrong_edge {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr pin_count
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        if {![dict exists $tracks [$layer getName]]} {
            dict set tracks [$layer getName] [track_set $layer]
        }
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        if {$side ni [expr {$horizontal ? {west east} : {south north}}]} {
            set wrong_edge "[$layer getName] pins on its $side edge"
        }
        set box [$iterm getBBox]
        set middle [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        if {![dict exists $tracks [$layer getName] $middle]} {
            incr off_track
        }
    }
    if {$wrong_edge ne ""} {
        lappend unreachable "[$macro getName] ($wrong_edge)"
    }
    if {$off_track} {
        lappend unreachable "[$macro getName] ($off_track pins off the tracks)"
    }
}
verdict [expr {$pin_count > 0 && [llength $unreachable] == 0}] "macro pins reachable" \
        [expr {[llength $unreachable] ? $unreachable : "$pin_count pins of [llength $macros] macros on tracks, on edges across their layer"}]

# ------------------------------------------------------------------ arrangement
set lanes [dict create]
set source {}
foreach macro $macros {
    if {[[$macro getMaster] getName] eq $ame(source_master)} {
        lappend source $macro
    } elseif {[regexp $ame(lane_pattern) [$macro getName] -> lane]} {
        dict lappend lanes $lane $macro
    }
}

set arm_east [expr {$notch_x - $margin}]
set strip_top [expr {$notch_y - $margin}]
set bottom_edge $margin
set top_edge [expr {$height - $margin}]

if {$ame(arrangement) eq "columns"} {
    # Lanes 0 to 2 are columns in the west arm, each of two macros one
    # above the other with both pin edges toward one side. Lanes 0 and 1
    # face each other across a shared channel, and lane 2 faces the notch's
    # west edge. Lane 3 is a tile under the notch, its two macros facing
    # each other across the channel. The hub strip, with the source macro,
    # lies west of the columns.

    # Open width in front of a pin edge at x, east or west, over y0 to y1, and
    # the macro that ends it, if any
    proc room {x y0 y1 side} {
        global macros margin width arm_east strip_top
        set limit [expr {$side eq "west" ? $margin : ($y1 > $strip_top ? $arm_east : $width - $margin)}]
        set stop ""
        foreach macro $macros {
            set box [$macro getBBox]
            if {[um [$box yMax]] <= $y0 || [um [$box yMin]] >= $y1} {
                continue
            }
            if {$side eq "east" && [um [$box xMin]] >= $x - 1e-6 && [um [$box xMin]] < $limit} {
                set limit [um [$box xMin]]
                set stop $macro
            } elseif {$side eq "west" && [um [$box xMax]] <= $x + 1e-6 && [um [$box xMax]] > $limit} {
                set limit [um [$box xMax]]
                set stop $macro
            }
        }
        list [expr {abs($limit - $x)}] $stop
    }

    # Each lane's channel as x0 y0 x1 y1, from the macros alone. A column
    # facing another column across open space gets half of it.
    set channels [dict create]
    set forms [dict create]
    set facing {}
    dict for {lane pair} $lanes {
        if {[llength $pair] != 2} {
            lappend facing "lane $lane has [llength $pair] macros"
            continue
        }
        set corners [lmap macro $pair {list [[$macro getBBox] yMin] [[$macro getBBox] xMin] $macro}]
        lassign [lmap corner [lsort -integer -index 0 [lsort -integer -index 1 $corners]] {lindex $corner 2}] one two
        set box_one [$one getBBox]
        set box_two [$two getBBox]
        set sides [list [pin_side $one] [pin_side $two]]
        if {[$box_one xMin] < [$box_two xMax] && [$box_two xMin] < [$box_one xMax]} {
            dict set forms $lane column
            set side [lindex $sides 0]
            set aligned [expr {[$box_one xMin] == [$box_two xMin] && [$box_one xMax] == [$box_two xMax]}]
            set y0 [um [$box_one yMin]]
            set y1 [um [$box_two yMax]]
            if {!$aligned || [lindex $sides 1] ne $side || $side ni {east west}} {
                lappend facing "lane $lane: column pins [join $sides /][expr {$aligned ? "" : ", not aligned"}]"
                continue
            }
            set edge [um [expr {$side eq "east" ? [$box_one xMax] : [$box_one xMin]}]]
            lassign [room $edge $y0 $y1 $side] open stop
            set shared [expr {$stop ne "" && [pin_side $stop] eq [dict get {east west west east} $side]}]
            set share [expr {$shared ? $open / 2 : $open}]
            set far [expr {$side eq "east" ? $edge + $share : $edge - $share}]
            dict set channels $lane [list [expr {min($edge, $far)}] $y0 [expr {max($edge, $far)}] $y1 $side $stop]
            if {$share < 20.0 - 1e-6 || $share > $ame(column_channel) + $ame(macro_grid_x) + 1e-6} {
                lappend facing [format "lane %s: %.2f um of channel in front of its %s pins" $lane $share $side]
            }
        } else {
            dict set forms $lane tile
            set aligned [expr {[$box_one yMin] == [$box_two yMin] && [$box_one yMax] == [$box_two yMax]}]
            set channel [expr {[um [$box_two xMin]] - [um [$box_one xMax]]}]
            dict set channels $lane [list [um [$box_one xMax]] [um [$box_one yMin]] [um [$box_two xMin]] [um [$box_one yMax]] inward ""]
            if {$sides ne {east west} || !$aligned || $channel < 36.0 - 1e-6 || $channel > 37.0} {
                lappend facing [format "lane %s: tile pins %s, channel %.2f um%s" $lane [join $sides /] $channel \
                                       [expr {$aligned ? "" : ", not aligned"}]]
            }
        }
    }
    dict for {lane box} $channels {
        dict for {other other_box} $channels {
            if {$other > $lane && [lindex $box 0] < [lindex $other_box 2] - 1e-6 && [lindex $other_box 0] < [lindex $box 2] - 1e-6
                && [lindex $box 1] < [lindex $other_box 3] - 1e-6 && [lindex $other_box 1] < [lindex $box 3] - 1e-6} {
                lappend facing "lanes $lane and $other face the same channel"
            }
        }
    }
    set widths [lmap lane [lsort -integer [dict keys $channels]] {
        set box [dict get $channels $lane]
        format "%s %s %.1f um" $lane [dict get $forms $lane] [expr {[lindex $box 2] - [lindex $box 0]}]
    }]
    verdict [expr {[dict size $lanes] == 4 && [llength $facing] == 0}] "lane macros face their channel" \
            [expr {[llength $facing] ? $facing : [join $widths ", "]}]

    # Columns 0, 1 and 2 from west to east in the west arm and centred in its
    # height, lane 3 within 20 um under the notch
    set arrangement {}
    set column_boxes {}
    set form_list [lmap lane {0 1 2 3} {expr {[dict exists $forms $lane] ? [dict get $forms $lane] : "none"}}]
    if {[dict size $channels] == 4 && $form_list eq {column column column tile}} {
        foreach lane {0 1 2} {
            lassign [dict get $lanes $lane] one two
            set x0 [um [[$one getBBox] xMin]]
            set x1 [um [[$one getBBox] xMax]]
            set y0 [expr {min([um [[$one getBBox] yMin]], [um [[$two getBBox] yMin]])}]
            set y1 [expr {max([um [[$one getBBox] yMax]], [um [[$two getBBox] yMax]])}]
            lappend column_boxes [list $x0 $y0 $x1 $y1]
        }
        lassign $column_boxes column0 column1 column2
        lassign [dict get $channels 0] - - - - side0 stop0
        lassign [dict get $channels 1] - - - - side1 stop1
        lassign [dict get $channels 2] c2x0 - c2x1 - side2 stop2
        lassign [dict get $channels 3] c3x0 c3y0 c3x1 c3y1
        set centred 1
        foreach column $column_boxes {
            if {abs(([lindex $column 1] + [lindex $column 3]) / 2 - ($bottom_edge + $top_edge) / 2) > $ame(macro_grid_y)} {
                set centred 0
            }
        }
        set rules [list \
            "columns in the west arm"    [expr {[lindex $column2 2] <= $arm_east && [lindex $column0 0] >= $margin}] \
            "columns west to east"       [expr {[lindex $column0 2] < [lindex $column1 0] && [lindex $column1 2] < [lindex $column2 0]}] \
            "columns centred"            $centred \
            "lanes 0 and 1 face"         [expr {$side0 eq "east" && $side1 eq "west" && $stop0 in [dict get $lanes 1]}] \
            "lane 2 faces the notch"     [expr {$side2 eq "east" && $stop2 eq "" && abs($c2x1 - $arm_east) < 1e-6}] \
            "lane 3 under notch"         [expr {$c3x0 >= $notch_x && $c3y1 <= $notch_y && $notch_y - $c3y1 <= 20.0}] \
        ]
        foreach {rule ok} $rules {
            if {!$ok} {
                lappend arrangement $rule
            }
        }
    } else {
        lappend arrangement "lanes missing or of the wrong form"
    }
    verdict [expr {[llength $arrangement] == 0}] "lane arrangement" \
            [expr {[llength $arrangement] ? "broken: $arrangement" : "columns 0, 1, 2 west to east, 0 and 1 face, 2 faces the notch, 3 under it"}]

    # The source macro stands at the west edge facing the hub strip, which
    # ends at the halo of the first column. At least two thirds of the hub's
    # cells, and their middle, lie in the strip.
    set hub_east [expr {[llength $column_boxes] ? [lindex $column_boxes 0 0] - $halo : $margin}]
    set source_ok [expr {[llength $source] == 1}]
    if {$source_ok} {
        set box [[lindex $source 0] getBBox]
        set source_ok [expr {[um [$box xMin]] - $margin <= 10.0 && [um [$box xMax]] + $halo <= $hub_east
                             && [pin_side [lindex $source 0]] eq "east"}]
    }
    verdict $source_ok "source macro in the hub strip" [format "west edge to %.1f um, facing east" $hub_east]

    set hub_x 0.0
    set hub_count 0
    set hub_inside 0
    foreach inst [$block getInsts] {
        if {[regexp {^(u_seq|u_rate|u_compare|u_res_queue|u_regs)\.} [$inst getName]]} {
            set x [um [lindex [$inst getLocation] 0]]
            set hub_x [expr {$hub_x + $x}]
            incr hub_count
            if {$x < $hub_east} {
                incr hub_inside
            }
        }
    }
    if {$hub_count} {
        set hub_x [expr {$hub_x / $hub_count}]
    }
    verdict [expr {$hub_count > 0 && $hub_x < $hub_east && 3 * $hub_inside >= 2 * $hub_count}] "control hub strip" \
            [format "%d cells, %.1f%% in the strip, middle at x %.1f" $hub_count \
                    [expr {$hub_count ? 100.0 * $hub_inside / $hub_count : 0}] $hub_x]
} elseif {$ame(arrangement) eq "row"} {
    # The derivative's four window macros stand upright in one row along
    # the north of the west arm, lane 0's pair west of lane 1's. In each
    # pair A, the first by name, has its pins west (R0) and B its pins
    # east (MY), so the two stand back to back.
    set pairs [dict create]
    foreach lane [lsort -dictionary [dict keys $lanes]] {
        set named [lsort -index 0 [lmap macro [dict get $lanes $lane] {list [$macro getName] $macro}]]
        dict set pairs $lane [lmap entry $named {lindex $entry 1}]
    }
    set complete [expr {[lsort -dictionary [dict keys $pairs]] eq {0 1}
                        && [llength [dict get $pairs 0]] == 2 && [llength [dict get $pairs 1]] == 2}]
    if {!$complete} {
        set found [lmap lane [dict keys $pairs] {format "lane %s of %d macros" $lane [llength [dict get $pairs $lane]]}]
        verdict 0 "lane pairs" "[join $found {, }], wanted lanes 0 and 1 of 2 macros each"
    } else {
        set turned {}
        dict for {lane pair} $pairs {
            foreach macro $pair letter {A B} orientation {R0 MY} side {west east} {
                if {[$macro getOrient] ne $orientation || [pin_side $macro] ne $side} {
                    lappend turned "lane $lane $letter [$macro getOrient] with pins [pin_side $macro]"
                }
            }
        }
        verdict [expr {[llength $turned] == 0}] "lane macro orientation" \
                [expr {[llength $turned] ? $turned : "A R0 with pins west, B MY with pins east, in both lanes"}]

        # Nothing but the two halos between the backs of a pair
        set boxes [dict create]
        set backs {}
        set gaps {}
        dict for {lane pair} $pairs {
            lassign [lmap macro $pair {extent $macro}] box_a box_b
            dict set boxes $lane [list $box_a $box_b]
            set gap [expr {[lindex $box_b 0] - [lindex $box_a 2]}]
            lappend gaps [format %.2f $gap]
            if {$gap < 2 * $halo - 1e-6 || $gap > 2 * $halo + $ame(macro_grid_x) + 1e-6} {
                lappend backs [format "lane %s: B %.2f um east of A" $lane $gap]
            }
        }
        verdict [expr {[llength $backs] == 0}] "lane pairs back to back" \
                [expr {[llength $backs] ? $backs : "[join $gaps { and }] um between the backs (2 halos)"}]

        lassign [dict get $boxes 0] a0 b0
        lassign [dict get $boxes 1] a1 b1
        set row [list $a0 $b0 $a1 $b1]
        set row_bottom [lindex $a0 1]
        set row_top [lindex $a0 3]
        set in_order [expr {[lindex $a0 2] <= [lindex $b0 0] && [lindex $b0 2] < [lindex $a1 0]
                            && [lindex $a1 2] <= [lindex $b1 0]}]
        set level 1
        foreach box $row {
            if {abs([lindex $box 1] - $row_bottom) > 1e-6 || abs([lindex $box 3] - $row_top) > 1e-6} {
                set level 0
            }
        }
        set rules [list \
            "one row"               $level \
            "along the north edge"  [expr {$row_top <= $top_edge + 1e-6 && $top_edge - $row_top < $ame(macro_grid_y)}] \
            "in the west arm"       [expr {[lindex $a0 0] >= $margin && [lindex $b1 2] <= $arm_east + 1e-6}] \
            "lanes west to east"    $in_order \
        ]
        set misrowed {}
        foreach {rule ok} $rules {
            if {!$ok} {
                lappend misrowed $rule
            }
        }
        verdict [expr {[llength $misrowed] == 0}] "lane row" \
                [expr {[llength $misrowed] ? "broken: $misrowed" \
                       : [format "y %.2f to %.2f, %.2f um under the north edge, lanes 0 and 1 west to east" \
                                 $row_bottom $row_top [expr {$top_edge - $row_top}]]}]

        # Channels count from the core edge or the next macro, halo
        # included, as the floorplan sizes them
        set west_open [expr {[lindex $a0 0] - $margin}]
        set shared_open [expr {[lindex $a1 0] - [lindex $b0 2]}]
        set notch_open [expr {$arm_east - [lindex $b1 2]}]
        verdict [expr {$west_open >= 10.0 - 1e-6 && $shared_open >= 16.0 - 1e-6 && $notch_open >= 9.5 - 1e-6}] "row channels" \
                [format "west %.3f, shared %.3f, notch %.3f um (10, 16, 9.5)" $west_open $shared_open $notch_open]
        set band_top [expr {$row_bottom - $halo}]
        verdict [expr {$band_top - $bottom_edge >= $ame(band_min_height) - 1e-6}] "band below the row" \
                [format "%.2f um (at least %s)" [expr {$band_top - $bottom_edge}] $ame(band_min_height)]
    }

    # The source macro stands at the south-west corner of the strip under
    # the notch, its pins west toward the lanes
    set source_ok [expr {[llength $source] == 1}]
    set source_detail "[llength $source] source macros"
    if {$source_ok} {
        set macro [lindex $source 0]
        lassign [extent $macro] x0 y0 x1 y1
        set source_ok [expr {$x0 >= $notch_x - 1e-6 && $x1 + $halo <= $width - $margin + 1e-6
                             && $y0 - $halo >= $bottom_edge - 1e-6 && $y1 + $halo <= $strip_top + 1e-6
                             && $x0 - $notch_x <= 10.0 && $y0 - $bottom_edge <= 10.0
                             && [$macro getOrient] eq "R0" && [pin_side $macro] eq "west"}]
        set source_detail [format "at (%.2f, %.2f), notch edge x %.2f, %s with pins %s" $x0 $y0 $notch_x \
                                  [$macro getOrient] [pin_side $macro]]
    }
    verdict $source_ok "source macro under the notch" $source_detail
} else {
    verdict 0 "lane arrangement" "$ame(arrangement) is neither columns nor row"
}

# ------------------------------------------------------------------ lane budget
# A lane of the row owns its outer channel, its half of the shared channel
# and the band below the macros from its side of the arm to the middle of
# the shared channel. Its cells must fit that region at the placement
# density. The share of their area that placement put inside it is printed;
# with AME_CHECK_LANE_SHARE set it must be at least 80%, which the layout
# misses (make lane-share, a listed miss).
if {$ame(arrangement) eq "row" && $complete && !$in_order} {
    verdict 0 "lane budget" "no regions while the lanes stand out of order"
} elseif {$ame(arrangement) eq "row" && $complete} {
    set middle [expr {([lindex $b0 2] + [lindex $a1 0]) / 2}]
    set regions [dict create \
        0 [list [list $margin $bottom_edge $middle $band_top] \
                [list $margin $band_top [lindex $a0 0] $top_edge] \
                [list [lindex $b0 2] $band_top $middle $top_edge]] \
        1 [list [list $middle $bottom_edge $arm_east $band_top] \
                [list $middle $band_top [lindex $a1 0] $top_edge] \
                [list [lindex $b1 2] $band_top $arm_east $top_edge]]]
    set lane_area [dict create 0 0.0 1 0.0]
    set lane_inside [dict create 0 0.0 1 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"
            || ![regexp $ame(lane_region) [$inst getName] -> lane] || ![dict exists $regions $lane]} {
            continue
        }
        lassign [extent $inst] x0 y0 x1 y1
        dict set lane_area $lane [expr {[dict get $lane_area $lane] + ($x1 - $x0) * ($y1 - $y0)}]
        foreach rect [dict get $regions $lane] {
            lassign $rect rx0 ry0 rx1 ry1
            set inside [expr {max(0.0, min($x1, $rx1) - max($x0, $rx0)) * max(0.0, min($y1, $ry1) - max($y0, $ry0))}]
            dict set lane_inside $lane [expr {[dict get $lane_inside $lane] + $inside}]
        }
    }
    dict for {lane rects} $regions {
        set budget 0.0
        foreach rect $rects {
            lassign $rect rx0 ry0 rx1 ry1
            set budget [expr {$budget + ($rx1 - $rx0) * ($ry1 - $ry0)}]
        }
        set area [dict get $lane_area $lane]
        set density [expr {$area / $budget}]
        set share [expr {$area > 0 ? 100.0 * [dict get $lane_inside $lane] / $area : 0.0}]
        verdict [expr {$area > 0 && $density <= $ame(place_density) + 1e-9}] "lane $lane budget density" \
                [format "%.1f um2 of cells in %.1f um2, %.3f (at most %s)" $area $budget $density $ame(place_density)]
        if {[info exists ::env(AME_CHECK_LANE_SHARE)] && $::env(AME_CHECK_LANE_SHARE) ne ""} {
            verdict [expr {$share >= 80.0}] "lane $lane cells in its budget" \
                    [format "%.1f%% of their area (at least 80)" $share]
        } else {
            puts [format "NOTE  %-34s %s" "lane $lane cells in its budget" [format "%.1f%% of their area" $share]]
        }
    }
}

# ------------------------------------------------------------------ pins
# ref_* on the notch's inner edges; job_*, src_*, h*, clk, rst_n and scan_*
# on the west edge; res_* on the south edge; supply pins on M9
proc pin_edge {bterm} {
    global width height notch_x notch_y
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    if {$x0 < 1e-6} {
        return west
    } elseif {$y0 < 1e-6} {
        return south
    } elseif {abs($x1 - $notch_x) < 1e-6 && $y0 >= $notch_y - 1e-6} {
        return notch
    } elseif {abs($y1 - $notch_y) < 1e-6 && $x0 >= $notch_x - 1e-6} {
        return notch
    } elseif {abs($x1 - $width) < 1e-6} {
        return east
    } elseif {abs($y1 - $height) < 1e-6} {
        return north
    }
    return inside
}

set wanted [list notch $ame(notch_ports) south $ame(south_ports) west $ame(west_ports)]
set misplaced {}
set supply {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $ame(supply_pin_layer)} {
                    lappend supply "$name on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    incr signal_pins
    set edge "none"
    foreach {side patterns} $wanted {
        foreach pattern $patterns {
            if {[string match $pattern $name] && $edge eq "none"} {
                set edge $side
            }
        }
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend misplaced "$name unplaced"
    } elseif {[pin_edge $bterm] ne $edge} {
        lappend misplaced "$name on [pin_edge $bterm], wanted $edge"
    }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides" \
        [expr {[llength $misplaced] ? [lrange $misplaced 0 4] : "$signal_pins signal pins by interface"}]

# A pin on the west edge or the notch's west edge must face, across its
# channel, the pin edge of the first macro in its line, never a back
if {$ame(arrangement) eq "row"} {
    set at_backs {}
    set facing_count 0
    set edge_pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set y0 [um [$box yMin]]
        set y1 [um [$box yMax]]
        if {[pin_edge $bterm] eq "west"} {
            set look east
        } elseif {abs([um [$box xMax]] - $notch_x) < 1e-6 && $y0 >= $notch_y - 1e-6} {
            set look west
        } else {
            continue
        }
        incr edge_pins
        set nearest ""
        foreach macro $macros {
            lassign [extent $macro] mx0 my0 mx1 my1
            if {$my1 <= $y0 + 1e-6 || $my0 >= $y1 - 1e-6} {
                continue
            }
            set gap [expr {$look eq "east" ? $mx0 - [um [$box xMax]] : [um [$box xMin]] - $mx1}]
            if {$gap >= 0 && ($nearest eq "" || $gap < $distance)} {
                set distance $gap
                set nearest $macro
            }
        }
        if {$nearest eq ""} {
            continue
        }
        incr facing_count
        set wanted_side [expr {$look eq "east" ? "west" : "east"}]
        if {[pin_side $nearest] ne $wanted_side} {
            lappend at_backs "[$bterm getName] faces the back of [$nearest getName]"
        }
    }
    verdict [expr {$edge_pins > 0 && [llength $at_backs] == 0}] "edge pins face macro pins" \
            [expr {[llength $at_backs] ? "[llength $at_backs] pins, [lrange $at_backs 0 2]" \
                   : "$facing_count of $edge_pins west and notch-west pins face a macro, all at its pin edge"}]
}

verdict [expr {[llength $supply] == 0}] "supply pins" [expr {[llength $supply] ? [lrange $supply 0 3] : "on $ame(supply_pin_layer)"}]

# ------------------------------------------------------------------ grid layers
set stray {}
foreach net [$block getNets] {
    set special [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            # Via stacks carry small fill patches on the layers they cross
            if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {($special && $layer ni $ame(supply_layers)) || (!$special && [layer_level $layer] > 7)} {
                lappend stray "[$net getName] on $layer"
            }
        }
    }
}
verdict [expr {[llength $stray] == 0}] "grid layers" \
        [expr {[llength $stray] ? [lsort -unique $stray] : "supply wires on [join $ame(supply_layers) {, }] only"}]

# ------------------------------------------------------------------ scan
# The driver of a net with its kind: an output pin, or the input port
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {none {}}
}

# Repeaters pass a chain or an enable on: buffers and inverters, the
# clock inverters that repair also uses among them
proc repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]
}

# The clock port behind a clock pin, through gates, buffers and inverters
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} {
            return [$driver getName]
        } elseif {$kind eq "none"} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Scan inputs and scan-out ports reached from a net through repeaters, as
# pairs of kind and object; functional outputs on the way do not count
proc scan_loads {net} {
    global ame
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "$ame(scan_out)\\\[*" [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Spare flops stand outside the chains, with their inputs tied low; the
# spare check holds them to that
set spare_prefix ""
if {[info exists ::env(AME_CHECK_SPARES)]} {
    source $::env(AME_CHECK_SPARES)
    set spare_prefix $spare(prefix)
}
set scan_flops [dict create]
set plain_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$spare_prefix ne "" && [string match $spare_prefix* [$inst getName]]} {
        incr spare_flops [string match SDFH* $master]
    } elseif {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] $inst
    } elseif {[string match DFF* $master]} {
        lappend plain_flops [$inst getName]
    }
}
verdict [expr {[llength $plain_flops] == 0 && [dict size $scan_flops] > 0}] "every flop scanned" \
        [expr {[llength $plain_flops] ? "[llength $plain_flops] plain flops: [lrange $plain_flops 0 2]" : "[dict size $scan_flops] scan flops, $spare_flops spares apart"}]

set chain_faults {}
set chained [dict create]
set lengths {}
set expected_clocks {}
dict for {clock count} $ame(scan_chains) {
    lappend expected_clocks {*}[lrepeat $count $clock]
}
for {set chain 0} {$chain < 16} {incr chain} {
    set port_in [$block findBTerm "$ame(scan_in)\[$chain\]"]
    set port_out [$block findBTerm "$ame(scan_out)\[$chain\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL" || [$port_in getNet] eq "NULL"} {
        lappend chain_faults "chain $chain has no ports"
        continue
    }
    set clock [expr {$chain < 15 ? "clk" : "hclk"}]
    set length 0
    set last ""
    set net [$port_in getNet]
    while 1 {
        set loads [scan_loads $net]
        set flops [lmap load $loads {expr {[lindex $load 0] eq "flop" ? [lindex $load 1] : [continue]}}]
        set ports [lmap load $loads {expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [continue]}}]
        if {[llength $flops] + [llength $ports] != 1} {
            lappend chain_faults "chain $chain forks or stops after $length flops"
            break
        }
        if {[llength $ports]} {
            if {[lindex $ports 0] ne $port_out} {
                lappend chain_faults "chain $chain ends at [[lindex $ports 0] getName]"
            }
            break
        }
        set flop [lindex $flops 0]
        if {[dict exists $chained [$flop getName]]} {
            lappend chain_faults "chain $chain meets [$flop getName] twice"
            break
        }
        dict set chained [$flop getName] $chain
        if {[clock_port [$flop findITerm CLK]] ne $clock} {
            lappend chain_faults "chain $chain holds [$flop getName] of [clock_port [$flop findITerm CLK]]"
        }
        set last $flop
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain stops at [$flop getName]"
            break
        }
    }
    if {$last ne "" && [string match $ame(sync_first_stage) [$last getName]]} {
        lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
}
set unchained [expr {[dict size $scan_flops] - [dict size $chained]}]
if {$unchained} {
    lappend chain_faults "$unchained scan flops in no chain"
}
verdict [expr {[llength $chain_faults] == 0}] "16 scan chains" \
        [expr {[llength $chain_faults] ? [lrange $chain_faults 0 3] : "0-14 on clk, 15 on hclk, lengths $lengths"}]

# scan_en reaches every SE pin through a tree of repeaters, each driving at
# most 100 pins
set enable [[$block findBTerm $ame(scan_enable)] getNet]
set reached [dict create]
set fanout_max 0
set foreign {}
set nets [list $enable]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set fanout_max [expr {max($fanout_max, [llength $loads])}]
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SE"} {
            dict set reached [$inst getName] 1
        } elseif {[repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        } else {
            lappend foreign "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set missing 0
dict for {name inst} $scan_flops {
    if {![dict exists $reached $name]} {
        incr missing
    }
}
set port_loads [llength [lmap iterm [$enable getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
verdict [expr {$missing == 0 && [llength $foreign] == 0 && $port_loads <= 4 && $fanout_max <= 100}] "scan enable tree" \
        [format "%d SE pins, %d scan flops missed, %d at the port, largest fanout %d%s" [dict size $reached] $missing \
                $port_loads $fanout_max [expr {[llength $foreign] ? ", other loads [lrange $foreign 0 2]" : ""}]]

# ------------------------------------------------------------------ verdict
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
