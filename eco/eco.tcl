# ============================================================================
# eco.tcl : metal-only change of the routed release 1.1 layout
# ============================================================================

set stage_input $::env(AME_ECO_BASE)
set ::clock_tree_built 1
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow_dir load.tcl]
source [file join $flow_dir stage_report.tcl]
source [file join $flow_dir spare_settings.tcl]
source [file join [file dirname [file normalize [info script]]] patch.tcl]

set_routing_layers -signal $ame(signal_layers) -clock $ame(clock_layers)
lassign [split $ame(signal_layers) -] bottom top
set block [ord::get_db_block]

proc um {dbu} {
    format %.3f [ord::dbu_to_microns $dbu]
}

# ------------------------------------------------------------------ base state
# Every cell's master, place and orientation, to show afterwards that
# none moved or changed
proc cell_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}
set cells_before [cell_state]

# ------------------------------------------------------------------ references
proc find_pin {reference} {
    set at [string last / $reference]
    set inst [$::block findInst [string range $reference 0 [expr {$at - 1}]]]
    if {$inst eq "NULL"} {
        error "ECO: no instance for $reference"
    }
    set iterm [$inst findITerm [string range $reference [expr {$at + 1}] end]]
    if {$iterm eq "NULL"} {
        error "ECO: no pin for $reference"
    }
    return $iterm
}

proc find_net {reference} {
    if {[string match eco_* $reference]} {
        set net [$::block findNet $reference]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block $reference]
            $net setSigType SIGNAL
        }
        return $net
    }
    if {[string match port:* $reference]} {
        set bterm [$::block findBTerm [string range $reference 5 end]]
        if {$bterm eq "NULL"} {
            error "ECO: no port for $reference"
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            error "ECO: port $reference has no net"
        }
        return $net
    }
    set net [[find_pin $reference] getNet]
    if {$net eq "NULL"} {
        error "ECO: $reference drives no net"
    }
    return $net
}

proc anchor_point {anchor} {
    if {[string match port:* $anchor]} {
        set bterm [$::block findBTerm [string range $anchor 5 end]]
        set box [$bterm getBBox]
    } else {
        set inst [$::block findInst $anchor]
        if {$inst eq "NULL"} {
            error "ECO: no anchor $anchor"
        }
        set box [$inst getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------ free spares
# A spare is free while its output drives no net
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc nearest_spare {master anchor} {
    lassign [anchor_point $anchor] x y
    set best {}
    foreach inst [$::block getInsts] {
        if {![string match $::spare(prefix)c* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
            continue
        }
        if {![spare_free $inst]} {
            continue
        }
        set box [$inst getBBox]
        set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        lappend best [list $gap [$inst getName] $inst]
    }
    if {$best eq {}} {
        error "ECO: no free spare $master"
    }
    lindex [lsort -index 0 -integer [lsort -index 1 $best]] 0 2
}

# ------------------------------------------------------------------ connect
# Spares and their tie nets were marked untouchable at 1.1; the used ones
# are released, every other one stays as it was.
set changed [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::changed [$net getName] $net
    }
}

proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        set keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $keep
        touch $old
    }
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $keep
    touch $net
}

set used {}
foreach gate $eco(gates) {
    lassign $gate name master anchor connections
    set inst [nearest_spare $master $anchor]
    $inst setDoNotTouch 0
    foreach {pin reference} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "ECO: $master has no pin $pin"
        }
        reconnect $iterm [find_net $reference]
    }
    lassign [anchor_point $anchor] ax ay
    set box [$inst getBBox]
    set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - $ax) + abs(([$box yMin] + [$box yMax]) / 2 - $ay)}]
    lappend used [list $name [$inst getName] $master [um $gap]]
    puts [format "ECO: %-12s %-22s %-20s %7s um from its anchor" $name [$inst getName] $master [um $gap]]
}

foreach rewire $eco(rewire) {
    lassign $rewire reference net_name
    reconnect [find_pin $reference] [find_net $net_name]
}

# ------------------------------------------------------------------ hold the rest
# The router would move neighbouring wires while it mends its own. Every
# other routed net is marked special for the route, since the router keeps
# the wires of special nets as fixed shapes and routes none of them; their
# shapes are compared afterwards.
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $changed] nets to route: [lsort [dict keys $changed]]"

proc wire_shapes {wire} {
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lappend shapes [list via [[$shape getTechVia] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
            lappend shapes [list box [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

set held {}
set shapes_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    dict set shapes_before [$net getName] [wire_shapes [$net getWire]]
    $net setSpecial
    lappend held $net
}
puts "ECO: [llength $held] routed nets held as they are"

# ------------------------------------------------------------------ route
global_route -congestion_report_file $ame(results)/eco_congestion.rpt {*}[tool_options global_route]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
               -output_drc $ame(results)/eco_drc.rpt {*}[tool_options detailed_route]

foreach net $held {
    $net clearSpecial
}

# ------------------------------------------------------------------ unchanged
set moved 0
foreach net $held {
    if {[wire_shapes [$net getWire]] ne [dict get $shapes_before [$net getName]]} {
        puts "ECO: net [$net getName] moved"
        incr moved
    }
}
set cells_after [cell_state]
set cells_changed 0
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
        puts "ECO: cell $name changed"
        incr cells_changed
    }
}
incr cells_changed [expr {[dict size $cells_after] - [dict size $cells_before]}]
puts "ECO: $moved held nets moved, $cells_changed cells added, removed, moved or resized"
if {$moved || $cells_changed} {
    error "ECO: the change is not metal-only"
}

set open 0
dict for {name net} $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        puts "ECO: net $name has no wires"
        incr open
    }
}
if {$open} {
    error "ECO: $open changed nets left unrouted"
}

# ------------------------------------------------------------------ record
# The spares used, and the routed length and layers of every new or
# changed net
set report [open $ame(results)/eco_changes.txt w]
puts $report "# spares used: gate, instance, master, distance from its anchor (um)"
foreach entry $used {
    puts $report [join $entry "  "]
}
puts $report "# nets routed: name, pins, wire length (um), layers"
dict for {name net} [lsort -stride 2 $changed] {
    set length 0
    set layers {}
    if {[$net getWire] ne "NULL"} {
        foreach shape [wire_shapes [$net getWire]] {
            lassign $shape kind layer x0 y0 x1 y1
            if {$kind eq "box"} {
                set length [expr {$length + max($x1 - $x0, $y1 - $y0)}]
            }
            lappend layers $layer
        }
    }
    puts $report [format "%s  %d  %s  %s" $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] \
                        [um $length] [lsort -unique $layers]]
}
close $report

write_db $ame(results)/eco.odb
write_def $ame(results)/eco.def

# ------------------------------------------------------------------ timing
extract_parasitics -ext_model_file [file join $ame(platform) $ame(rc_rules)]
write_spef $ame(results)/eco.spef
read_spef $ame(results)/eco.spef
stage_report eco
