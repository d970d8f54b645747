# ============================================================================
# grade_1250.tcl : flow settings of the 1.25 GHz grade
# ============================================================================

# ------------------------------------------------------------------ floorplan
# The grade takes the slot of the 1.188 GHz part, so its outline is that
# part's 271.35 x 180.90 um L rather than one sized from the netlist.
set ame(outline_height)    180.90

# ------------------------------------------------------------------ pins
# Pins keep the layer and shape of each pin of the release 1.2 abstract
set ame(slot_lef)          [file join [file dirname [file dirname [info script]]] views ame.lef]

# ------------------------------------------------------------------ hand-off
# The router's extractor gave the grade's wires 8% more capacitance than
# sign-off's extraction (82.4 against 76.1 pF), which put the views'
# setup 5.2 ps from sign-off's at SS. The open extractor, with the
# platform's via resistances, gives the same figures as sign-off.
set ame(handoff_extractor) open
