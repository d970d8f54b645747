# ============================================================================
# handoff_sdc_check.tcl : hand-off SDC of one mode against the netlist
# ============================================================================

# The level above reads the SDC on another machine, so it must stand
# alone.

set mode    $::env(AME_SDC_MODE)
set sdc     $::env(AME_SDC_FILE)
set netlist $::env(AME_SDC_NETLIST)

source [file join [file dirname [info script]] .. flow handoff_common.tcl]

set passed 0
set failed 0

proc verdict {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL  %-22s %s" $name $detail]
    }
}

foreach file [list $sdc $netlist] {
    if {![file readable $file]} {
        puts "FAIL  cannot read $file"
        puts "0 passed, 1 failed"
        exit 1
    }
}

# ------------------------------------------------------------------ text
# Braced words are names, which may hold any character; outside them the
# file may call only the object queries that the SDC writer uses.
set channel [open $sdc]
set text [read $channel]
close $channel
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells list all_inputs all_outputs all_clocks}
set commands {}
set sourced {}
set paths {}
set variables {}
set machine [list [file normalize [pwd]] [file normalize $ame(results)] [info hostname]]
set number 0
foreach line [split $text \n] {
    incr number
    if {[regexp {^\s*#} $line]} {
        continue
    }
    set bare [regsub -all {\{[^{}]*\}} $line {{}}]
    if {[regexp {^\s*source\M} $bare]} {
        lappend sourced $number
    }
    foreach {-> command} [regexp -all -inline {\[\s*(\S+)} $bare] {
        if {$command ni $queries} {
            dict incr commands $command
        }
    }
    if {[regexp {(^|[\s\[])(/|~/)} $bare]} {
        lappend paths $number
    }
    foreach word $machine {
        if {$word ne "" && [string first $word $line] >= 0} {
            lappend paths $number
        }
    }
    if {[string first "\$" $bare] >= 0} {
        lappend variables $number
    }
}
verdict [expr {[llength $sourced] == 0}] "no source" \
        [expr {[llength $sourced] ? "source on lines [lrange $sourced 0 4]" : "nothing sourced"}]
verdict [expr {[llength $paths] == 0}] "no machine path" \
        [expr {[llength $paths] ? "paths on lines [lrange $paths 0 4]" : "no absolute path, host or build folder"}]
verdict [expr {[llength $variables] == 0 && [dict size $commands] == 0}] "plain values" \
        [expr {[llength $variables] || [dict size $commands] ? "variables on lines [lrange $variables 0 4], commands [dict keys $commands]" \
                                                            : "[expr {$number - 1}] lines of constraints and object queries"}]

# ------------------------------------------------------------------ names
# The kit's LEFs stand only for the link, which wants a technology
read_lef [file join $ame(platform) lef asap7_tech_1x_201209.lef]
foreach flavour $ame(cell_lefs) {
    read_lef [file join $ame(platform) lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach macro $ame(macro_libs) {
    read_lef [file join $ame(platform) lef $macro.lef]
}
read_corner_libraries slow
read_verilog $netlist
link_design $ame(top)

utl::redirectStringBegin
set error [catch {read_sdc $sdc} message]
set log [utl::redirectStringEnd]
set complaints [lsearch -all -inline -regexp [split $log \n] {WARNING|ERROR}]
if {$error} {
    lappend complaints $message
}
verdict [expr {[llength $complaints] == 0}] "names match" \
        [expr {[llength $complaints] ? "[llength $complaints] messages: [lrange $complaints 0 2]" : "read without a message"}]

# ------------------------------------------------------------------ endpoints
# An endpoint may go unconstrained only where every path into it starts at
# a port that the mode leaves free: the asynchronous resets, which end in
# the first stage of their synchronizers, and in functional mode the scan
# inputs, whose paths are false there.
set free $::env(AME_SDC_FREE)
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [split [string trim [sta::redirect_string_end]] \n]
# The spare flops and clock gates have their clock pins on their cluster's
# tie net, so they are unclocked and counted apart.
source [file join [file dirname [info script]] .. flow spare_settings.tcl]
set findings {}
set excused 0
set spare_pins 0
set unclocked 0
foreach line $report {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $name]} {
        continue
    }
    if {[regexp {^Warning: There (is|are) (\d+) unclocked register/latch pins?\.$} $name -> verb unclocked]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        lappend findings $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[string match $spare(prefix)* $name] && $net ne "" && [string match "$spare(prefix)c*_low" [get_name $net]]} {
        incr spare_pins
        continue
    }
    set starts [get_fanin -to $pin -startpoints_only -flat]
    set ports [lmap start $starts {expr {[get_property $start is_port] ? [get_name $start] : [continue]}}]
    set matched {}
    foreach port $ports {
        foreach pattern $free {
            if {[string match $pattern $port]} {
                lappend matched $port
                break
            }
        }
    }
    if {[llength $starts] > 0 && [llength $matched] == [llength $starts]} {
        incr excused
    } else {
        lappend findings $name
    }
}
if {$unclocked != $spare_pins} {
    lappend findings "$unclocked unclocked register pins, $spare_pins of them tied spares"
}
verdict [expr {[llength $findings] == 0}] "constrained" \
        [expr {[llength $findings] ? "[llength $findings] findings: [lrange $findings 0 3]" \
                                   : "no unconstrained endpoint but $excused reached only from free ports ($free), $spare_pins tied spare clock pins"}]

puts "$mode: $passed passed, $failed failed"
exit [expr {$failed > 0}]
