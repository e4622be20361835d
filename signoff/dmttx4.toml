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
points = "4"
synth  = "build/synth/points4"
layout = "build/flow/points4"

# ------------------------------------------------------------------------------
# Meeting case
# ------------------------------------------------------------------------------

# The meeting case timed for four points: tests/gen_cases.py --points 4
# writes it from the same steps as the block's case, with the delays of the
# OUT_GAIN sweep (case S10) taken from this size's latency and symbol timing.
# Like the scan run it counts for coverage and mutants and is not simulated
# on the netlists.
[[extra_bench]]
top      = "dmttx_tb"
files    = ["tb/dmttx_tb.sv"]
plusargs = ["+test=meetings4"]
