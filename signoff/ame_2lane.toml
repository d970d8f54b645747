# ============================================================================
# ame_2lane.toml : sign-off configuration of the two-lane derivative
# ============================================================================

include = ["signoff/ame_2lane.limits.toml", "build/derivative/signoff/power_sources_2lane.toml"]
design  = "build/ame_2lane/signoff_design.json"
patience = 3

# The derivative is the part's RTL with two lanes, laid out from its own
# synthesis in an outline of its own. It is built in a checkout of release
# 1.5, and its RTL, constraints, models, gating bench and planted faults
# are taken from there, while the limits and the bench of this tree judge
# it. make LEVEL=ame_2lane signoff-design writes the design file and links
# build/ame_2lane to the checkout's build, so that the report names the
# layout as the checkout's own checks do.
[files]
synth = "build/ame_2lane/synth.v"
def   = "build/ame_2lane/final.def"
gds   = "build/ame_2lane/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/derivative/constraints/ame_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/derivative/constraints/ame_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["build/derivative/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/derivative/models/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Gating bench
# ----------------------------------------------------------------------------

# Checks every clock gate against the gating rule of the specification,
# section 5, and holds the stall to the one-job rule; it reaches into the
# design, so it is not the design's own bench
[[extra_bench]]
top      = "ame_gating_tb"
files    = ["build/derivative/tests/gating/ame_gating_rules.sv", "build/derivative/tests/gating/ame_gating_tb.sv"]
plusargs = ["+test=stalls +seed=1", "+test=resets +seed=2"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload is the bench's own run of that name. The feed points are
# bumps on the M9 mesh, written from the routed layout by
# scripts/power_sources.tcl (make power-sources).
[power]
workload = "test=workload,seed=12"

# ----------------------------------------------------------------------------
# Pins of release 1.5
# ----------------------------------------------------------------------------

# The derivative keeps release 1.5's outline and every signal pin's place,
# layer and shape, built again from its commit by make release-1.5.
[frozen]
start  = "build/release-1.5/build/ame_2lane/final.def"
keep   = ["ports", "pins", "outline"]
reason = "the crossing repair of the register block is laid out again in release 1.5's outline, with its pins copied from release 1.5's abstract, so the block's edge is unchanged for the core"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.stage1"]
reason = "the compute reset pin, asynchronous, into its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_hrst_sync.stage1", "u_fabric_rst_sync.stage1"]
reason = "the fabric reset pin, asynchronous, into its own synchronizer and into the compute-side one that clears the event flags"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.req_q", "u_regs.ack_q", "u_rst_sync.stage2"]
reason = "request and acknowledge of the four-phase handshake, and the compute domain's reset state for STATUS.CLK_RESET"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ctrl_hold_q", "u_regs.snap_hold_q"]
reason = "holding registers without reset that load only when a new handshake begins; the synchronized request and acknowledge take them"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
    "htrans[0]",
    "hwdata[1]",
    "hwdata[2]",
    "hwdata[3]",
    "hwdata[4]",
    "hwdata[5]",
    "hwdata[6]",
    "hwdata[10]",
    "hwdata[11]",
    "hwdata[12]",
    "hwdata[13]",
    "hwdata[14]",
    "hwdata[15]",
    "hwdata[16]",
    "hwdata[17]",
    "hwdata[18]",
    "hwdata[19]",
    "hwdata[20]",
    "hwdata[21]",
    "hwdata[22]",
    "hwdata[23]",
    "hwdata[24]",
    "hwdata[25]",
    "hwdata[26]",
    "hwdata[27]",
    "hwdata[28]",
    "hwdata[29]",
    "hwdata[30]",
    "hwdata[31]",
]
reason = "write data bits of reserved register fields and the low bit of htrans, which only tells SEQ from NONSEQ"

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------

# Each own check that make signoff runs is shown to stop on a planted bad
# input. The checks read the routed layout, which the faults copy; -o
# keeps make from rebuilding it from the changed sources. Each fault is
# planted in the checkout, and its command's paths count from there.

[[fault]]
name    = "floorplan_signal_layers"
build   = "sed -i 's/^set ame(signal_layers) .*/set ame(signal_layers)     M2-M8/' build/derivative/flow/settings.tcl"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane -o build/ame_2lane/final.def -o build/ame_2lane/floorplan_sizes.tcl check-floorplan CHECK_DEF=build/ame_2lane/final.def CHECK_SIZES=build/ame_2lane/floorplan_sizes.tcl"
says    = "FAIL  setting signal layers"
needs   = ["build/derivative/build/ame_2lane/final.def", "build/derivative/build/ame_2lane/floorplan_sizes.tcl"]

