# ============================================================================
# spares.tcl : spare clusters in the gaps of the routed layout
# ============================================================================

set stage_input $::env(AME_RESULTS)/eco.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] spare_settings.tcl]

set_routing_layers -signal $ame(signal_layers) -clock $ame(clock_layers)
lassign [split $ame(signal_layers) -] bottom top
set block [ord::get_db_block]
set db [ord::get_db]

proc um {dbu} {
    ord::dbu_to_microns $dbu
}

proc dbu {microns} {
    ord::microns_to_dbu $microns
}

# ------------------------------------------------------------------ cells
# The 1.0 cells stay where they are. Fill and decap cells give way to the
# spares and are placed again in what is left of each gap.
proc is_fill {master} {
    expr {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]}
}

set functional 0
set registers {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[is_fill $master] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr functional
    if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
        set box [$inst getBBox]
        lappend registers [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
}

set cluster_cells {}
set per_cluster 0
foreach {name count} $spare(cells) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spare master $name not found"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend cluster_cells $master
        incr per_cluster
    }
}
set tie_master [$db findMaster $spare(tie)]
set cluster_count [expr {int(ceil($spare(share) * $functional / $per_cluster))}]
puts [format "SPARES: %d functional cells, %d registers; %d clusters of %d spares at a share of %.3f" \
             $functional [llength $registers] $cluster_count $per_cluster $spare(share)]

# ------------------------------------------------------------------ mouths
# A channel lies between two macros that face each other across less than
# the channel width, east-west or north-south. Its mouths are the strips
# at its two open ends, the mouth length inside and outside.
set mouths {}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        set gap_x [expr {[um [$b xMin]] - [um [$a xMax]]}]
        set gap_y [expr {[um [$b yMin]] - [um [$a yMax]]}]
        set low_y [expr {max([um [$a yMin]], [um [$b yMin]])}]
        set high_y [expr {min([um [$a yMax]], [um [$b yMax]])}]
        set low_x [expr {max([um [$a xMin]], [um [$b xMin]])}]
        set high_x [expr {min([um [$a xMax]], [um [$b xMax]])}]
        if {$gap_x > 0 && $gap_x <= $spare(channel) && $high_y > $low_y} {
            set x0 [um [$a xMax]]
            set x1 [um [$b xMin]]
            lappend mouths [list $x0 [expr {$low_y - $spare(mouth)}] $x1 [expr {$low_y + $spare(mouth)}]]
            lappend mouths [list $x0 [expr {$high_y - $spare(mouth)}] $x1 [expr {$high_y + $spare(mouth)}]]
        }
        if {$gap_y > 0 && $gap_y <= $spare(channel) && $high_x > $low_x} {
            set y0 [um [$a yMax]]
            set y1 [um [$b yMin]]
            lappend mouths [list [expr {$low_x - $spare(mouth)}] $y0 [expr {$low_x + $spare(mouth)}] $y1]
            lappend mouths [list [expr {$high_x - $spare(mouth)}] $y0 [expr {$high_x + $spare(mouth)}] $y1]
        }
    }
}
puts "SPARES: [llength $mouths] channel mouths kept free"

proc in_mouth {x0 y0 x1 y1} {
    foreach box $::mouths {
        lassign $box mx0 my0 mx1 my1
        if {$x1 > $mx0 && $x0 < $mx1 && $y1 > $my0 && $y0 < $my1} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------ rows
# Free intervals of each row, between the cells that stay, with the mouths
# cut out; and the fill cells of each row. Rows that the macros split
# share their y.
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]
}]]
set row_height [expr {[lindex $rows 0 5] - [lindex $rows 0 0]}]
set row_base [lindex $rows 0 0]

