# ------------------------------------------------------------------------------
# dmttx4_c.limits.toml    specification limits of the four-point dmttx in
#                         the compact outline on the bump pitch
# ------------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Ceiling at twice the planned 50,000 cells, since synthesis settings alone
# move the count by half.
cells = 100000

# 3% per rail at 1.25 times the workload's power. Static drop is linear in
# current, so that is 2.4% at the power itself.
[limits]
ir_drop_pct = 2.4

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 1.2, fakeregfile_128x64 = 1.5 }

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func", "shift", "capture"]
period_ns      = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func", "shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "scan_clk"
modes          = ["func", "shift", "capture"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "dac_*"
modes     = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# The compact build is the four-point derivative, eight samples a cycle
# (9 GS/s), at the specification's core clock.

# Sustained cycles for each 272-sample symbol: 272 / (2 x 4).
[[goal]]
figure = "bench_symbol_cycles"
max    = 34

# Last input bit of a pair to its first cyclic-prefix sample, at four points.
[[goal]]
figure = "bench_latency_cycles"
max    = 184

# Compact outline of the four-point build: 200 x 125 um, a 1.6:1 rectangle
# four bump pitches (4 x 50 um) wide, so that every lane of an abutted row
# sees the same bumps, and 11% smaller than the 212.112 x 132.570 um outline.
[[goal]]
figure = "die_area_um2"
min    = 24999.0
max    = 25001.0
