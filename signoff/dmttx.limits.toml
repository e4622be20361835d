# ------------------------------------------------------------------------------
# dmttx.limits.toml    specification limits of the dmttx block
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

# The block is built at two complex points a cycle, the size nearest the
# planned 50,000 cells in the trial synthesis, so the DAC port carries four
# samples a cycle.

# Sustained cycles for each 272-sample symbol: 272 / (2 x 2).
[[goal]]
figure = "bench_symbol_cycles"
max    = 68

# Last input bit of a pair to its first cyclic-prefix sample: 56 + 512 / 2.
[[goal]]
figure = "bench_latency_cycles"
max    = 312

# Outline fixed at RTL freeze: 193.968 x 121.230 um, a 1.6:1 rectangle at 53%
# starting utilization of the core left after the macros and their keep-outs.
[[goal]]
figure = "die_area_um2"
min    = 23514.0
max    = 23516.0
