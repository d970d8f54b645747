# ============================================================================
# stage_report.tcl : slack, clock tree and size of a stage
# ============================================================================

# Sourced by the stages from the clock tree on; the stage calls
# stage_report once its parasitics are estimated or extracted.

# Worst and total negative slack, and ends under the margin, of the paths
# of one group, or of all groups
proc clock_slack {group corner side {margin 0}} {
    set worst 1e30
    set total 0.0
    set failing 0
    set groups [expr {$group eq "all" ? {} : [list -path_group $group]}]
    foreach path [find_timing_paths {*}$groups -path_delay $side -corner $corner \
                                    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
        if {$slack < $margin} {
            incr failing
        }
    }
    list $worst $total $failing
}

# Register clock pins of a clock, macros and clock gates apart
proc clock_sinks {clock} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property [get_property $pin instance] ref_name]
        if {$cell in $::ame(macro_libs)} {
            lappend macros $pin
        } elseif {![string match ICG* $cell]} {
            lappend registers $pin
        }
    }
    list $registers $macros
}

# Rising-edge clock arrival at a pin, midway between early and late
proc clock_arrival {pin clock corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 4 $pin
    set text [sta::redirect_string_end]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

# Registers that start or end a path at a budgeted port
proc port_registers {} {
    set inputs [get_ports -quiet {ref_* job_* src_* res_* hsel haddr* htrans* hwrite hsize* hwdata* hready}]
    set outputs [get_ports -quiet {ref_* job_* src_* res_* hreadyout hresp hrdata*}]
    set names {}
    foreach pin [get_fanout -from [get_ports $inputs -filter "direction == input"] -endpoints_only -flat] {
        dict set names [get_full_name [get_property $pin instance]] 1
    }
    foreach pin [get_fanin -to [get_ports $outputs -filter "direction == output"] -startpoints_only -flat] {
        if {![get_property $pin is_port]} {
            dict set names [get_full_name [get_property $pin instance]] 1
        }
    }
    dict keys $names
}

proc stage_report {stage} {
    global ame
    set report [open $ame(results)/$stage.rpt w]

    # ------------------------------------------------------------------ slack
    puts $report "Slack by clock (ps)"
    foreach {corner side label} {slow max setup fast min hold} {
        foreach clock {clk hclk all} {
            lassign [clock_slack $clock $corner $side] worst total failing
            puts $report [format "  %-5s %-5s %-4s  worst %8.1f  total %10.1f  failing %6d" \
                                 $label $clock $corner $worst $total $failing]
        }
    }

    # ------------------------------------------------------------------ clock tree
    # Port registers are held to the mean arrival of the registers, by 5% of
    # the period or 30 ps, whichever is more.
    set at_ports [port_registers]
    puts $report "\nClock arrival at register pins (ps)"
    puts $report [format "  %-5s %-5s %6s %8s %8s %8s %7s %7s %9s %7s %7s" \
                         corner clock pins minimum mean maximum skew macros "macro off" "port off" bar]
    foreach clock {clk hclk} {
        lassign [clock_sinks $clock] registers macros
        set period [get_property [get_clocks $clock] period]
        set bar [expr {max(0.05 * $period, 30.0)}]
        foreach corner {slow fast} {
            set times {}
            set ports {}
            foreach pin $registers {
                set time [clock_arrival $pin $clock $corner]
                if {$time eq ""} {
                    continue
                }
                lappend times $time
                if {[get_full_name [get_property $pin instance]] in $at_ports} {
                    lappend ports $time
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set minimum [tcl::mathfunc::min {*}$times]
            set maximum [tcl::mathfunc::max {*}$times]
            set macro_off 0.0
            foreach pin $macros {
                set macro_off [expr {max($macro_off, abs([clock_arrival $pin $clock $corner] - $mean))}]
            }
            set port_off 0.0
            foreach time $ports {
                set port_off [expr {max($port_off, abs($time - $mean))}]
            }
            puts $report [format "  %-5s %-5s %6d %8.1f %8.1f %8.1f %7.1f %7d %9.1f %7.1f %7.1f" \
                                 $corner $clock [llength $times] $minimum $mean $maximum [expr {$maximum - $minimum}] \
                                 [llength $macros] $macro_off $port_off $bar]
        }
    }
    set slew 0.0
    foreach pin [all_registers -clock_pins] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    puts $report [format "  largest slew at a register clock pin %.1f ps" $slew]

    # ------------------------------------------------------------------ limits
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set violators [sta::redirect_string_end]
    set count 0
    foreach line [split $violators \n] {
        if {[regexp {\(VIOLATED\)} $line]} {
            incr count
        }
    }
    puts $report "\nSlew, capacitance and fanout violators: $count"

    # ------------------------------------------------------------------ size
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    set buffers 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        incr cells
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[regexp {^(BUF|HB)} [$master getName]]} {
            incr buffers
        }
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set enable [get_nets -quiet -of_objects [get_ports $ame(scan_enable)]]
    set enable_repeaters 0
    foreach pin [get_fanout -from [get_ports $ame(scan_enable)] -flat -only_cells] {
        if {[regexp {^(BUF|HB)} [get_property $pin ref_name]]} {
            incr enable_repeaters
        }
    }
    puts $report [format "\nCells %d (%.1f um2), buffers %d, SLVT %d (%.1f%%), scan enable repeaters %d" \
                         $cells $area $buffers $slvt [expr {100.0 * $slvt / $cells}] $enable_repeaters]
    close $report

    report_checks -path_delay max -corner slow -group_path_count 3 -digits 1 > $ame(results)/${stage}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 > $ame(results)/${stage}_hold.rpt
    set channel [open $ame(results)/${stage}_drv.rpt w]
    puts $channel $violators
    close $channel

    set channel [open $ame(results)/$stage.rpt]
    puts [read $channel]
    close $channel
}
