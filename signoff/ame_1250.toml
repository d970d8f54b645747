# ============================================================================
# ame_1250.toml : sign-off configuration of the 1.25 GHz grade
# ============================================================================

include = ["signoff/ame_1250.limits.toml", "signoff/power_sources.toml"]
design  = "design_1250.json"
patience = 3

# The layout is release 1.8's, the same one that signoff/ame.toml signs off
# as the 1.188 GHz part: one synthesis of the RTL and one routed database,
# closed at the grade's 800 ps
[files]
synth = "build/ame/synth.v"
def   = "build/ame/final.def"
gds   = "build/ame/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ame_1250_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ame_1250_shift.sdc"]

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
# Power
# ----------------------------------------------------------------------------

# Power on the workload at 800 ps stays at most release 1.3's grade, 105.8 mW
# (R36, R46)
[[goal]]
figure = "power_mw"
max    = 105.8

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

# The own checks that read the layout are shown to stop on a planted bad
# input in this configuration too, on the same routed database. The checks
# of the RTL alone (gating, reset, loop and bench faults) see the same RTL
# in both configurations and are planted in signoff/ame.toml.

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
name    = "scan_chain_length"
build   = "awk 'NR == 2 { $3 = $3 + 1 } { print }' build/ame/scan_chains.txt > scan_chains.txt && mv scan_chains.txt build/ame/scan_chains.txt"
command = "make --no-print-directory -o build/ame/final.def -o build/ame/scan_chains.txt scan-sim CHECK_DEF=build/ame/final.def SCAN_CHAINS=build/ame/scan_chains.txt"
says    = "SCAN FAIL: 1 of 16 chains"
needs   = ["build/ame/final.def", "build/ame/scan_chains.txt"]

# needs every bit judged at both values

[[fault]]
name    = "spare_reach"
build   = "sed -i 's/^set spare(reach) .*/set spare(reach)           10.0/' flow/spare_settings.tcl"
command = "make --no-print-directory -o build/ame/final.def check-spares CHECK_DEF=build/ame/final.def"
says    = "FAIL  spare reach"
needs   = ["build/ame/final.def"]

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
committed = "views/ame_1250_func.sdc"
built     = "build/ame/handoff/ame_1250_func.sdc"

[[rebuilt]]
committed = "views/ame_1250_shift.sdc"
built     = "build/ame/handoff/ame_1250_shift.sdc"

[[rebuilt]]
committed = "views/ame_scan_chains.txt"
built     = "build/ame/handoff/ame_scan_chains.txt"

[[rebuilt]]
committed = "views/ame_spares.txt"
built     = "build/ame/handoff/ame_spares.txt"
