# ============================================================================
# ame.toml : sign-off configuration of the ame block
# ============================================================================

include = ["signoff/ame.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 3

# The layout is release 1.8's, laid out from its own synthesis of the RTL at
# the grade's 800 ps; signoff/ame_1250.toml signs the same layout off as
# the 1.25 GHz grade
[files]
synth = "build/ame/synth.v"
def   = "build/ame/final.def"
gds   = "build/ame/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ame_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ame_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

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
files    = ["tests/gating/ame_gating_rules.sv", "tests/gating/ame_gating_tb.sv"]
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
# Slot of release 1.2
# ----------------------------------------------------------------------------

# Releases 1.4 and 1.6 took the slot of release 1.2 in the encoder core.
# Release 1.7's netlist gives a box 2.96% smaller by the specification's
# rule (section 9), so it takes that outline. The ports and the pins'
# edges and order stay those of the release 1.2 layout, built again from
# its commit by make release-1.2; pin places, cells, wires and the clock
# tree are its own, and the locked outline goal still bounds the box.
[frozen]
start  = "build/release-1.2/build/eco/final.def"
keep   = ["ports", "pin_order"]
reason = "releases 1.4, 1.6 and 1.7 are new layouts of the 1.188 GHz part, for lower power and then less area; release 1.7 takes the smaller outline that the floorplan rule gives its netlist, and its pins keep release 1.2's edges and order"

# ----------------------------------------------------------------------------
# Logic power
# ----------------------------------------------------------------------------

# The logic power on the workload stays at most release 1.4's target,
# 10% under release 1.2's 29.78 mW: power_mw less macro_power_mw, at most
# 26.80 mW (specification, section 12).
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 26.80

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

# Routed standard-cell area at most 10,470 um2, 10% under release 1.4's
# 11,634.7 um2 (specification, section 14)
[[goal]]
figure = "cell_area_um2"
max    = 10470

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
# keeps make from rebuilding it from the changed sources.

[[fault]]
name    = "floorplan_signal_layers"
build   = "sed -i 's/^set ame(signal_layers) .*/set ame(signal_layers)     M2-M8/' flow/settings.tcl"
command = "make --no-print-directory -o build/ame/final.def -o build/ame/floorplan_sizes.tcl check-floorplan CHECK_DEF=build/ame/final.def CHECK_SIZES=build/ame/floorplan_sizes.tcl"
says    = "FAIL  setting signal layers"
needs   = ["build/ame/final.def", "build/ame/floorplan_sizes.tcl"]

[[fault]]
name    = "slvt_share"
build   = "sed -i 's/_ASAP7_75t_L /_ASAP7_75t_SL /' build/ame/final.def"
command = "make --no-print-directory -o build/ame/final.def check-slvt CHECK_DEF=build/ame/final.def"
says    = "FAIL  SLVT share"
needs   = ["build/ame/final.def"]

[[fault]]
name    = "xcheck_unknown_count"
patch   = "tests/faults/xcheck_unknown_count.patch"
command = "make --no-print-directory xcheck-rtl"
says    = "res_valid is x"

[[fault]]
name    = "loop_late_decision"
patch   = "tests/faults/loop_late_decision.patch"
command = "make --no-print-directory loop-check"
says    = "longest 11 cycles (limit 10)"

[[fault]]
name    = "scan_chain_length"
build   = "awk 'NR == 2 { $3 = $3 + 1 } { print }' build/ame/scan_chains.txt > scan_chains.txt && mv scan_chains.txt build/ame/scan_chains.txt"
command = "make --no-print-directory -o build/ame/final.def -o build/ame/scan_chains.txt scan-sim CHECK_DEF=build/ame/final.def SCAN_CHAINS=build/ame/scan_chains.txt"
says    = "SCAN FAIL: 1 of 16 chains"
needs   = ["build/ame/final.def", "build/ame/scan_chains.txt"]

[[fault]]
name    = "gate_rate_open"
patch   = "tests/faults/gate_rate_open.patch"
command = "make --no-print-directory gating-check"
says    = "u_rate.u_gate_rate (rate schedule) opened with no job in the block"

[[fault]]
name    = "start_ignores_full"
patch   = "tests/faults/start_ignores_full.patch"
command = "make --no-print-directory gating-check"
says    = "GATING stall while the control hub holds job data"

[[fault]]
name    = "lane_stall_on_level"
patch   = "tests/faults/lane_stall_on_level.patch"
command = "make --no-print-directory gating-check"
says    = "GATING stall while a lane holds job data"

[[fault]]
name    = "source_open_early"
patch   = "tests/faults/source_open_early.patch"
command = "make --no-print-directory gating-check"
says    = "GATING source word taken while the source store reads"

[[fault]]
name    = "walk_row_end_early"
patch   = "tests/faults/walk_row_end_early.patch"
command = "make --no-print-directory gating-check"
says    = "GATING walk reached a row end at its first subblock"

# Re-made on the read data register's gate in release 1.7, since the read
# data hold gate that it inverted was removed with the hold
[[fault]]
name    = "gate_clock_inverted"
patch   = "tests/faults/gate_clock_inverted.patch"
command = "make --no-print-directory gating-check"
says    = "u_gate_word pulsed while its clk was low"

[[fault]]
name    = "walk_width_late"
patch   = "tests/faults/walk_width_late.patch"
command = "make --no-print-directory gating-check"
says    = "GATING walk started a subblock with a stale width code"

[[fault]]
name    = "reset_hold_stuck"
patch   = "tests/faults/reset_hold_stuck.patch"
command = "make --no-print-directory gating-check"
says    = "GATING transfer taken in the fabric reset still held after hresetn rose"

[[fault]]
name    = "macro_enable_stuck"
patch   = "tests/faults/macro_enable_stuck.patch"
command = "make --no-print-directory gating-check"
says    = "GATING window macro B of lane 1 enabled with no read or write"

[[fault]]
name    = "read_valid_reset_high"
patch   = "tests/faults/read_valid_reset_high.patch"
command = "make --no-print-directory gating-check"
says    = "GATING window macro A of lane 1 enabled with no read or write in the compute reset"

# Re-made in release 1.7: a macro may now be enabled in a stall to read
# again, so the fault leaves the stall out of all three pins and the rule
# stops it on the write
[[fault]]
name    = "macro_b_in_stall"
patch   = "tests/faults/macro_b_in_stall.patch"
command = "make --no-print-directory gating-check"
says    = "GATING window macro B of lane 0 written in a stall"

# Re-made in release 1.7, which removed the hold registers: macro B of
# lane 1 is left disabled in a stall, the hazard that the hold once met,
# and the same rule on read data over a stall must stop it
[[fault]]
name    = "read_hold_bit_stuck"
patch   = "tests/faults/read_hold_bit_stuck.patch"
command = "make --no-print-directory gating-check"
says    = "GATING read data of window macro B of lane 1 changed over a stall"

[[fault]]
name    = "source_enable_stuck"
patch   = "tests/faults/source_enable_stuck.patch"
command = "make --no-print-directory gating-check"
says    = "GATING source macro enabled with no write or read"

[[fault]]
name    = "pipe_run_held"
patch   = "tests/faults/pipe_run_held.patch"
command = "make --no-print-directory gating-check"
says    = "u_lane.u_address.u_gate_address (macro addresses) opened with no job in the block"

# Made again on release 1.7's column store, whose slots load at their
# rows' pulses: the write pointer that the earlier patch left out of the
# gate enable is gone, so the slots of columns 0 and 1 now open on every
# pipeline cycle instead, against the same group rule
[[fault]]
name    = "slot_enable_open"
patch   = "tests/faults/slot_enable_open.patch"
command = "make --no-print-directory gating-check"
says    = "u_gate_slot (column store slot, columns 0 and 1) opened while its group was idle"

[[fault]]
name    = "slot_high_open"
patch   = "tests/faults/slot_high_open.patch"
command = "make --no-print-directory gating-check"
says    = "u_gate_slot (column store slot, columns 2 and 3) opened while its group was idle"

# Release 1.7's output row indices and half flag of the vertical filter,
# each registered a cycle late
[[fault]]
name    = "lower_row_late"
patch   = "tests/faults/lower_row_late.patch"
command = "make --no-print-directory gating-check"
says    = "GATING column store read for two output rows in one cycle"

[[fault]]
name    = "upper_half_late"
patch   = "tests/faults/upper_half_late.patch"
command = "make --no-print-directory gating-check"
says    = "GATING column store half flag disagrees with its upper row index"

[[fault]]
name    = "upper_row_late"
patch   = "tests/faults/upper_row_late.patch"
command = "make --no-print-directory bench-check BENCH_RUNS=smoke,1"
says    = "field cost got 16294 expected 102"

[[fault]]
name    = "pulse_shift_idle"
patch   = "tests/faults/pulse_shift_idle.patch"
command = "make --no-print-directory gating-check"
says    = "u_lane.u_gate_pulse (subblock pulses) opened with no job in the block"

[[fault]]
name    = "rate_window_stuck"
patch   = "tests/faults/rate_window_stuck.patch"
command = "make --no-print-directory gating-check"
says    = "GATING rate schedule ran more than 24 cycles after a step start"

# Release 1.4's mutant survivors of draw 56 and draw 51's survivor 110,
# each stopped by a rule of the gating bench
# The stalls run counts two more steps since release 1.7's forced stalls
[[fault]]
name    = "steps_count_bit_stuck"
patch   = "tests/faults/steps_count_bit_stuck.patch"
command = "make --no-print-directory gating-check"
says    = "STEPS reads 0x00000002, expected 0x40000002"

[[fault]]
name    = "source_enable_in_reset"
patch   = "tests/faults/source_enable_in_reset.patch"
command = "make --no-print-directory gating-check"
says    = "GATING source macro enabled with no write or read"

# Re-made in release 1.7 on the word that the read data register takes at
# the first edge after a stall, since the hold register is gone; it still
# needs every bit judged at both values
[[fault]]
name    = "read_hold_bit_48"
patch   = "tests/faults/read_hold_bit_48.patch"
command = "make --no-print-directory gating-check"
says    = "GATING read data of window macro B of lane 1 changed over a stall, first at bit 48"

[[fault]]
name    = "source_issue_idle"
patch   = "tests/faults/source_issue_idle.patch"
command = "make --no-print-directory gating-check"
says    = "u_src_store.u_gate_data (source read data) opened with no job in the block"

[[fault]]
name    = "source_stall_flag_stuck"
patch   = "tests/faults/source_stall_flag_stuck.patch"
command = "make --no-print-directory gating-check"
says    = "u_src_store.u_gate_prev (source stall flag) did not open in exactly the stall and the cycle after"

[[fault]]
name    = "rate_load_inverted"
patch   = "tests/faults/rate_load_inverted.patch"
command = "make --no-print-directory gating-check"
says    = "GATING scaled rate of candidate 2 not settled"

[[fault]]
name    = "source_end_column"
patch   = "tests/faults/source_end_column.patch"
command = "make --no-print-directory gating-check"
says    = "GATING source read position moved after the last read of a step"

# Release 1.5's mutant survivors of draws 115 and 71 and of the release
# draws, each stopped by a rule of the gating bench
[[fault]]
name    = "read_valid_stuck"
patch   = "tests/faults/read_valid_stuck.patch"
command = "make --no-print-directory gating-check"
says    = "GATING window macro A of lane 0 enabled with no read or write"

[[fault]]
name    = "macro_reread_current"
patch   = "tests/faults/macro_reread_current.patch"
command = "make --no-print-directory gating-check"
says    = "GATING window macro A of lane 1 read 0x4c in a stall, not 0x49 of its last read"

[[fault]]
name    = "last_read_reset_kept"
patch   = "tests/faults/last_read_reset_kept.patch"
command = "make --no-print-directory gating-check"
says    = "GATING window macro A of lane 1 enabled in a stall after a cycle with no read"

[[fault]]
name    = "stall_read_in_reset"
patch   = "tests/faults/stall_read_in_reset.patch"
command = "make --no-print-directory gating-check"
says    = "GATING window macro A of lane 1 enabled in a stall in the compute reset"

[[fault]]
name    = "word_gate_free"
patch   = "tests/faults/word_gate_free.patch"
command = "make --no-print-directory gating-check"
says    = "u_lane.u_read.u_gate_word (read data) opened while its group was idle"

[[fault]]
name    = "request_sync_unreset"
patch   = "tests/faults/request_sync_unreset.patch"
command = "make --no-print-directory gating-check"
says    = "u_regs.u_gate_ack (acknowledge) opened within two edges of the compute reset's end"

[[fault]]
name    = "source_end_phase"
patch   = "tests/faults/source_end_phase.patch"
command = "make --no-print-directory gating-check"
says    = "source macro address moved from 0x0f to 0x09 after the last read of a step"

# Replaces rate_every_digit, which wrote every partial product into the
# scaled rate. The serial rate unit forms each candidate's product once a
# step and writes only that candidate's rate during it, so partial values
# stand there only before the rate is due, and no rule or port can see
# them. This fault loads one rate a cycle early, which the settled rate
# rule stops where that rate is due.
[[fault]]
name    = "rate_digit_early"
patch   = "tests/faults/rate_digit_early.patch"
command = "make --no-print-directory gating-check"
says    = "GATING scaled rate of candidate 2 not settled 19 cycles after its step start"

# Release 1.6's survivor of draw 120, stopped by the result rule of the
# gating bench on its rate ladder
[[fault]]
name    = "rate_length_bit_11"
patch   = "tests/faults/rate_length_bit_11.patch"
command = "make --no-print-directory gating-check"
says    = "result 0x20 has cost 1247, the model gives 1248"

# Release 1.7's survivors of draw 171, stopped by the result rule of the
# gating bench on its window edge jobs
[[fault]]
name    = "lane_clamp_early_lost"
patch   = "tests/faults/lane_clamp_early_lost.patch"
command = "make --no-print-directory gating-check"
says    = "result 0x40 has clamp flag 0, the model gives 1"

[[fault]]
name    = "vector_clip_bit_8"
patch   = "tests/faults/vector_clip_bit_8.patch"
command = "make --no-print-directory gating-check"
says    = "result 0x41 has cost 419827, the model gives 419862"

# Release 1.7 shares the reference load's write register set among the
# lanes. Its gate takes the hub's stall copy, and each lane's write enable
# gate keeps the lane's own. A fault is planted against the rule of each.
[[fault]]
name    = "refload_word_idle"
patch   = "tests/faults/refload_word_idle.patch"
command = "make --no-print-directory gating-check"
says    = "u_ref_load.u_gate_data (shared write word) opened while its group was idle"

[[fault]]
name    = "refload_word_in_stall"
patch   = "tests/faults/refload_word_in_stall.patch"
command = "make --no-print-directory gating-check"
says    = "u_ref_load.u_gate_data (shared write word) opened in a stall"

[[fault]]
name    = "refload_enable_in_stall"
patch   = "tests/faults/refload_enable_in_stall.patch"
command = "make --no-print-directory gating-check"
says    = "u_gate_en (lane write enables) opened in a stall"

# Release 1.8's survivor of draw 180, stopped by the write pin rule of the
# gating bench in the queue stalls of its stalls run
[[fault]]
name    = "macro_a_write_in_stall"
patch   = "tests/faults/macro_a_write_in_stall.patch"
command = "make --no-print-directory gating-check"
says    = "GATING window macro A of lane 0 has its write pin high in a stall"

[[fault]]
name    = "queue_pop_at_push"
patch   = "tests/faults/queue_pop_at_push.patch"
command = "make --no-print-directory bench-check BENCH_RUNS=illegal,10"
says    = "illegal take at the push: newer result lost"

[[fault]]
name    = "lane_clamp_last_skipped"
patch   = "tests/faults/lane_clamp_last_skipped.patch"
command = "make --no-print-directory bench-check BENCH_RUNS=smoke,1"
says    = "(-256,-256) (0,0)): field clamp got 0 expected 1"

[[fault]]
name    = "fabric_reset_late"
patch   = "tests/faults/fabric_reset_late.patch"
command = "make --no-print-directory bench-check BENCH_RUNS=rst_fabric,8"
says    = "AHB write 0x004: 2 wait states, expected 1"

[[fault]]
name    = "spare_reach"
build   = "sed -i 's/^set spare(reach) .*/set spare(reach)           10.0/' flow/spare_settings.tcl"
command = "make --no-print-directory -o build/ame/final.def check-spares CHECK_DEF=build/ame/final.def"
says    = "FAIL  spare reach"
needs   = ["build/ame/final.def"]

# The planted clock pin has no extracted parasitics, so the skew check runs
# with placement estimates of the wires here
[[fault]]
name    = "clock_skew_port_register"
build   = "make --no-print-directory skew-plant SKEW_PLANT_OUT=build/ame/final.odb"
command = "make --no-print-directory clock-skew CLOCK_DB=build/ame/final.odb CLOCK_SDC=build/ame/synth.sdc"
says    = "FAIL  clk skew"
needs   = ["build/ame/final.odb", "build/ame/synth.sdc"]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views that the level above reads without the flow, committed by
# make views, against the ones that make handoff has just written
[[rebuilt]]
committed = "views/ame.lef"
built     = "build/ame/handoff/ame.lef"

[[rebuilt]]
committed = "views/ame_*.lib"
built     = "build/ame/handoff/ame_*.lib"

[[rebuilt]]
committed = "views/ame_func.sdc"
built     = "build/ame/handoff/ame_func.sdc"

[[rebuilt]]
committed = "views/ame_shift.sdc"
built     = "build/ame/handoff/ame_shift.sdc"

[[rebuilt]]
committed = "views/ame_scan_chains.txt"
built     = "build/ame/handoff/ame_scan_chains.txt"

[[rebuilt]]
committed = "views/ame_spares.txt"
built     = "build/ame/handoff/ame_spares.txt"
