# ============================================================================
# ame_1250.toml : sign-off configuration of the 1.25 GHz grade
# ============================================================================

include = ["signoff/ame_1250.limits.toml", "signoff/power_sources.toml"]
design  = "design_1250.json"
patience = 3

# The grade is laid out from its own synthesis of the release 1.2 RTL
[files]
synth = "build/ame_1250/synth.v"
def   = "build/ame_1250/final.def"
gds   = "build/ame_1250/final.gds"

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

# The grade takes the slot of the 1.188 GHz part: its outline, pins and pin
# order are those of the release 1.2 layout (make layout builds it); cells,
# wires and the clock tree are its own.
[frozen]
start  = "build/eco/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.25 GHz grade is a new layout of the release 1.2 RTL for the same slot in the encoder core"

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

# The own checks that read the grade's layout are shown to stop on a planted
# bad input here, with GRADE=1250 on make's command line. The checks of the
# RTL alone (gating, reset, loop and bench faults) see the same RTL in both
# parts and are planted in the 1.188 GHz part's configuration.
[[fault]]
name    = "floorplan_signal_layers"
build   = "sed -i 's/^set ame(signal_layers) .*/set ame(signal_layers)     M2-M8/' flow/settings.tcl"
command = "make --no-print-directory GRADE=1250 -o build/ame_1250/final.def -o build/ame_1250/floorplan_sizes.tcl check-floorplan CHECK_DEF=build/ame_1250/final.def CHECK_SIZES=build/ame_1250/floorplan_sizes.tcl"
says    = "FAIL  setting signal layers"
needs   = ["build/ame_1250/final.def", "build/ame_1250/floorplan_sizes.tcl"]

[[fault]]
name    = "slvt_share"
build   = "sed -i 's/_ASAP7_75t_L /_ASAP7_75t_SL /' build/ame_1250/final.def"
command = "make --no-print-directory GRADE=1250 -o build/ame_1250/final.def check-slvt CHECK_DEF=build/ame_1250/final.def"
says    = "FAIL  SLVT share"
needs   = ["build/ame_1250/final.def"]

[[fault]]
name    = "scan_chain_length"
build   = "awk 'NR == 2 { $3 = $3 + 1 } { print }' build/ame_1250/scan_chains.txt > scan_chains.txt && mv scan_chains.txt build/ame_1250/scan_chains.txt"
command = "make --no-print-directory GRADE=1250 -o build/ame_1250/final.def -o build/ame_1250/scan_chains.txt scan-sim CHECK_DEF=build/ame_1250/final.def SCAN_CHAINS=build/ame_1250/scan_chains.txt"
says    = "SCAN FAIL: 1 of 16 chains"
needs   = ["build/ame_1250/final.def", "build/ame_1250/scan_chains.txt"]

[[fault]]
name    = "spare_reach"
build   = "sed -i 's/^set spare(reach) .*/set spare(reach)           10.0/' flow/spare_settings.tcl"
command = "make --no-print-directory GRADE=1250 -o build/ame_1250/final.def check-spares CHECK_DEF=build/ame_1250/final.def"
says    = "FAIL  spare reach"
needs   = ["build/ame_1250/final.def"]

# The planted clock pin has no extracted parasitics, so the skew check runs
# with placement estimates of the wires here
[[fault]]
name    = "clock_skew_port_register"
build   = "make --no-print-directory GRADE=1250 skew-plant SKEW_PLANT_OUT=build/ame_1250/final.odb"
command = "make --no-print-directory GRADE=1250 -o build/ame_1250/final.odb clock-skew CLOCK_DB=build/ame_1250/final.odb CLOCK_SDC=build/ame_1250/synth.sdc"
says    = "FAIL  clk skew"
needs   = ["build/ame_1250/final.odb", "build/ame_1250/synth.sdc"]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views that the level above reads without the flow, committed by
# make views, against the ones that make handoff has just written
[[rebuilt]]
committed = "views/1250/ame.lef"
built     = "build/ame_1250/handoff/ame.lef"

[[rebuilt]]
committed = "views/1250/ame_*.lib"
built     = "build/ame_1250/handoff/ame_*.lib"

[[rebuilt]]
committed = "views/1250/ame_func.sdc"
built     = "build/ame_1250/handoff/ame_func.sdc"

[[rebuilt]]
committed = "views/1250/ame_shift.sdc"
built     = "build/ame_1250/handoff/ame_shift.sdc"

[[rebuilt]]
committed = "views/1250/ame_scan_chains.txt"
built     = "build/ame_1250/handoff/ame_scan_chains.txt"

[[rebuilt]]
committed = "views/1250/ame_spares.txt"
built     = "build/ame_1250/handoff/ame_spares.txt"