# Lane 1's A macro turned to face east, and its B macro turned to face
# west, so that the reference pins on the notch's west edge face its back;
# the placement density below the lanes' cell density
[[fault]]
name    = "floorplan_lane_orientation"
build   = "sed -i 's/^\\(    - g_lane.\\[1.\\]\\.u_lane\\.u_read\\.u_ram_a\\.u_macro fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\\) N ;/\\1 FN ;/' build/derivative/build/ame_2lane/final.def"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane -o build/ame_2lane/final.def check-floorplan CHECK_DEF=build/ame_2lane/final.def"
says    = "FAIL  lane macro orientation"
needs   = ["build/derivative/build/ame_2lane/final.def", "build/derivative/build/ame_2lane/floorplan_sizes.tcl"]

[[fault]]
name    = "floorplan_pin_back"
build   = "sed -i 's/^\\(    - g_lane.\\[1.\\]\\.u_lane\\.u_read\\.u_ram_b\\.u_macro fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\\) FN ;/\\1 N ;/' build/derivative/build/ame_2lane/final.def"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane -o build/ame_2lane/final.def check-floorplan CHECK_DEF=build/ame_2lane/final.def"
says    = "FAIL  edge pins face macro pins"
needs   = ["build/derivative/build/ame_2lane/final.def", "build/derivative/build/ame_2lane/floorplan_sizes.tcl"]

[[fault]]
name    = "floorplan_lane_budget"
build   = "sed -i 's/^set ame(place_density) .*/set ame(place_density)     0.40/' build/derivative/flow/settings.tcl"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane -o build/ame_2lane/final.def check-floorplan CHECK_DEF=build/ame_2lane/final.def"
says    = "FAIL  lane 0 budget density"
needs   = ["build/derivative/build/ame_2lane/final.def", "build/derivative/build/ame_2lane/floorplan_sizes.tcl"]

[[fault]]
name    = "slvt_share"
build   = "sed -i 's/_ASAP7_75t_L /_ASAP7_75t_SL /' build/derivative/build/ame_2lane/final.def"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane -o build/ame_2lane/final.def check-slvt CHECK_DEF=build/ame_2lane/final.def"
says    = "FAIL  SLVT share"
needs   = ["build/derivative/build/ame_2lane/final.def"]

[[fault]]
name    = "xcheck_unknown_count"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/xcheck_unknown_count.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane xcheck-rtl"
says    = "res_valid is x"

[[fault]]
name    = "loop_late_decision"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/loop_late_decision.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane loop-check"
says    = "longest 11 cycles (limit 10)"

[[fault]]
name    = "scan_chain_length"
build   = "awk 'NR == 2 { $3 = $3 + 1 } { print }' build/derivative/build/ame_2lane/scan_chains.txt > scan_chains.txt && mv scan_chains.txt build/derivative/build/ame_2lane/scan_chains.txt"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane -o build/ame_2lane/final.def -o build/ame_2lane/scan_chains.txt scan-sim CHECK_DEF=build/ame_2lane/final.def SCAN_CHAINS=build/ame_2lane/scan_chains.txt"
says    = "SCAN FAIL: 1 of 16 chains"
needs   = ["build/derivative/build/ame_2lane/final.def", "build/derivative/build/ame_2lane/scan_chains.txt"]

[[fault]]
name    = "gate_rate_open"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/gate_rate_open.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane gating-check"
says    = "u_rate.u_gate_rate (rate pipeline) opened with no job in the block"

[[fault]]
name    = "start_ignores_full"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/start_ignores_full.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane gating-check"
says    = "GATING stall while the control hub holds job data"

[[fault]]
name    = "lane_stall_on_level"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/lane_stall_on_level.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane gating-check"
says    = "GATING stall while a lane holds job data"

[[fault]]
name    = "source_open_early"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/source_open_early.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane gating-check"
says    = "GATING source word taken while the source store reads"

[[fault]]
name    = "walk_row_end_early"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/walk_row_end_early.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane gating-check"
says    = "GATING walk reached a row end at its first subblock"

[[fault]]
name    = "gate_clock_inverted"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/gate_clock_inverted.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane gating-check"
says    = "u_gate_hold pulsed while its clk was low"

[[fault]]
name    = "walk_width_late"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/walk_width_late.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane gating-check"
says    = "GATING walk started a subblock with a stale width code"

[[fault]]
name    = "reset_hold_stuck"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/reset_hold_stuck.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane gating-check"
says    = "GATING transfer taken in the fabric reset still held after hresetn rose"

[[fault]]
name    = "macro_enable_stuck"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/macro_enable_stuck.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane gating-check"
says    = "GATING window macro B of lane 1 enabled with no read or write"

[[fault]]
name    = "read_valid_reset_high"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/read_valid_reset_high.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane gating-check"
says    = "GATING window macro A of lane 1 enabled with no read or write in the compute reset"

[[fault]]
name    = "macro_b_in_stall"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/macro_b_in_stall.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane gating-check"
says    = "GATING window macro B of lane 0 enabled in a stall"

[[fault]]
name    = "read_hold_bit_stuck"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/read_hold_bit_stuck.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane gating-check"
says    = "GATING read data of window macro B of lane 1 changed over a stall"

