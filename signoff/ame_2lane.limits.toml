# ------------------------------------------------------------------
# ame_2lane.limits.toml : Moulins-AME two-lane derivative limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 60000                   # ceiling, twice the two-lane estimate of 30,000

[limits]
ir_drop_pct = 3                 # static drop on each rail

[routing]
top_layer        = "M7"         # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 for the grid

[power]
macro_mw = { fakeram_256x128 = 5.0, fakeram_256x64 = 3.0 }

[timing]
max_delay_ns = 0.842            # bound on crossings and asynchronous inputs

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.842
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

# The derivative has two lanes
[[goal]]
figure = "bench_lanes"
min    = 2
max    = 2

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Bounding box of the L at the starting utilization of 54%,
# 205.74 x 137.16 um = 28,219.3 um2, from the first synthesis
[[goal]]
figure = "die_area_um2"
max    = 28220
