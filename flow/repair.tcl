# ============================================================================
# repair.tcl : port buffers, design rules, setup and hold repair
# ============================================================================

set stage_input $::env(AME_RESULTS)/scan_stitch.odb
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $ame(signal_layers) -clock $ame(clock_layers)
estimate_parasitics -placement

# ------------------------------------------------------------------ design rules
# The scan enable is constant in functional mode, but still needs its own
# buffer tree to reach every scan flop and clock gate in shift.
buffer_ports
repair_design

# Setup repair would otherwise rebuild the scan enable's port net into a
# fan-out of its own; the tree below the port buffers stays free.
set_dont_touch [get_nets -of_objects [get_ports $ame(scan_enable)]]

# ------------------------------------------------------------------ setup
# Both corners are loaded, so setup is repaired where it is worst, at SS
repair_timing -setup -setup_margin $ame(setup_margin)

# ------------------------------------------------------------------ hold
# The macros want 50 ps of hold against a clock that is still ideal here,
# so their clock pins carry extra uncertainty while hold is repaired.
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_clocks [get_pins [$inst getName]/clk]
    }
}
set_clock_uncertainty -hold [expr {8 + $ame(macro_hold_margin)}] $macro_clocks
unset_dont_use $ame(hold_buffers)
repair_timing -hold -hold_margin $ame(hold_margin)
set_dont_use $ame(hold_buffers)

write_db $ame(results)/repair.odb
write_def $ame(results)/repair.def
