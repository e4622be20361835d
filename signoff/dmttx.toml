# ------------------------------------------------------------------------------
# dmttx.toml    sign-off configuration of the dmttx block
# ------------------------------------------------------------------------------

include = "signoff/dmttx.limits.toml"
design  = "design.json"

[vars]
points = "2"

[files]
synth = "build/synth/points$points/dmttx.v"
def   = "build/flow/points$points/10_final.def"
gds   = "build/flow/points$points/dmttx.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dmttx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dmttx_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/dmttx_capture.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's register-file models have other pin names than the LEF.
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Test port budgets
# ------------------------------------------------------------------------------

# The specification's budgets for ports that the limits leave open: the test
# ports in func mode, and every port in the two test modes.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.222]
output_ns = [0.0, 0.222]

[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ------------------------------------------------------------------------------
# Coverage exclusions
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "dmttx_clock_ctrl"
text   = ["if (!scan_en) begin"]
reason = "the shift phase steps only in scan shift, while scan_en is high, and the functional bench holds scan_en low"

[[coverage.exclude]]
module = "dmttx_ingress"
text   = ["if (handshake & s_axis_tlast) begin"]
reason = "in DROP and NEXT s_axis_tready is high only for an unmarked word that already waited on the bus, and AXI4-Stream keeps that word, so a word is never loaded and taken in one cycle there"

[[coverage.exclude]]
module = "dmttx_mapper_reader"
text   = ["end else if (take) begin"]
reason = "reads issue one group a cycle from every restart and run up to eight groups ahead, and the mapper takes at most one entry a cycle, so the queue is never empty when an entry is taken"
