# ------------------------------------------------------------------------------
# dmttx_common.toml    sign-off settings shared by dmttx, dmttx4 and dmttx4_1250
# ------------------------------------------------------------------------------
# The block (dmttx.toml, two points a cycle), its derivative (dmttx4.toml,
# four points) and the derivative's 1.25 GHz grade (dmttx4_1250.toml) share
# sources, constraints, bench and structure. Each includes its own locked
# limits and this file, and gives the size, build folders and functional
# constraints as [vars].

[files]
synth = "$synth/dmttx.v"
def   = "$layout/10_final.def"
gds   = "$layout/dmttx.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The functional mode's file follows the core period of the build, so each
# configuration names it as func_sdc.
[[mode]]
name = "func"
sdc  = ["$func_sdc"]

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
# Power
# ------------------------------------------------------------------------------

# The workload run's window in which every stage of the pipeline is busy,
# with every tone at 64-QAM and a random payload.
[power]
from_ns = "power_from_ns"
to_ns   = "power_to_ns"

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
# RTL bench of the shift clocks
# ------------------------------------------------------------------------------

# The run drives scan_mode, scan_en and scan_clk and judges each group's clock
# by the functional registers that it clocks in shift. The RTL has no scan
# path, so this holds only there: in the stitched netlist scan_en makes those
# registers shift. It stands beside the functional bench for coverage and
# mutants, and is not simulated on the netlists.
[[extra_bench]]
top      = "dmttx_tb"
files    = ["tb/dmttx_tb.sv"]
plusargs = ["+test=scan_clocks"]

# The bench holds twelve runs, and the mute case took the place of mixed_2,
# the second seed of the random mix that mixed_1 also runs. It stands here for
# coverage and mutants and is not simulated on the netlists.
[[extra_bench]]
top      = "dmttx_tb"
files    = ["tb/dmttx_tb.sv"]
plusargs = ["+test=mixed_2"]

# The runs of the meeting case and of the directed mute bench stand in each
# size's own configuration, since their timing follows the built size.

# ------------------------------------------------------------------------------
# Coverage exclusions
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "dmttx_ingress"
text   = ["if (handshake & s_axis_tlast) begin"]
reason = "in DROP and NEXT s_axis_tready is high only for an unmarked word that already waited on the bus, and AXI4-Stream keeps that word, so a word is never loaded and taken in one cycle there"

[[coverage.exclude]]
module = "dmttx_mapper_reader"
text   = ["end else if (take) begin"]
reason = "reads issue one group a cycle from every restart and run up to eight groups ahead, and the mapper takes at most one entry a cycle, so the queue is never empty when an entry is taken"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_cfg_cross.cfg_ready", "u_regs.u_cfg_cross.send_req", "u_regs.u_cfg_cross.take_ack", "u_regs.u_events.toggle", "u_regs.u_events.toggle_last", "u_regs.u_status_cross.copy_ack", "u_regs.u_status_cross.report_req"]
reason = "handshake requests and acknowledges of the configuration and status crossings, the core-ready level and the event toggles, each into a two- or three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_cfg_cross.send_seq", "u_regs.u_cfg_cross.send_pending_profile", "u_regs.u_cfg_cross.send_out_gain", "u_regs.u_cfg_cross.send_out_mute", "u_regs.u_cfg_cross.send_last_tone", "u_regs.u_cfg_cross.send_defaults"]
reason = "the configuration set is held stable while its request is up and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_status_cross.report_seq_applied", "u_regs.u_status_cross.report_pending_profile", "u_regs.u_status_cross.report_change_outstanding", "u_regs.u_status_cross.report_active_valid", "u_regs.u_status_cross.report_active_profile"]
reason = "the status snapshot is held stable while its request is up and copied into the register domain only on the synchronized request"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_clock_ctrl.u_core_reset.release_stage"]
reason = "the core reset pin, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_clock_ctrl.u_reg_reset.release_stage"]
reason = "the register reset pin, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_clock_ctrl.u_core_reset_seen.release_stage"]
reason = "the core reset pin on the register tree, asserted asynchronously and released through a synchronizer of its own, which marks the core reset in the register domain for the event crossing"

[[crossing]]
scheme = "other"
modes  = ["func"]
to     = ["scan_out"]
from   = ["*"]
reason = "scan_out is driven by the last flop of its chain, which may be on the register tree; it carries no function in func mode and is read only in shift mode, where one clock drives both trees"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the core tree and the register tree"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register holds more than 15 bits, and the interface datasheet has writes ignore the upper data bits"
