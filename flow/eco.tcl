# ============================================================================
# eco.tcl : incremental repair of the routed design
# ============================================================================

set stage_input $::env(AME_RESULTS)/detail_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

set_routing_layers -signal $ame(signal_layers) -clock $ame(clock_layers)
lassign [split $ame(signal_layers) -] bottom top
set block [ord::get_db_block]

# ------------------------------------------------------------------ parasitics
# The round starts from the routed extraction, or from the sign-off run's
# own parasitics of each corner where a folder of them is given.
if {[info exists ::env(AME_ECO_PARASITICS)]} {
    dict for {corner tag} $ame(corners) {
        read_spef -corner $corner [file join $::env(AME_ECO_PARASITICS) $tag.spef]
    }
} else {
    read_spef $ame(results)/detail_route.spef
}

# ------------------------------------------------------------------ violations
set setup_misses [lindex [clock_slack all slow max $ame(setup_margin)] 2]
set hold_misses [lindex [clock_slack all fast min $ame(eco_hold_margin)] 2]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set limit_misses [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
puts "ECO: $setup_misses setup, $hold_misses hold and $limit_misses limit violations to mend"

# ------------------------------------------------------------------ edit
# Cells that the repair leaves alone are locked while new and resized ones
# are legalized. Every net whose pins were added, changed or moved loses
# its wires, and only those nets are routed again.
if {$setup_misses + $hold_misses + $limit_misses > 0} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    remove_fillers
    global_route -start_incremental

    if {$limit_misses} {
        repair_design
    }
    if {$setup_misses} {
        repair_timing -setup -setup_margin $ame(setup_margin)
    }
    unset_dont_use $ame(hold_buffers)
    repair_timing -hold -hold_margin $ame(eco_hold_margin)
    set_dont_use $ame(hold_buffers)

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] \
                && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO: [dict size $touched] nets to route again"

    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
                   -output_drc $ame(results)/eco_drc.rpt {*}[tool_options detailed_route]
    filler_placement $ame(filler_masters)
    global_connect
    check_placement -verbose
}

write_db $ame(results)/eco.odb
write_def $ame(results)/eco.def

# ------------------------------------------------------------------ timing
extract_parasitics -ext_model_file [file join $ame(platform) $ame(rc_rules)]
write_spef $ame(results)/eco.spef
read_spef $ame(results)/eco.spef
stage_report eco