set occupied [dict create]
set fills [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[is_fill $master]} {
        dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] $inst]
    } else {
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

set free [dict create]
set row_orient [dict create]
set row_site [dict create]
foreach row $rows {
    lassign $row y x0 x1 orient site
    dict set row_orient $y $orient
    dict set row_site $y $site
    set cursor $x0
    set intervals {}
    set taken {}
    if {[dict exists $occupied $y]} {
        foreach span [lsort -integer -index 0 [dict get $occupied $y]] {
            if {[lindex $span 1] > $x0 && [lindex $span 0] < $x1} {
                lappend taken $span
            }
        }
    }
    foreach span [concat $taken [list [list $x1 $x1]]] {
        lassign $span start end
        if {$start > $cursor} {
            lappend intervals [list $cursor $start]
        }
        set cursor [expr {max($cursor, $end)}]
    }
    set kept {}
    foreach interval $intervals {
        lassign $interval start end
        set pieces [list [list $start $end]]
        foreach box $mouths {
            lassign $box mx0 my0 mx1 my1
            if {[um $y] >= $my1 || [um [expr {$y + $row_height}]] <= $my0} {
                continue
            }
            set cut {}
            foreach piece $pieces {
                lassign $piece a b
                set m0 [expr {$x0 + int(floor(([dbu $mx0] - $x0) / double($site))) * $site}]
                set m1 [expr {$x0 + int(ceil(([dbu $mx1] - $x0) / double($site))) * $site}]
                if {$m1 <= $a || $m0 >= $b} {
                    lappend cut $piece
                    continue
                }
                if {$m0 > $a} {
                    lappend cut [list $a $m0]
                }
                if {$m1 < $b} {
                    lappend cut [list $m1 $b]
                }
            }
            set pieces $cut
        }
        lappend kept {*}$pieces
    }
    dict lappend free $y {*}$kept
}

proc row_at {y} {
    global row_base row_height
    expr {$row_base + int(floor(([dbu $y] - $row_base) / double($row_height))) * $row_height}
}

# A point can hold a cluster's centre if its row has room there
proc valid_point {x y} {
    global free
    set row [row_at $y]
    if {![dict exists $free $row]} {
        return 0
    }
    set at [dbu $x]
    foreach interval [dict get $free $row] {
        lassign $interval a b
        if {$at >= $a && $at <= $b && $b - $a >= [dbu 1.0]} {
            return 1
        }
    }
    return 0
}

proc snap_point {x y} {
    for {set radius 0} {$radius <= 40} {incr radius} {
        set best {}
        for {set dx -$radius} {$dx <= $radius} {incr dx} {
            foreach dy [lsort -unique [list [expr {$radius - abs($dx)}] [expr {abs($dx) - $radius}]]] {
                set px [expr {$x + 1.08 * $dx}]
                set py [expr {$y + 1.08 * $dy}]
                if {[valid_point $px $py]} {
                    return [list $px $py]
                }
            }
        }
    }
    error [format "no room for a spare cluster near (%.2f, %.2f)" $x $y]
}

# ------------------------------------------------------------------ centres
# The clusters follow the registers: farthest-point seeds, then rounds of
# nearest-centre means. A register left beyond the reach, less a margin
# for the spread of a cluster's cells, gets a cluster of its own.
proc nearest {point centres} {
    lassign $point x y
    set best 1e30
    set which -1
    set index 0
    foreach centre $centres {
        lassign $centre cx cy
        set gap [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$gap < $best} {
            set best $gap
            set which $index
        }
        incr index
    }
    list $which $best
}

set die [$block getDieArea]
set middle [list [um [expr {([$die xMin] + [$die xMax]) / 2}]] [um [expr {([$die yMin] + [$die yMax]) / 2}]]]
set centres [list [lindex $registers [lindex [nearest $middle $registers] 0]]]
set gaps [lmap register $registers {lindex [nearest $register $centres] 1}]
while {[llength $centres] < $cluster_count} {
    set far 0
    set far_gap -1
    set index 0
    foreach gap $gaps {
        if {$gap > $far_gap} {
            set far_gap $gap
            set far $index
        }
        incr index
    }
    set seed [lindex $registers $far]
    lappend centres $seed
    lassign $seed seed_x seed_y
    set gaps [lmap register $registers gap $gaps {
        lassign $register x y
        expr {min($gap, abs($x - $seed_x) + abs($y - $seed_y))}
    }]
}

for {set round 0} {$round < 12} {incr round} {
    set sums [lrepeat [llength $centres] {0.0 0.0 0}]
    foreach register $registers {
        set which [lindex [nearest $register $centres] 0]
        lassign [lindex $sums $which] sx sy n
        lset sums $which [list [expr {$sx + [lindex $register 0]}] [expr {$sy + [lindex $register 1]}] [expr {$n + 1}]]
    }
    set centres [lmap sum $sums centre $centres {
        lassign $sum sx sy n
        expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : $centre}
    }]
}
set centres [lmap centre $centres {snap_point {*}$centre}]

set margin 4.0
while 1 {
    set worst -1
    set worst_gap 0
    set index 0
    foreach register $registers {
        set gap [lindex [nearest $register $centres] 1]
        if {$gap > $worst_gap} {
            set worst_gap $gap
            set worst $index
        }
        incr index
    }
    if {$worst_gap <= $spare(reach) - $margin} {
        break
    }
    set added [snap_point {*}[lindex $registers $worst]]
    if {[lindex [nearest [lindex $registers $worst] [list $added]] 1] > $spare(reach) - $margin} {
        error "no room for a spare cluster within reach of [lindex $registers $worst]"
    }
    puts [format "SPARES: register at (%.2f, %.2f) %.2f um from a centre, one added" {*}[lindex $registers $worst] $worst_gap]
    lappend centres $added
}
puts "SPARES: [llength $centres] cluster centres, [expr {[llength $centres] - $cluster_count}] of them added for reach"

