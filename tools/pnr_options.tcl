# ============================================================================
# pnr_options.tcl : laypnr's own options for the layout stages
# ============================================================================

# Sourced by flow/load.tcl; each entry adds options to one step.

# ------------------------------------------------------------------ clock tree
# The tree builder spends skew on timing unless it is bounded, and aims at
# a leaf slew of its own unless given one.
set tool_options(cts) [list -max_skew $ame(clock_skew) -max_sink_slew $ame(clock_slew)]
