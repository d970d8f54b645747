# ============================================================================
# check_spares.tcl : spare clusters against the specification
# ============================================================================

set settings_file $::env(AME_CHECK_SETTINGS)
set spare_file    $::env(AME_CHECK_SPARES)
set def_file      $::env(AME_CHECK_DEF)

set passed 0
set failed 0

proc verdict {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS  %-26s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL  %-26s %s" $name $detail]
    }
}

# ------------------------------------------------------------------ inputs
foreach file [list $settings_file $spare_file $def_file] {
    if {![file readable $file]} {
        puts "FAIL  cannot read $file"
        puts "0 passed, 1 failed"
        exit 1
    }
}
source $settings_file
source $spare_file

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

proc um {dbu} {
    ord::dbu_to_microns $dbu
}

proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------ cells
set mix [dict create]
set per_cluster 0
foreach {name count} $spare(cells) {
    dict incr mix $name $count
    incr per_cluster $count
}

set functional 0
set registers {}
set macros {}
set clusters [dict create]
set stray {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
        continue
    }
    if {[string match $spare(prefix)* $name]} {
        if {[regexp "^[string map {. \\.} $spare(prefix)](c\\d+)_(tie|\\d+)\$" $name -> tag]} {
            dict lappend clusters $tag $inst
        } else {
            lappend stray $name
        }
        continue
    }
    incr functional
    if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
        lappend registers $inst
    }
}
verdict [expr {[llength $stray] == 0}] "spare names" \
        [expr {[llength $stray] ? "not of a cluster: [lrange $stray 0 3]" : "prefix $spare(prefix), cluster and number"}]

# Every cluster holds the mix and one tie cell
set wrong_mix {}
set spare_count 0
dict for {tag insts} $clusters {
    set found [dict create]
    set ties 0
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        if {$master eq $spare(tie)} {
            incr ties
        } else {
            dict incr found $master
            incr spare_count
        }
    }
    if {$ties != 1 || [lsort -stride 2 [dict get $found]] ne [lsort -stride 2 $mix]} {
        lappend wrong_mix $tag
    }
}
verdict [expr {[dict size $clusters] > 0 && [llength $wrong_mix] == 0}] "cluster mix" \
        [expr {[llength $wrong_mix] ? "wrong in [lrange $wrong_mix 0 3]" : "[dict size $clusters] clusters of $per_cluster and a tie"}]

set needed [expr {int(ceil($spare(share) * $functional / $per_cluster))}]
verdict [expr {[dict size $clusters] >= $needed}] "spare count" \
        [format "%d spares, %d clusters; %d needed for %.1f%% of %d cells" \
                $spare_count [dict size $clusters] $needed [expr {100 * $spare(share)}] $functional]

# ------------------------------------------------------------------ ties
# Every input is tied to its own cluster's tie cell, and no output drives
# a net. A spare that a metal-only change has put to use drives a net of
# its own and keeps its place; the rule holds for the others.
proc in_use {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return 1
        }
    }
    return 0
}

set used {}
set loose {}
set driving {}
dict for {tag insts} $clusters {
    set tie_net ""
    foreach inst $insts {
        if {[[$inst getMaster] getName] eq $spare(tie)} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set tie_net [$iterm getNet]
                }
            }
        }
    }
    foreach inst $insts {
        if {[[$inst getMaster] getName] eq $spare(tie)} {
            continue
        }
        if {[in_use $inst]} {
            lappend used [$inst getName]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL" || $tie_net eq "" || $tie_net eq "NULL" || $net ne $tie_net} {
                    lappend loose $pin
                }
            } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend driving $pin
            }
        }
    }
}
verdict [expr {[llength $loose] == 0}] "spare inputs tied" \
        [expr {[llength $loose] ? "[llength $loose], first [lrange $loose 0 3]" : "every input on its cluster's tie cell"}]
verdict [expr {[llength $driving] == 0}] "spare outputs free" \
        [expr {[llength $driving] ? "[llength $driving], first [lrange $driving 0 3]" : "no output drives a net"}]
