# ------------------------------------------------------------------------------
# dmttx.toml    sign-off configuration of the dmttx block
# ------------------------------------------------------------------------------
# The block at two complex points a cycle. Modes, macros, power, scan, port
# budgets, extra bench runs, coverage exclusions, crossings and allowances
# are shared with the derivative dmttx4 and stand in dmttx_common.toml.

include = ["signoff/dmttx.limits.toml", "signoff/dmttx_common.toml"]
design  = "design.json"

[vars]
points = "2"
synth  = "build/synth/points2"
layout = "build/flow/points2"
