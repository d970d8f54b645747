# ============================================================================
# settings.tcl : Moulins-AME flow sizes and margins by stage
# ============================================================================

# ------------------------------------------------------------------ run
set ame(top)               ame
set ame(threads)           4
set ame(platform)          [file join $::env(FLOW_HOME) platforms asap7]
set ame(results)           $::env(AME_RESULTS)

# ------------------------------------------------------------------ libraries
# Slow and fast corners are loaded together. LVT and SLVT carry the logic,
# RVT only the instantiated clock gate and the port driver. The macros have
# one typical view, used at both corners.
set ame(corners)           {slow SS fast FF}
set ame(cell_groups)       {AO INVBUF OA SEQ SIMPLE}
set ame(flavours)          {LVT SLVT}
set ame(rvt_groups)        {INVBUF SEQ}
set ame(macro_libs)        {fakeram_256x128 fakeram_256x64}
set ame(cell_lefs)         {L SL R}
set ame(dont_use)          {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* *_ASAP7_75t_R}
set ame(m8_resistance)     8.4e-3
set ame(m9_resistance)     8.9e-3

# ------------------------------------------------------------------ floorplan
# The box is 3:2 with a notch in its north-east corner. Its height is the
# least step of two rows at which the L holds the synthesized cells and
# macros at the starting utilization; the lane tiles are then fitted to it.
set ame(utilization)       0.54
set ame(max_start_utilization) 0.62
set ame(aspect)            1.5
set ame(notch_width)       0.40
set ame(notch_height)      0.45
set ame(core_margin)       2.16
set ame(outline_step)      0.54
set ame(site)              asap7sc7p5t
set ame(notch_pin_gap)     0.5
# Releases 1.4 and 1.6 took the slot of release 1.2 (271.35 x 180.90 um,
# outline_height 180.90). Release 1.7's netlist gave a box more than 2%
# smaller by the rule, so its outline was sized from the netlist again:
# 267.30 x 178.20 um. Release 1.8 keeps that outline, so that the core's
# owner keeps one abstract for both frequencies. Its netlist at 800 ps
# asks the rule for 268.11 x 178.74 um, a box 0.6% larger, under the 2%
# at which the outline would be sized again.
set ame(outline_height)    178.20

# ------------------------------------------------------------------ macros
# Macros sit on a grid of whole sites, rows and M4 tracks. The lane
# pattern takes the lane number from a macro's instance name. In the
# part's arrangement of columns, lanes 0 to 2
# stand as columns of two macros in the west arm, each with a column
# channel in front of its pins. Lane 3 is a tile of two macros facing each
# other across the lane channel.
set ame(arrangement)       columns
set ame(lane_master)       fakeram_256x128
set ame(source_master)     fakeram_256x64
set ame(source_orientation) MY
set ame(lane_pattern)      {lane\D{0,3}(\d+)}
set ame(lane_count)        4
set ame(macro_halo)        2.0
# Lanes 0 and 1 share a channel of twice this width. Release 1.7's lanes
# are smaller and its box narrower, so 23 um a lane (24 before) gives the
# control hub's strip back the slot's width.
set ame(column_channel)    23.0
set ame(lane_channel)      36.0
# Least strip between lane 3's tile and the notch, for the reference
# pins' wires. Release 1.6's slot left 6.88 um; the tile's 84 um macros
# in the rule's box of release 1.7 leave 5.26.
set ame(notch_clearance)   4.5
set ame(macro_grid_x)      0.432
set ame(macro_grid_y)      2.16
set ame(row_min_width)     5.0
set ame(tap_master)        TAPCELL_ASAP7_75t_L
set ame(tap_distance)      25

# ------------------------------------------------------------------ pins
set ame(pin_layer_vertical_edge)   M4
set ame(pin_layer_horizontal_edge) M5
set ame(pin_corner_clearance)      4.0
set ame(west_ports)        {job_* src_* h* clk rst_n scan_*}
set ame(south_ports)       {res_*}
set ame(notch_ports)       {ref_*}
# Pins keep the edge, order, layer and shape of each pin of the release
# 1.2 abstract, slid along their edges to the outline
set ame(slot_lef)          [file join [file dirname [info script]] release_1.2_pins.lef]

