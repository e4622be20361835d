# ------------------------------------------------------------------------------
# dmttx4_mute.toml    sign-off of the output mute on the dmttx4 layout
# ------------------------------------------------------------------------------
# The change mute (specification section 11) made in metal alone on the
# release 1.3 layout at four points a cycle. Limits, modes, macros, power,
# scan and crossings are those of dmttx4. The RTL and the reference model
# are the patched copy that make writes beside the changed layout.

include = ["signoff/dmttx4.limits.toml", "signoff/dmttx_common.toml"]
design  = "designs/dmttx4_mute.json"

[vars]
points = "4"
synth  = "build/flow/points4/metal_eco/mute/synth"
layout = "build/flow/points4/metal_eco/mute"

# ------------------------------------------------------------------------------
# Frozen base layers
# ------------------------------------------------------------------------------

# The start is the routed layout of release 1.3, rebuilt by make, as DEF:
# the command's reader takes an older database schema than the router
# writes. Only the metals and vias may change, and no cell, clock-tree
# sink, port or pin. The change's nets are routed on M2 to M7, with via
# pads on the cells' M1 pins, so of the metals only the grid's top straps
# and their vias are held as they were.
[frozen]
start  = "build/flow/points4/10_final.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change on the spare cells of the release 1.3 layout"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Nets whose wiring the change's route touched, as the stage routed them
[[goal]]
figure = "nets_rerouted"
max    = 63

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The change's spare flop that holds the mute bit of the set, by its output
# net, with the rest of the set of dmttx_common.toml.
[[crossing]]
scheme = "qualified"
from   = ["eco_mute_send_mute"]
reason = "the mute bit of the configuration set is held stable with the rest of the set while its request is up and taken by the core only on the synchronized request"

# ------------------------------------------------------------------------------
# Extra bench runs
# ------------------------------------------------------------------------------

# The meeting case, timed for four points, as in dmttx4.toml.
[[extra_bench]]
top      = "dmttx_tb"
files    = ["tb/dmttx_tb.sv"]
plusargs = ["+test=meetings4"]

# The bench holds twelve runs. The change's case takes the place of mixed_2,
# the second seed of the random mix that mixed_1 also runs, which stands
# here on the patched RTL for coverage and mutants.
[[extra_bench]]
top      = "dmttx_tb"
files    = ["tb/dmttx_tb.sv"]
plusargs = ["+test=mixed_2"]
