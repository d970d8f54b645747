# ============================================================================
# cts.tcl : clock trees, timing repair on propagated clocks
# ============================================================================

set stage_input $::env(AME_RESULTS)/detail_place.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] threshold.tcl]

set_routing_layers -signal $ame(signal_layers) -clock $ame(clock_layers)
set_wire_rc -clock -layer $ame(clock_wire_layer)
estimate_parasitics -placement

# ------------------------------------------------------------------ trees
clock_tree_synthesis -buf_list $ame(clock_buffers) -root_buf $ame(clock_root_buffer) {*}[tool_options cts]
report_cts

# ------------------------------------------------------------------ macro clocks
# Each macro must hang on the register tree, not on a tree of its own:
# trace its clock pin back to the root and count the registers that the
# nets on the way feed through repeaters.
proc repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc registers_below {net} {
    set count 0
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[repeater $inst]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {![[$inst getMaster] isBlock]} {
                incr count
            }
        }
    }
    return $count
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set net [[$inst findITerm $ame(macro_clock_pin)] getNet]
    set levels 0
    while 1 {
        set shared [registers_below $net]
        if {$shared > 0} {
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![repeater $driver]} {
            break
        }
        set net [[$driver findITerm A] getNet]
        incr levels
    }
    if {$shared == 0} {
        error "[$inst getName] is clocked by a tree that reaches no register"
    }
    puts [format "%s joins the register tree %d repeaters up, at %s (%d registers below)" \
                 [$inst getName] $levels [$net getName] $shared]
}

# ------------------------------------------------------------------ constraints
# Port budgets count from the registers' mean arrival once the tree is
# built, so the constraints are read again now.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------ repair
repair_design
repair_timing -setup -setup_margin $ame(setup_margin)
unset_dont_use $ame(hold_buffers)
repair_timing -hold -hold_margin $ame(cts_hold_margin)
set_dont_use $ame(hold_buffers)
recover_threshold $ame(slvt_share) $ame(setup_margin)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $ame(results)/cts.odb
write_def $ame(results)/cts.def

stage_report cts