# ------------------------------------------------------------------ power grid
set ame(supply_pin_layer)  M9
set ame(rail_width)        0.018
set ame(rail_pitch)        0.54
# The M5 and M6 straps stand 5.4 um apart: at 10.8 the static drop passed
# 3% on either rail at the macros and along the north edge.
set ame(m5_strap)          {width 0.12 spacing 0.072 pitch 5.4 offset 1.5}
set ame(m6_strap)          {width 0.288 spacing 0.096 pitch 5.4 offset 1.5}
set ame(m8_strap)          {width 1.6 spacing 1.6 pitch 21.6 offset 5.4}
set ame(m9_strap)          {width 1.6 spacing 1.6 pitch 21.6 offset 5.4}
set ame(cut_pitch_m5_m8)   {0.078 0.078}
set ame(m5_m8_cut_rows)    8
set ame(cut_pitch_m8_m9)   {0.114 0.114}

# ------------------------------------------------------------------ scan
# Chains 0 to 14 hold the clk flops and chain 15 the hclk flops.
set ame(scan_chains)       {clk 15 hclk 1}
set ame(scan_enable)       scan_en
set ame(scan_in)           scan_in
set ame(scan_out)          scan_out
set ame(sync_first_stage)  {*sync*stage1*}
# Tiles of the chain order: 16 x 16 over the die
set ame(scan_tile_order)   4

# ------------------------------------------------------------------ placement
# A lane's region holds the cells of its lane instance; its stall copy is
# placed among the region's clock gates.
set ame(lane_region)       {^g_lane\\?\[(\d+)\\?\]\.}
set ame(stall_copy)        {stall_lane_q\\?\[(\d+)\\?\]}
set ame(place_density)     0.70
set ame(signal_layers)     M2-M7
set ame(clock_layers)      M4-M7
set ame(supply_layers)     {M1 M2 M5 M6 M8 M9}

# ------------------------------------------------------------------ repair
# Extra hold uncertainty at the macro clock pins keeps room for the buffers
# that the macros' 50 ps hold needs once the clock tree is built.
set ame(setup_margin)      0
set ame(hold_margin)       0
set ame(macro_hold_margin) 20
# Hold is repaired with delay cells, which give twice a buffer's delay in
# less area; they are freed for hold repair alone.
set ame(hold_buffers)      {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set ame(max_utilization)   75
# Setup repair may leave the SLVT share anywhere; after each repair on the
# tree and the global routes the cells with most slack go back to LVT
# until it is at most this, under the specification's 35%.
set ame(slvt_share)        32

# ------------------------------------------------------------------ clock tree
# The skew is the specification's limit. The clock pin slew is sign-off's
# limit at the typical corner, held here at the slow one. Clock wires are
# estimated on M5, where the trees are routed.
set ame(clock_skew)        80
set ame(clock_slew)        60
set ame(clock_wire_layer)  M5
set ame(macro_clock_pin)   clk
set ame(cts_hold_margin)   5
# The tree's buffers are LVT: on the tree's nets they take 12 to 15% less
# internal power than SLVT ones (the typical Liberty of BUFx6f), and they
# count outside the SLVT share.
set ame(clock_buffers)     {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
                            BUFx12f_ASAP7_75t_L}
set ame(clock_root_buffer) BUFx12f_ASAP7_75t_L

# ------------------------------------------------------------------ routing
# Signals keep to M2 to M7 and leave M8 and M9 to the grid; M1 carries only
# the cells' own pins. The global router holds back a share of each layer's
# tracks for the detailed router, except on M6, the only horizontal layer
# over the macros, where the lane tiles' crossings need all of it.
set ame(layer_adjustment)  {M2-M5 0.15 M6 0.0 M7 0.15}
set ame(route_hold_margin) 5

# ------------------------------------------------------------------ fill
# Gaps in the rows take decap cells, the widest first, and plain fillers
# the last sites; fillers alone would add half a million instances. Every
# threshold flavour is named, since a gap takes the implant of its cells.
set ame(filler_masters)    {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                            DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set ame(rc_rules)          rcx_patterns.rules

# ------------------------------------------------------------------ ECO
# The last round mends setup below the setup margin and hold below this
# one, on the routed extraction.
set ame(eco_hold_margin)   5

# ------------------------------------------------------------------ hand-off
# Timing views and parasitics are written for each corner, one a session.
# The parasitics come from the open extractor with the platform's via
# resistances, whose figures equal sign-off's, as for the 1.25 GHz grade
# of release 1.3; router names the router's own extractor.
set ame(handoff_corners)   {slow SS typical TT fast FF}
set ame(handoff_extractor) open

# ------------------------------------------------------------------ level
# A level other than the part, such as the two-lane derivative, sets its
# own values over these from flow/levels/LEVEL.tcl, which the Makefile
# names in AME_LEVEL_SETTINGS; the part has none.
if {[info exists ::env(AME_LEVEL_SETTINGS)] && $::env(AME_LEVEL_SETTINGS) ne ""} {
    source $::env(AME_LEVEL_SETTINGS)
}
