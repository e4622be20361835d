# ------------------------------------------------------------------------------
# dmttx4_1250.toml    sign-off configuration of the 1.25 GHz grade dmttx4_1250
# ------------------------------------------------------------------------------
# The four-point derivative with its core clock at 800 ps, so that the DAC
# port carries 10 GS/s on the same schedule, in the outline and with the pins
# of dmttx4. Its design description (designs/dmttx4_1250.json, written from
# design.json by scripts/design_variant.py) gives clk_core 0.8 ns, so every
# bench run takes +period_ns=0.8. Its functional mode sets the core period in
# constraints/dmttx_func_1250.sdc; the test modes are the block's.

include = ["signoff/dmttx4_1250.limits.toml", "signoff/dmttx_common.toml"]
design  = "designs/dmttx4_1250.json"

[vars]
points   = "4"
synth    = "build/synth/points4_1250"
layout   = "build/flow/points4_1250"
func_sdc = "constraints/dmttx_func_1250.sdc"

# ------------------------------------------------------------------------------
# Meeting case
# ------------------------------------------------------------------------------

# The four-point meeting case, as in dmttx4. Like the scan run it counts for
# coverage and mutants and is not simulated on the netlists.
# The run reset_write requests a write of each register kind as rst_reg_n
# falls, idle and in traffic, and the pairs after it show that none was
# taken.
# The run final_switch4 switches with marks between profiles whose last tones
# lie in different tone groups, and re-marks the active profile after a
# change of its last tone, where a restart of the reads must keep the slot.
[[extra_bench]]
top      = "dmttx_tb"
files    = ["tb/dmttx_tb.sv"]
plusargs = ["+test=meetings4", "+test=reset_write", "+test=final_switch4"]

# ------------------------------------------------------------------------------
# Cases timed for the grade
# ------------------------------------------------------------------------------

# The locked mute4 and meetings4 cases place their register writes for a
# core period of 0.8888 ns, clear of each take by a margin that holds for any
# phase of clk_reg. At 0.8 ns some of those margins no longer hold (review
# finding F49), although both cases pass at the bench's phase. The generator
# writes both again for 0.8 ns (tests/gen_cases.py --points 4 --period 0.8
# --suffix _1250), and they run beside the locked ones.
[[extra_bench]]
top      = "dmttx_tb"
files    = ["tb/dmttx_tb.sv"]
plusargs = ["+test=mute4_1250", "+test=meetings4_1250"]

# ------------------------------------------------------------------------------
# Directed mute bench
# ------------------------------------------------------------------------------

# The directed mute bench at the grade's period. The own checks also simulate
# it on the final netlist.
[[extra_bench]]
top      = "dmttx_mute_tb"
files    = ["tb/dmttx_mute_tb.sv"]
plusargs = [""]

# ------------------------------------------------------------------------------
# Goals of the grade
# ------------------------------------------------------------------------------

# Workload power at TT at 1.25 GHz: release 2.0's 151.5 mW at 9 GS/s (run
# signoff-21) scaled to 10 GS/s, 168.3 mW, plus 5%.
[[goal]]
figure = "power_mw"
max    = 176.7
