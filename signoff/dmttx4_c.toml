# ------------------------------------------------------------------------------
# dmttx4_c.toml    sign-off configuration of the compact build dmttx4_c
# ------------------------------------------------------------------------------
# The four-point derivative at the specification's core clock in an outline
# of 200 x 125 um, four bump pitches wide, so that every lane of an abutted
# row sees the bumps at the same place. Its design description
# (designs/dmttx4_c.json, written from design.json by
# scripts/design_variant.py) equals dmttx4's: the same sources, bench, cases
# and directed mute bench. The pins stand on dmttx4's edges in dmttx4's order
# (floorplan document, section 7). make OUTLINE=c POINTS=4 builds it.

include = ["signoff/dmttx4_c.limits.toml", "signoff/dmttx_common.toml"]
design  = "designs/dmttx4_c.json"

[vars]
points   = "4"
synth    = "build/synth/points4_c"
layout   = "build/flow/points4_c"
func_sdc = "constraints/dmttx_func.sdc"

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
# Directed mute bench
# ------------------------------------------------------------------------------

# The directed mute bench, as in dmttx4. The own checks also simulate it on
# the final netlist.
[[extra_bench]]
top      = "dmttx_mute_tb"
files    = ["tb/dmttx_mute_tb.sv"]
plusargs = [""]

# ------------------------------------------------------------------------------
# Goals of the compact build
# ------------------------------------------------------------------------------

# Workload power at TT: release 2.0's 151.5 mW of dmttx4 (run signoff-21)
# plus 3%.
[[goal]]
figure = "power_mw"
max    = 156.0
