# ============================================================================
# detail_place.tcl : legal placement and the placed timing reports
# ============================================================================

set stage_input $::env(AME_RESULTS)/repair.odb
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $ame(signal_layers) -clock $ame(clock_layers)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $ame(results)/detail_place.odb
write_def $ame(results)/detail_place.def

# ------------------------------------------------------------------ reports
# Worst and total negative slack of the paths captured by one clock
proc clock_slack {clock corner side} {
    set worst 1e30
    set total 0.0
    foreach path [find_timing_paths -path_group $clock -path_delay $side -corner $corner \
                                    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    list $worst $total
}

set report [open $ame(results)/detail_place.rpt w]
puts $report "Slack by clock (ps)"
foreach {corner side label} {slow max setup fast min hold} {
    foreach clock {clk hclk} {
        lassign [clock_slack $clock $corner $side] worst total
        puts $report [format "  %-5s %-5s %-4s  worst %8.1f  total %10.1f" $label $clock $corner $worst $total]
    }
}

# Cell stages between start and end: each stage adds an input and an output
puts $report "\nWorst setup paths at slow (slack ps, cell stages, start, end)"
foreach clock {clk hclk} {
    foreach path [find_timing_paths -path_group $clock -path_delay max -corner slow \
                                    -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
        puts $report [format "  %-4s %7.1f %3d  %s  %s" $clock [get_property $path slack] \
                             [expr {([llength [get_property $path points]] - 1) / 2}] \
                             [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
                lappend macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
}
set macro_hold [lindex [find_timing_paths -to $macro_pins -path_delay min -corner fast -group_path_count 1] 0]
puts $report [format "\nWorst hold into the macros at fast: %.1f ps at %s" [get_property $macro_hold slack] \
                     [get_full_name [get_property $macro_hold endpoint]]]

set cells 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr cells
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
}
puts $report [format "\nCells %d (%.1f um2), SLVT %d (%.1f%%)" $cells $area $slvt [expr {100.0 * $slvt / $cells}]]
close $report

report_checks -path_delay max -corner slow -group_path_count 3 -digits 1 > $ame(results)/detail_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 > $ame(results)/detail_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $ame(results)/detail_place_drv.rpt

set channel [open $ame(results)/detail_place.rpt]
puts [read $channel]
close $channel
