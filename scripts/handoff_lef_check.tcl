# ============================================================================
# handoff_lef_check.tcl : hand-off abstract against the routed DEF
# ============================================================================

# The DEF is read as the router reads it, with the kit's LEFs, and the
# abstract beside it as a library.

set lef_file $::env(AME_LEF_CHECK_LEF)
set def_file $::env(AME_LEF_CHECK_DEF)

set passed 0
set failed 0

proc verdict {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS  %-24s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL  %-24s %s" $name $detail]
    }
}

foreach file [list $lef_file $def_file] {
    if {![file readable $file]} {
        puts "FAIL  cannot read $file"
        puts "0 passed, 1 failed"
        exit 1
    }
}

# ------------------------------------------------------------------ inputs
source [file join [file dirname [info script]] .. flow settings.tcl]
set platform $ame(platform)
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach flavour $ame(cell_lefs) {
    read_lef [file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach macro $ame(macro_libs) {
    read_lef [file join $platform lef $macro.lef]
}
read_def $def_file
read_lef -library $lef_file

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $ame(top)]
if {$master eq "NULL"} {
    puts "FAIL  $lef_file has no macro $ame(top)"
    puts "0 passed, 1 failed"
    exit 1
}
proc um {dbu} {
    format %g [ord::dbu_to_microns $dbu]
}

# ------------------------------------------------------------------ outline
# The die is an L: the bounding box less its north-east corner
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    set corner [list [$point getX] [$point getY]]
    if {$corner ni $corners} {
        lappend corners $corner
    }
}
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set notch_x [lindex [lsort -integer -unique [lmap corner $corners {lindex $corner 0}]] end-1]
set notch_y [lindex [lsort -integer -unique [lmap corner $corners {lindex $corner 1}]] 1]
set expected [list [list 0 0] [list 0 $height] [list $notch_x $height] [list $notch_x $notch_y] \
                   [list $width $notch_y] [list $width 0]]
set l_shape [expr {[$die xMin] == 0 && [$die yMin] == 0 && [lsort $corners] eq [lsort $expected]
                   && $notch_x > 0 && $notch_x < $width && $notch_y > 0 && $notch_y < $height}]
verdict $l_shape "DEF outline" \
        "[llength $corners] corners, box [um $width] x [um $height], notch from ([um $notch_x], [um $notch_y])"

# ------------------------------------------------------------------ size
set same_size [expr {[$master getWidth] == $width && [$master getHeight] == $height}]
set origin [$master getOrigin]
verdict [expr {$same_size && [lindex $origin 0] == 0 && [lindex $origin 1] == 0 && [$master getType] eq "BLOCK"}] \
        "size" "LEF [um [$master getWidth]] x [um [$master getHeight]] [$master getType], DEF [um $width] x [um $height]"

# ------------------------------------------------------------------ pins
# Each pin has the DEF's name, direction, use, layers and shapes exactly
proc shapes {boxes} {
    lsort [lmap box $boxes {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}
set def_pins [dict create]
foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    dict set def_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [shapes $boxes]]
}
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [shapes $boxes]]
}
set pin_faults {}
dict for {name pin} $def_pins {
    if {![dict exists $lef_pins $name]} {
        lappend pin_faults "$name missing"
    } elseif {[dict get $lef_pins $name] ne $pin} {
        lappend pin_faults "$name differs: LEF [dict get $lef_pins $name], DEF $pin"
    }
}
foreach name [dict keys $lef_pins] {
    if {![dict exists $def_pins $name]} {
        lappend pin_faults "$name not in the DEF"
    }
}
set layers [dict create]
dict for {name pin} $def_pins {
    foreach shape [lindex $pin 2] {
        dict incr layers [lindex $shape 0]
    }
}
verdict [expr {[llength $pin_faults] == 0}] "pins" \
        [expr {[llength $pin_faults] ? [lrange $pin_faults 0 2] : "[dict size $def_pins] pins equal, shapes by layer: $layers"}]

# ------------------------------------------------------------------ obstructions
# Whether the rectangles cover a box: every cell of the grid that their
# edges draw over the box must lie in one of them
proc covers {rects box} {
    lassign $box x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach rect $rects {
        lassign $rect a b c d
        foreach x [list $a $c] {
            if {$x > $x0 && $x < $x1} {
                lappend xs $x
            }
        }
        foreach y [list $b $d] {
            if {$y > $y0 && $y < $y1} {
                lappend ys $y
            }
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
            set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            set inside 0
            foreach rect $rects {
                lassign $rect a b c d
                if {$x > $a && $x < $c && $y > $b && $y < $d} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return 0
            }
        }
    }
    return 1
}

set blocked [dict create]
foreach box [$master getObstructions] {
    dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set west_arm [list 0 0 $notch_x $height]
set south_arm [list 0 0 $width $notch_y]
set notch [list $notch_x $notch_y $width $height]

# Every routing layer up to the highest that the block's pins or grid use
set top_level 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING"} {
                set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
            }
        }
    }
}
set open_arms {}
set routing {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
        continue
    }
    set name [$layer getName]
    lappend routing $name
    set rects [expr {[dict exists $blocked $name] ? [dict get $blocked $name] : {}}]
    foreach {arm box} [list west $west_arm south $south_arm] {
        if {![covers $rects $box]} {
            lappend open_arms "$name $arm"
        }
    }
}
verdict [expr {[llength $open_arms] == 0 && [llength $routing] > 0}] "obstructions over the L" \
        [expr {[llength $open_arms] ? "open: [lrange $open_arms 0 5]" : "both arms blocked on $routing"}]

lassign $notch nx0 ny0 nx1 ny1
set intruders {}
dict for {name rects} $blocked {
    foreach rect $rects {
        lassign $rect a b c d
        if {min($c, $nx1) > max($a, $nx0) && min($d, $ny1) > max($b, $ny0)} {
            lappend intruders "$name ([um $a] [um $b] [um $c] [um $d])"
        }
    }
}
verdict [expr {[llength $intruders] == 0}] "notch free" \
        [expr {[llength $intruders] ? "blocked: [lrange $intruders 0 3]" : "no obstruction in ([um $nx0] [um $ny0] [um $nx1] [um $ny1])"}]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
