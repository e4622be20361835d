# ------------------------------------------------------------------------------
# dmttx4.toml    sign-off configuration of the four-point derivative dmttx4
# ------------------------------------------------------------------------------
# The derivative at four complex points a cycle: the same sources, bench and
# cases as the block, with the package's DMTTX_POINTS defined as 4 by its
# design description (designs/dmttx4.json, written from design.json by
# scripts/design_variant.py). Everything else is shared with the block and
# stands in dmttx_common.toml.

include = ["signoff/dmttx4.limits.toml", "signoff/dmttx_common.toml"]
design  = "designs/dmttx4.json"

[vars]
points   = "4"
synth    = "build/synth/points4"
layout   = "build/flow/points4"
func_sdc = "constraints/dmttx_func.sdc"

# ------------------------------------------------------------------------------
# Meeting case
# ------------------------------------------------------------------------------

# The meeting case timed for four points: tests/gen_cases.py --points 4
# writes it from the same steps as the block's case, with the delays of the
# OUT_GAIN sweep (case S10) taken from this size's latency and symbol timing.
# Like the scan run it counts for coverage and mutants and is not simulated
# on the netlists.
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
# Directed mute bench
# ------------------------------------------------------------------------------

# Every DAC beat against the model through mutes and unmutes inside pairs,
# an unmute with muted pairs in flight, a muted profile switch, gain writes
# in flight, writes in the first cycle after each reset and both resets
# after a test pattern. The own checks also simulate it on the final netlist.
[[extra_bench]]
top      = "dmttx_mute_tb"
files    = ["tb/dmttx_mute_tb.sv"]
plusargs = [""]

# ------------------------------------------------------------------------------
# Goals of revision B
# ------------------------------------------------------------------------------

# Workload power at TT with the register-file ports gated. The aim was
# 158.3 mW of release 1.4 (run signoff-15) less 10%, 142.5 mW, but at four
# points the banks are busy in 95% of the workload's cycles, and the power
# document (section 9) derives 150.9 mW. The goal is that figure plus 3%.
[[goal]]
figure = "power_mw"
max    = 155.4
