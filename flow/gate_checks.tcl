# ============================================================================
# gate_checks.tcl : integration gate after global placement
# ============================================================================

# Sourced by global_place.tcl. Each failure stops the flow, so that no
# placed database leaves the stage with one of these faults.

set gate_failures {}
set gate_sdcs       {constraints/ame_func.sdc constraints/ame_shift.sdc constraints/ame_1250_func.sdc
                     constraints/ame_1250_shift.sdc}
if {[info exists ::env(AME_GATE_SDCS)]} {
    set gate_sdcs $::env(AME_GATE_SDCS)
}
set gate_free_starts {scan_in* rst_n hresetn}

# ------------------------------------------------------------------ endpoints
# Functional view: scan enable held low. Scan data pins and the scan
# inputs are timed in the shift mode, and the reset pins are bounded by
# their maximum delay, so only other endpoints and other starts count.
set_case_analysis 0 [get_ports $ame(scan_enable)]
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set free_starts [lmap port [get_ports $gate_free_starts] {get_full_name $port}]
set unconstrained 0
foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name] || [string match */SI $name]} {
        continue
    }
    foreach start [get_fanin -to [get_pins $name] -startpoints_only] {
        if {[get_full_name $start] ni $free_starts} {
            incr unconstrained
            lappend gate_failures "unconstrained endpoint: $name"
            break
        }
    }
}
unset_case_analysis [get_ports $ame(scan_enable)]

# ------------------------------------------------------------------ constraints
# Every name in each mode's constraints must match an object. This runs
# after the endpoint check, since reading a mode adds its exceptions.
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::gate_any_$command
    proc ::$command {args} [string map [list @COMMAND@ $command] {
        set options  {}
        set patterns {}
        foreach word $args {
            if {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" ni $options && "-of_objects" ni $options && "-filter" ni $options} {
            foreach pattern $patterns {
                if {[llength [::gate_any_@COMMAND@ {*}$options -quiet $pattern]] == 0} {
                    error "@COMMAND@ $pattern matches nothing"
                }
            }
        }
        return [::gate_any_@COMMAND@ {*}$args]
    }]
}
foreach sdc $gate_sdcs {
    if {[catch {read_sdc $sdc} message]} {
        lappend gate_failures "constraints: $message"
    }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::gate_any_$command ::$command
}

# ------------------------------------------------------------------ macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend gate_failures "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend gate_failures "macro [$inst getName] leaves the core"
    }
    foreach other $macro_boxes {
        lassign $other name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend gate_failures "macro [$inst getName] overlaps $name"
        }
    }
    lappend macro_boxes [list [$inst getName] $box]
}

# ------------------------------------------------------------------ supplies
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend gate_failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}

# ------------------------------------------------------------------ verdict
puts "gate: [llength $macro_boxes] macros, $unconstrained unconstrained endpoints, $open_supplies open supply pins"
if {[llength $gate_failures] > 0} {
    foreach failure $gate_failures {
        puts "GATE FAIL $failure"
    }
    error "integration gate failed with [llength $gate_failures] faults"
}
puts "GATE PASS"