# ------------------------------------------------------------------ place
# Each cell, the widest first, takes the free run nearest the centre in the
# rows around it, on the row's site grid and in the row's orientation.
proc take_room {width cx cy} {
    global free row_height spare row_site
    set centre_row [row_at $cy]
    set best {}
    set best_cost 1e30
    for {set step 0} {$step <= $spare(row_search)} {incr step} {
        foreach row [lsort -unique [list [expr {$centre_row + $step * $row_height}] [expr {$centre_row - $step * $row_height}]]] {
            if {![dict exists $free $row]} {
                continue
            }
            set site [dict get $row_site $row]
            set index 0
            foreach interval [dict get $free $row] {
                lassign $interval a b
                if {$b - $a >= $width} {
                    set x [expr {[dbu $cx] - $width / 2}]
                    set x [expr {$a + int(round(($x - $a) / double($site))) * $site}]
                    set x [expr {min(max($x, $a), $b - $width)}]
                    set cost [expr {abs($x + $width / 2 - [dbu $cx]) + abs($row + $row_height / 2 - [dbu $cy])}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $row $index $x]
                    }
                }
                incr index
            }
        }
    }
    if {$best eq {}} {
        error [format "no room for a %.3f um spare near (%.2f, %.2f)" [um $width] $cx $cy]
    }
    lassign $best row index x
    lassign [lindex [dict get $free $row] $index] a b
    set pieces {}
    if {$x > $a} {
        lappend pieces [list $a $x]
    }
    if {$x + $width < $b} {
        lappend pieces [list [expr {$x + $width}] $b]
    }
    dict set free $row [lreplace [dict get $free $row] $index $index {*}$pieces]
    list $x $row
}

set order [lsort -integer -decreasing -index 1 [lmap master [concat [list $tie_master] $cluster_cells] {
    list $master [$master getWidth]
}]]

global_route -start_incremental

set spares {}
set removed 0
set cluster 0
foreach centre $centres {
    set tag [format "%sc%02d" $spare(prefix) $cluster]
    set net [odb::dbNet_create $block ${tag}_low]
    $net setSigType SIGNAL
    set number 0
    foreach entry $order {
        set master [lindex $entry 0]
        lassign [take_room [$master getWidth] {*}$centre] x row
        if {$master eq $tie_master} {
            set name ${tag}_tie
        } else {
            set name [format "%s_%02d" $tag $number]
            incr number
        }
        foreach fill [expr {[dict exists $fills $row] ? [dict get $fills $row] : {}}] {
            lassign $fill f0 f1 inst
            if {$f1 > $x && $f0 < $x + [$master getWidth]} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        dict set fills $row [lmap fill [expr {[dict exists $fills $row] ? [dict get $fills $row] : {}}] {
            expr {[lindex $fill 1] > $x && [lindex $fill 0] < $x + [$master getWidth] ? [continue] : $fill}
        }]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [dict get $row_orient $row]
        $inst setLocation $x $row
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$master eq $tie_master || [$mterm getIoType] eq "INPUT"} {
                $iterm connect $net
            }
        }
        lappend spares $inst
    }
    incr cluster
}
puts "SPARES: [llength $spares] cells placed in $cluster clusters, $removed fill cells removed"
global_connect
check_placement -verbose

# ------------------------------------------------------------------ reach
set placed_centres [dict create]
foreach inst $spares {
    regexp "^(${spare(prefix)}c\\d+)" [$inst getName] -> tag
    set box [$inst getBBox]
    dict lappend placed_centres $tag [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set centres [lmap points [dict values $placed_centres] {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}]
set worst_gap 0
foreach register $registers {
    set worst_gap [expr {max($worst_gap, [lindex [nearest $register $centres] 1])}]
}
puts [format "SPARES: farthest register %.2f um from a cluster centre (reach %.1f)" $worst_gap $spare(reach)]
if {$worst_gap > $spare(reach)} {
    error "a register lies beyond the spare reach"
}

# ------------------------------------------------------------------ route
# Only the tie nets are new. Their wires are added to the routed layout,
# then the gaps are filled again.
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
               -output_drc $ame(results)/spares_drc.rpt {*}[tool_options detailed_route]
filler_placement $ame(filler_masters)
global_connect
check_placement -verbose

# Repair at a later stage must leave the spares and their tie nets alone
foreach inst $spares {
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[string match $spare(prefix)* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

write_db $ame(results)/spares.odb
write_def $ame(results)/spares.def

# ------------------------------------------------------------------ timing
extract_parasitics -ext_model_file [file join $ame(platform) $ame(rc_rules)]
write_spef $ame(results)/spares.spef
read_spef $ame(results)/spares.spef
stage_report spares