puts [format "NOTE  %-26s %s" "spares in use" [expr {[llength $used] ? "[llength $used]: [lsort $used]" : "none"}]]

# ------------------------------------------------------------------ mouths
# The open ends of each channel between two macros, as in the spare stage
set mouths {}
foreach first $macros {
    foreach second $macros {
        set a [$first getBBox]
        set b [$second getBBox]
        set gap_x [expr {[um [$b xMin]] - [um [$a xMax]]}]
        set gap_y [expr {[um [$b yMin]] - [um [$a yMax]]}]
        set low_y [expr {max([um [$a yMin]], [um [$b yMin]])}]
        set high_y [expr {min([um [$a yMax]], [um [$b yMax]])}]
        set low_x [expr {max([um [$a xMin]], [um [$b xMin]])}]
        set high_x [expr {min([um [$a xMax]], [um [$b xMax]])}]
        if {$first ne $second && $gap_x > 0 && $gap_x <= $spare(channel) && $high_y > $low_y} {
            foreach end [list $low_y $high_y] {
                lappend mouths [list [um [$a xMax]] [expr {$end - $spare(mouth)}] [um [$b xMin]] [expr {$end + $spare(mouth)}]]
            }
        }
        if {$first ne $second && $gap_y > 0 && $gap_y <= $spare(channel) && $high_x > $low_x} {
            foreach end [list $low_x $high_x] {
                lappend mouths [list [expr {$end - $spare(mouth)}] [um [$a yMax]] [expr {$end + $spare(mouth)}] [um [$b yMin]]]
            }
        }
    }
}
set in_mouth {}
dict for {tag insts} $clusters {
    foreach inst $insts {
        set box [$inst getBBox]
        foreach mouth $mouths {
            lassign $mouth x0 y0 x1 y1
            if {[um [$box xMax]] > $x0 && [um [$box xMin]] < $x1 && [um [$box yMax]] > $y0 && [um [$box yMin]] < $y1} {
                lappend in_mouth [$inst getName]
                break
            }
        }
    }
}
verdict [expr {[llength $mouths] > 0 && [llength $in_mouth] == 0}] "channel mouths free" \
        [expr {[llength $in_mouth] ? "[llength $in_mouth] spares, first [lrange $in_mouth 0 3]" : "[llength $mouths] mouths of $spare(mouth) um"}]

# ------------------------------------------------------------------ reach
# Manhattan distance from each register to the nearest cluster centre
set centres [dict create]
dict for {tag insts} $clusters {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        lassign [centre $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    dict set centres $tag [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}
set worst 0.0
set worst_name ""
set beyond 0
foreach register $registers {
    lassign [centre $register] x y
    set gap 1e30
    dict for {tag point} $centres {
        set gap [expr {min($gap, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
    }
    if {$gap > $worst} {
        set worst $gap
        set worst_name [$register getName]
    }
    if {$gap > $spare(reach)} {
        incr beyond
    }
}
verdict [expr {[llength $registers] > 0 && $beyond == 0}] "spare reach" \
        [format "%d registers, farthest %.2f um (%s), %d beyond %.1f um" [llength $registers] $worst $worst_name $beyond $spare(reach)]

# Both arms: the west arm above the notch's foot, the east arm beside it
set die [$block getDieArea]
set notch_x 1e30
set notch_y 1e30
set vertices [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$vertices size]} {incr index} {
    set point [$vertices get $index]
    if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax]} {
        set notch_x [expr {min($notch_x, [um [$point getX]])}]
    }
    if {[$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
        set notch_y [expr {min($notch_y, [um [$point getY]])}]
    }
}
set west 0
set east 0
dict for {tag point} $centres {
    if {[lindex $point 0] < $notch_x} {
        incr west
    } else {
        incr east
    }
}
verdict [expr {$west > 0 && $east > 0}] "spares in both arms" "$west west of x = $notch_x um, $east east"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
