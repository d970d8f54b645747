# ------------------------------------------------------------------
# ame_1250.limits.toml : Moulins-AME 1.25 GHz speed grade limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                  # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 3                 # static drop on each rail

[routing]
top_layer        = "M7"         # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 for the grid

[power]
macro_mw = { fakeram_256x128 = 5.0, fakeram_256x64 = 3.0 }

[timing]
max_delay_ns = 0.800            # bound on crossings and asynchronous inputs

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.800
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ------------------------------------------------------------------
# Ports in functional mode
# ------------------------------------------------------------------

# The neighbours' delays stay in ps as for the 1.188 GHz part, so the
# block's own share of each port path shrinks with the period

[[timing.port]]
name      = ["ref_*"]
modes     = ["func"]
input_ns  = [0.0, 0.295]
output_ns = [0.0, 0.295]

[[timing.port]]
name      = ["job_*", "src_*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = ["h*"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name    = ["*"]
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# ------------------------------------------------------------------
# Ports in scan shift
# ------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

# Longest 16x16 step in the workload, scaled to four lanes
[[goal]]
figure = "step_cycles_at_four_lanes"
value  = "bench_step_cycles * bench_lanes / 4"
max    = 176

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Same slot in the core as the 1.188 GHz part: the L of
# 271.35 x 180.90 um = 49,087.2 um2
[[goal]]
figure = "die_area_um2"
max    = 49100
