# ============================================================================
# handoff_netlist_timing.tcl : hand-off netlist timed with its SPEF and SDC
# ============================================================================

# One corner and one mode a session, from the hand-off files alone

set corner  $::env(AME_TIMING_CORNER)
set mode    $::env(AME_TIMING_MODE)
set netlist $::env(AME_TIMING_NETLIST)
set spef    $::env(AME_TIMING_SPEF)
set sdc     $::env(AME_TIMING_SDC)

source [file join [file dirname [info script]] .. flow handoff_common.tcl]
foreach file [list $netlist $spef $sdc] {
    if {![file readable $file]} {
        puts "FAIL  cannot read $file"
        exit 1
    }
}

# The kit's LEFs stand only for the link, which wants a technology
read_lef [file join $ame(platform) lef asap7_tech_1x_201209.lef]
foreach flavour $ame(cell_lefs) {
    read_lef [file join $ame(platform) lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach macro $ame(macro_libs) {
    read_lef [file join $ame(platform) lef $macro.lef]
}
read_corner_libraries $corner
read_verilog $netlist
link_design $ame(top)
read_spef $spef
read_sdc $sdc

# ------------------------------------------------------------------ parasitics
# Every net that a driver loads must be annotated, or its delay is a
# guess. Outputs left open, such as unused sums and macro bits, have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    puts "unannotated loaded nets: [lrange $bare 0 4]"
}

# ------------------------------------------------------------------ slack
set setup [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]]}]
set hold [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]]}]
puts [format "TIMING %-7s %-5s setup %8.2f hold %8.2f unannotated %d" $corner $mode $setup $hold [llength $bare]]
