# ------------------------------------------------------------------------------
# dmttx.toml    sign-off configuration of the dmttx block
# ------------------------------------------------------------------------------
# The block at two complex points a cycle. Modes, macros, power, scan, port
# budgets, extra bench runs, coverage exclusions, crossings and allowances
# are shared with the derivative dmttx4 and stand in dmttx_common.toml.

include = ["signoff/dmttx.limits.toml", "signoff/dmttx_common.toml"]
design  = "design.json"

[vars]
points   = "2"
synth    = "build/synth/points2"
layout   = "build/flow/points2"
func_sdc = "constraints/dmttx_func.sdc"

# ------------------------------------------------------------------------------
# Meeting case
# ------------------------------------------------------------------------------

# Requests that meet at the profile state, the status bits and the resets,
# swept across the cycle at which they meet. Where the interface datasheet
# leaves the order free, a symbol may match either of two model outcomes.
# Like the scan run it counts for coverage and mutants and is not simulated
# on the netlists.
# The run reset_write requests a write of each register kind as rst_reg_n
# falls, idle and in traffic, and the pairs after it show that none was
# taken.
# The run final_switch switches with marks between profiles whose last tones
# lie in different tone groups, and re-marks the active profile after a
# change of its last tone, where a restart of the reads must keep the slot.
[[extra_bench]]
top      = "dmttx_tb"
files    = ["tb/dmttx_tb.sv"]
plusargs = ["+test=meetings", "+test=reset_write", "+test=final_switch"]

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

# Workload power at TT with the register-file ports gated: 141.5 mW of
# release 1.4 (run signoff-14) less 20%. The power document (section 9)
# derives 97.1 mW.
[[goal]]
figure = "power_mw"
max    = 113.2
