# ============================================================================
# ame_2lane.tcl : flow settings of the two-lane derivative over settings.tcl
# ============================================================================

# The derivative is the part's RTL with two lanes, at the same clocks,
# corners, margins, grid pitches, scan and spare scheme. What differs is
# its own outline, sized from its first synthesis, and the arrangement of
# its macros (specification, section 13).

# ------------------------------------------------------------------ floorplan
# The box is sized from the netlist at the starting utilization, not
# given: the derivative takes no earlier part's slot.
unset ame(outline_height)

# ------------------------------------------------------------------ macros
# The four window macros stand upright in one row along the north of the
# west arm, each lane a pair back to back with its pins outward: from west
# to east the west channel, lane 0, the shared channel, lane 1 and the
# channel along the notch's west edge. Channels count from the core edge
# or the next macro to the macro's edge, halo included; the shared
# channel takes what the arm leaves over. The band below the row holds the
# lanes' filters, Hadamard and vector derivation. The source macro stands
# at the south-west corner of the strip under the notch, pins west.
set ame(arrangement)       row
set ame(lane_count)        2
set ame(west_channel)      10.0
set ame(shared_channel)    16.0
set ame(notch_channel)     9.5
set ame(band_min_height)   40.0
set ame(source_orientation) R0

# ------------------------------------------------------------------ pins
# Every signal pin keeps release 1.5's place, layer and shape, copied from
# its abstract: reference pins on the notch's two inner edges, job,
# source, register, clock, reset and scan pins on the west edge, result
# pins on the south edge east of the source macro.
set ame(slot_lef) [file join [file dirname [file dirname [info script]]] release_1.5_pins.lef]
set ame(south_pins_east_of_source) 1
