# ============================================================================
# clock_skew.tcl : clock insertion delay and skew at one corner
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $ame(threads)

set corner   $::env(AME_SKEW_CORNER)
set database $::env(AME_SKEW_DB)
set sdc      $::env(AME_SKEW_SDC)
set spef     [expr {[info exists ::env(AME_SKEW_SPEF)] ? $::env(AME_SKEW_SPEF) : ""}]
set limit    [expr {[info exists ::env(AME_SKEW_LIMIT)] ? $::env(AME_SKEW_LIMIT) : 80.0}]

if {![dict exists $ame(handoff_corners) $corner]} {
    puts "FAIL  unknown corner '$corner' (known: [dict keys $ame(handoff_corners)])"
    exit 1
}
foreach file [concat $database $sdc $spef] {
    if {![file readable $file]} {
        puts "FAIL  cannot read $file"
        exit 1
    }
}

# ------------------------------------------------------------------ libraries
# One corner a run, so that every arrival below belongs to it
set tag [dict get $ame(handoff_corners) $corner]
set lib_dir [file join $ame(platform) lib NLDM]
set files {}
foreach flavour $ame(flavours) {
    foreach group $ame(cell_groups) {
        lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_2*.lib*]
    }
}
foreach group $ame(rvt_groups) {
    lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_RVT_${tag}_nldm_2*.lib*]
}
foreach macro $ame(macro_libs) {
    lappend files $lib_dir/$macro.lib
}
foreach file $files {
    read_liberty $file
}

# ------------------------------------------------------------------ design
read_db $database
read_sdc $sdc
source [file join $ame(platform) setRC.tcl]
set_layer_rc -layer M8 -resistance $ame(m8_resistance)
set_layer_rc -layer M9 -resistance $ame(m9_resistance)

set block [ord::get_db_block]

# ------------------------------------------------------------------ tree
# A clock has a tree when its port drives repeaters. Without one, the
# port drives every clock gate and register itself.
proc repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]
}

set missing {}
foreach clock {clk hclk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend missing "$clock has no port net"
        continue
    }
    set loads [lmap iterm [[$port getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set repeaters [lmap iterm $loads {expr {[repeater [$iterm getInst]] ? $iterm : [continue]}}]
    if {[llength $repeaters] == 0} {
        lappend missing "$clock drives [llength $loads] pins from its port and no buffer"
    }
}
if {[llength $missing]} {
    puts "FAIL  no clock tree in $database: [join $missing {; }]"
    exit 1
}

# ------------------------------------------------------------------ parasitics
if {$spef ne ""} {
    read_spef $spef
    set source "SPEF [file tail $spef]"

    # Every driver on the clock network must have its parasitics, or the
    # latencies would be too short without a word.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set bare {}
    foreach line [lrange [split $annotation "\n"] 1 end] {
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        set pin [expr {[string first / $name] >= 0 ? [sta::find_pin $name] : [get_ports -quiet $name]}]
        if {$pin ni {"" NULL} && [llength [get_property $pin clocks]]} {
            lappend bare $name
        }
    }
    if {[llength $bare]} {
        puts "FAIL  [llength $bare] clock net drivers have no parasitics in $spef: [lrange $bare 0 3]"
        exit 1
    }
} else {
    set_routing_layers -signal $ame(signal_layers) -clock $ame(clock_layers)
    estimate_parasitics -placement
    set source "placement estimate"
}

# Latencies are read without the OCV derates, as the tree builder reports
# them, at the rising edge that every register and macro takes.
set_propagated_clock [all_clocks]
unset_timing_derate

# ------------------------------------------------------------------ sinks
# The spare flops have their clock pins on their cluster's tie net, so
# they are counted apart
source [file join [file dirname [info script]] .. flow spare_settings.tcl]
set latencies [dict create]
set unclocked {}
set spare_pins 0
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
    set cell [get_property [get_property $pin instance] ref_name]
    set net [get_nets -quiet -of_objects $pin]
    if {[string match $spare(prefix)* [get_full_name $pin]] && $net ne ""
            && [string match "$spare(prefix)c*_low" [get_full_name $net]]} {
        incr spare_pins
        continue
    }
    if {[string match fakeram* $cell]} {
        set kind macros
    } elseif {[regexp {^(SDF|DFF)} $cell]} {
        set kind registers
    } else {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    dict lappend latencies "[get_name [lindex $clocks 0]] $kind" $arrival
}
if {[llength $unclocked]} {
    puts "FAIL  [llength $unclocked] clock pins without exactly one clock: [lrange $unclocked 0 3]"
    exit 1
}

# ------------------------------------------------------------------ report
puts "$spare_pins spare clock pins on their tie nets, left out"
puts "Clock latency at $corner ($tag), $source, ps"
puts [format "%-6s %-5s %-10s %6s %8s %8s %8s %8s" corner clock sinks count minimum mean maximum skew]
set skews [dict create]
foreach clock {clk hclk} {
    set all {}
    set groups {}
    foreach kind {registers macros} {
        if {![dict exists $latencies "$clock $kind"]} {
            continue
        }
        lappend all {*}[dict get $latencies "$clock $kind"]
        lappend groups [list $kind [dict get $latencies "$clock $kind"]]
    }
    if {[llength $all] == 0} {
        puts "FAIL  clock $clock reaches no register or macro"
        exit 1
    }
    foreach group [list {*}$groups [list all $all]] {
        lassign $group kind values
        set minimum [tcl::mathfunc::min {*}$values]
        set maximum [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "%-6s %-5s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $corner $clock $kind [llength $values] \
                     $minimum $mean $maximum [expr {$maximum - $minimum}]]
    }
    dict set skews $clock [expr {$maximum - $minimum}]
}

# ------------------------------------------------------------------ verdict
set over 0
dict for {clock skew} $skews {
    if {$skew > $limit} {
        puts [format "FAIL  %s skew %.1f ps at %s is over %.1f ps" $clock $skew $corner $limit]
        incr over
    } else {
        puts [format "PASS  %s skew %.1f ps at %s (at most %.1f ps)" $clock $skew $corner $limit]
    }
}
exit [expr {$over > 0}]
