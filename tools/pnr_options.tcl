# ============================================================================
# pnr_options.tcl : laypnr's own options for the layout stages
# ============================================================================

# Sourced by flow/load.tcl; each entry adds options to one step.

# ------------------------------------------------------------------ clock tree
# The tree builder spends skew on timing unless it is bounded, and aims at
# a leaf slew of its own unless given one.
set tool_options(cts) [list -max_skew $ame(clock_skew) -max_sink_slew $ame(clock_slew)]

# ------------------------------------------------------------------ repair
# The netlist comes from synthesis at its longest search, shaped for the
# clock: rebuilding logic looks at few and small cones only.
proc tool_settings {} {
    set_opt_config -light_remap 1
}

# After the threshold recovery only the broken paths are repaired, a few
# cells at a time, rather than the whole design sized again.
set tool_options(threshold_repair) [list -few_cells]
