# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

set stage_input $::env(AME_RESULTS)/global_place.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# The output pin that drives a net, or the port that feeds it, with its kind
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

# The clock port behind a flop's clock pin, through clock gates and buffers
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

# The clock gate behind a flop's clock pin, or none for a free branch
proc clock_gate {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        lassign [driver_of $net] kind driver
        if {$kind ne "pin"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Position along a Hilbert curve of order 10 over the die
proc hilbert {x y} {
    set index 0
    for {set side 512} {$side > 0} {set side [expr {$side / 2}]} {
        set rx [expr {($x & $side) > 0}]
        set ry [expr {($y & $side) > 0}]
        set index [expr {$index + $side * $side * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {1023 - $x}]
                set y [expr {1023 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# ------------------------------------------------------------------ flops by clock
set die [$block getDieArea]
set scale [expr {1023.0 / max([$die dx], [$die dy])}]
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni [dict keys $ame(scan_chains)]} {
        error "[$inst getName] is clocked by '$clock', which has no chains"
    }
    lassign [$inst getLocation] x y
    set key [hilbert [expr {int(($x - [$die xMin]) * $scale)}] [expr {int(($y - [$die yMin]) * $scale)}]]
    set tile [expr {$key >> (2 * (10 - $ame(scan_tile_order)))}]
    dict lappend flops $clock [list $tile [clock_gate [$inst findITerm CLK]] $key $inst]
}

# ------------------------------------------------------------------ chains
# Each clock's flops follow the curve and are cut into its chains of equal
# length, so that a chain covers one compact region. Inside a tile of the
# curve the flops of one clock gate follow each other: a shift path
# between two gates' branches sees their skew and needed hold buffers in
# two cases of three, one inside a gate's branch almost never. A chain
# never ends on a synchronizer's first stage, whose output would go
# straight to a port.
set chains {}
dict for {clock count} $ame(scan_chains) {
    set ordered [lsort -integer -index 2 [dict get $flops $clock]]
    set ordered [lsort -ascii -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    set ordered [lmap entry $ordered {lindex $entry 3}]
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        set chain [lrange $ordered $first $last]
        for {set end [expr {[llength $chain] - 1}]} {$end > 0} {incr end -1} {
            if {![string match $ame(sync_first_stage) [[lindex $chain $end] getName]]} {
                break
            }
        }
        set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
        lappend chains [list $clock $chain]
    }
}

# ------------------------------------------------------------------ stitch
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $ame(results)/scan_chains.txt w]
puts $report [format "%-6s %-5s %6s  %s" chain clock flops "first .. last"]
set index 0
foreach entry $chains {
    lassign $entry clock chain
    set input [[$block findBTerm "$ame(scan_in)\[$index\]"] getNet]
    set previous $input
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }

    # The port's constant driver gives way to a buffer behind the chain's
    # last flop; drivers left without loads go too.
    set port_net [[$block findBTerm "$ame(scan_out)\[$index\]"] getNet]
    lassign [driver_of $port_net] kind old
    if {$kind eq "pin"} {
        set old_inst [$old getInst]
        $old disconnect
        foreach iterm [$old_inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isInputSignal]} {
                $iterm disconnect
                lassign [driver_of $net] kind source
                if {[llength [$net getITerms]] == 1 && $kind eq "pin"} {
                    odb::dbInst_destroy [$source getInst]
                }
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
        odb::dbInst_destroy $old_inst
    }
    set end [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
    [$end findITerm A] connect $previous
    [$end findITerm Y] connect $port_net
    $end setLocation {*}[[lindex $chain end] getLocation]
    $end setPlacementStatus PLACED

    puts $report [format "%-6d %-5s %6d  %s .. %s" $index $clock [llength $chain] \
                         [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report
global_connect

write_db $ame(results)/scan_stitch.odb
write_def $ame(results)/scan_stitch.def
