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
