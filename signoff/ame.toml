# ============================================================================
# ame.toml : sign-off configuration of the ame block
# ============================================================================

include = ["signoff/ame.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 3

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
# Power
# ----------------------------------------------------------------------------

# The workload is the bench's own run of that name. The feed points are
# bumps on the M9 mesh, written from the routed layout by
# scripts/power_sources.tcl (make power-sources).
[power]
workload = "test=workload,seed=12"
