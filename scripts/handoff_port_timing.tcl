# ============================================================================
# handoff_port_timing.tcl : port checks and arcs, flat or from the model
# ============================================================================

# The same measurement runs on the routed block (flat) and on its timing
# view (model), one corner a session. Every input is launched at 0 ps from
# each clock in turn and every output is captured at 0 ps, with ideal
# slews at the pins and the SDC's load, so that setup, hold and
# clock-to-output read as the Liberty's arcs would at those points.

source [file join [file dirname [info script]] .. flow handoff_common.tcl]

set view   $::env(AME_PORTS_VIEW)
set corner $::env(AME_PORTS_CORNER)
set sdc    $::env(AME_PORTS_SDC)
set table  $::env(AME_PORTS_TABLE)

if {![dict exists $ame(handoff_corners) $corner]} {
    puts "FAIL  unknown corner '$corner' (known: [dict keys $ame(handoff_corners)])"
    exit 1
}
set inputs [list $sdc]
if {$view eq "flat"} {
    lappend inputs $::env(AME_PORTS_DB) $::env(AME_PORTS_SPEF)
} elseif {$view eq "model"} {
    lappend inputs $::env(AME_PORTS_LIB)
} else {
    puts "FAIL  unknown view '$view' (flat or model)"
    exit 1
}
foreach file $inputs {
    if {![file readable $file]} {
        puts "FAIL  cannot read $file"
        exit 1
    }
}

# ------------------------------------------------------------------ flat block
if {$view eq "flat"} {
    read_corner_libraries $corner
    read_db $::env(AME_PORTS_DB)
    read_spef $::env(AME_PORTS_SPEF)
    read_sdc $sdc
}

# ------------------------------------------------------------------ model
# The view stands as the only instance of a wrapper with the same ports.
if {$view eq "model"} {
    read_liberty $::env(AME_PORTS_LIB)
    set cell [lindex [get_lib_cells */$ame(top)] 0]
    set widths [dict create]
    set directions [dict create]
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        set index -1
        regexp {^(\w+)\[(\d+)\]$} $name -> name index
        dict set directions $name [get_property $pin direction]
        if {![dict exists $widths $name] || $index > [dict get $widths $name]} {
            dict set widths $name $index
        }
    }
    set wrapper [file rootname $table]_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module $ame(top)_model ([join [dict keys $widths] {, }]);"
    dict for {name high} $widths {
        set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
        puts $channel "  [dict get $directions $name] $range$name;"
    }
    set connections [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}]
    puts $channel "  $ame(top) u_$ame(top) ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design $ame(top)_model
    read_sdc $sdc
}

# ------------------------------------------------------------------ context
# Both views are timed as the model was written, with the scan ports and
# the enable timed and no clock uncertainty. The SDC's derates stand in
# both sessions, as they would at the level above. The view's setup and
# hold values carry the block's derates already, and its clock-to-output
# arcs take the session's, as the arcs of any cell do.
unset_case_analysis [get_ports $ame(scan_enable)]
unset_path_exceptions -from [get_ports $ame(scan_in)*]
unset_path_exceptions -to [get_ports $ame(scan_out)*]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_propagated_clock [all_clocks]

set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
set data_inputs [lmap port [all_inputs] {expr {[get_name $port] in $clock_ports ? [continue] : $port}}]
set_input_transition 0 [all_inputs]

# Worst slack of the paths that a search keeps, or empty
proc worst {args} {
    set slack ""
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set value [get_property $end slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

# ------------------------------------------------------------------ measure
set rows {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set period [get_property [get_clocks $clock] period]
    set_input_delay 0 -clock $clock $data_inputs
    set_output_delay 0 -clock $clock [all_outputs]

    foreach port $data_inputs {
        set name [get_name $port]
        foreach edge {rise fall} {
            set late [worst -${edge}_from $port -to [get_clocks $clock] -path_delay max]
            set early [worst -${edge}_from $port -to [get_clocks $clock] -path_delay min]
            if {$late ne ""} {
                lappend rows [list $name $clock setup $edge [expr {$period - $late}]]
            }
            if {$early ne ""} {
                lappend rows [list $name $clock hold $edge [expr {-$early}]]
            }
        }
    }
    foreach port [all_outputs] {
        set name [get_name $port]
        foreach edge {rise fall} {
            set late [worst -from [get_clocks $clock] -${edge}_to $port -path_delay max]
            set early [worst -from [get_clocks $clock] -${edge}_to $port -path_delay min]
            if {$late ne ""} {
                lappend rows [list $name $clock late $edge [expr {$period - $late}]]
            }
            if {$early ne ""} {
                lappend rows [list $name $clock early $edge $early]
            }
        }
    }
    unset_input_delay -clock [get_clocks $clock] $data_inputs
    unset_output_delay -clock [get_clocks $clock] [all_outputs]
}

# ------------------------------------------------------------------ clock tree
# The mean arrival of the rising edge at the registers, midway between
# early and late with derates, is the reference of the port budgets. The
# earliest and latest arrival at the clock pins of registers and macros,
# without derates, stand against the view's clock-tree arcs, which the
# timer reports as the latency inside its cell.
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$view eq "flat"} {
    foreach clock $clocks {
        set middle {}
        foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
            if {[regexp {^(SDF|DFF)} [get_property [get_property $pin instance] ref_name]]} {
                lappend middle [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
            }
        }
        puts [format "clock %s: mean arrival at %d registers %.2f ps" $clock [llength $middle] \
                     [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]]
    }
    unset_timing_derate
    foreach clock $clocks {
        set pins [all_registers -clock $clock -rise_clock $clock -clock_pins]
        set early [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_min_rise}]]
        set late [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
        lappend rows [list $clock $clock tree early $early] [list $clock $clock tree late $late]
    }
} else {
    foreach clock $clocks {
        sta::redirect_string_begin
        report_clock_latency -clock [get_clocks $clock] -include_internal_latency -digits 4
        set text [sta::redirect_string_end]
        if {[regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency} $text -> early late]} {
            lappend rows [list $clock $clock tree early $early] [list $clock $clock tree late $late]
        }
    }
}

# ------------------------------------------------------------------ table
set channel [open $table w]
puts $channel [format "%-16s %-5s %-6s %-5s %10s" port clock check edge ps]
foreach row [lsort -index 0 -dictionary $rows] {
    lassign $row name clock check edge value
    puts $channel [format "%-16s %-5s %-6s %-5s %10.2f" $name $clock $check $edge $value]
}
close $channel
puts "$view $corner: [llength $rows] port checks and arcs in $table"