[[fault]]
name    = "source_enable_stuck"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/source_enable_stuck.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane gating-check"
says    = "GATING source macro enabled with no write or read"

[[fault]]
name    = "pipe_run_held"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/pipe_run_held.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane gating-check"
says    = "u_lane.u_address.u_gate_address (macro addresses) opened with no job in the block"

[[fault]]
name    = "slot_enable_open"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/slot_enable_open.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane gating-check"
says    = "u_gate_slot (column store slot, columns 0 and 1) opened while its group was idle"

[[fault]]
name    = "pulse_shift_idle"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/pulse_shift_idle.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane gating-check"
says    = "u_lane.u_gate_pulse (subblock pulses) opened with no job in the block"

[[fault]]
name    = "rate_window_stuck"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/rate_window_stuck.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane gating-check"
says    = "GATING rate pipeline ran more than 32 cycles after a step start"

# Release 1.4's mutant survivors of draw 56 and draw 51's survivor 110,
# each stopped by a rule of the gating bench
[[fault]]
name    = "steps_count_bit_stuck"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/steps_count_bit_stuck.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane gating-check"
says    = "STEPS reads 0x00000000, expected 0x40000000"

[[fault]]
name    = "source_enable_in_reset"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/source_enable_in_reset.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane gating-check"
says    = "GATING source macro enabled with no write or read"

[[fault]]
name    = "read_hold_bit_48"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/read_hold_bit_48.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane gating-check"
says    = "GATING read data of window macro B of lane 1 changed over a stall, first at bit 48"

[[fault]]
name    = "source_issue_idle"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/source_issue_idle.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane gating-check"
says    = "u_src_store.u_gate_data (source read data) opened with no job in the block"

[[fault]]
name    = "source_stall_flag_stuck"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/source_stall_flag_stuck.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane gating-check"
says    = "u_src_store.u_gate_prev (source stall flag) did not open in exactly the stall and the cycle after"

[[fault]]
name    = "rate_load_inverted"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/rate_load_inverted.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane gating-check"
says    = "GATING scaled rate of candidate 2 not settled"

[[fault]]
name    = "source_end_column"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/source_end_column.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane gating-check"
says    = "GATING source read position moved after the last read of a step"

[[fault]]
name    = "queue_pop_at_push"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/queue_pop_at_push.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane bench-check BENCH_RUNS=illegal,10"
says    = "illegal take at the push: newer result lost"

[[fault]]
name    = "lane_clamp_last_skipped"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/lane_clamp_last_skipped.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane bench-check BENCH_RUNS=smoke,1"
says    = "(-256,-256) (0,0)): field clamp got 0 expected 1"

[[fault]]
name    = "fabric_reset_late"
build   = "patch -s -p1 -d build/derivative < build/derivative/tests/faults/fabric_reset_late.patch"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane bench-check BENCH_RUNS=rst_fabric,8"
says    = "AHB write 0x004: 2 wait states, expected 1"

[[fault]]
name    = "spare_reach"
build   = "sed -i 's/^set spare(reach) .*/set spare(reach)           10.0/' build/derivative/flow/spare_settings.tcl"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane -o build/ame_2lane/final.def check-spares CHECK_DEF=build/ame_2lane/final.def"
says    = "FAIL  spare reach"
needs   = ["build/derivative/build/ame_2lane/final.def"]

# The planted clock pin has no extracted parasitics, so the skew check runs
# with placement estimates of the wires here
[[fault]]
name    = "clock_skew_port_register"
build   = "make --no-print-directory -C build/derivative LEVEL=ame_2lane skew-plant SKEW_PLANT_OUT=build/ame_2lane/final.odb"
command = "make --no-print-directory -C build/derivative LEVEL=ame_2lane clock-skew CLOCK_DB=build/ame_2lane/final.odb CLOCK_SDC=build/ame_2lane/synth.sdc"
says    = "FAIL  clk skew"
needs   = ["build/derivative/build/ame_2lane/final.odb", "build/derivative/build/ame_2lane/synth.sdc"]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views that the level above reads without the flow, committed by
# make views, against the ones that make handoff has just written
[[rebuilt]]
committed = "views/2lane/ame.lef"
built     = "build/ame_2lane/handoff/ame.lef"

[[rebuilt]]
committed = "views/2lane/ame_*.lib"
built     = "build/ame_2lane/handoff/ame_*.lib"

[[rebuilt]]
committed = "views/2lane/ame_func.sdc"
built     = "build/ame_2lane/handoff/ame_func.sdc"

[[rebuilt]]
committed = "views/2lane/ame_shift.sdc"
built     = "build/ame_2lane/handoff/ame_shift.sdc"

[[rebuilt]]
committed = "views/2lane/ame_scan_chains.txt"
built     = "build/ame_2lane/handoff/ame_scan_chains.txt"

[[rebuilt]]
committed = "views/2lane/ame_spares.txt"
built     = "build/ame_2lane/handoff/ame_spares.txt"
