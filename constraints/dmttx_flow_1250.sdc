# ==============================================================================
# dmttx_flow_1250.sdc    functional clocks and ports of the 1.25 GHz grade
# ==============================================================================
#
# The grade dmttx4_1250 runs the core clock at 800 ps. Everything else, the
# uncertainties, derates and port budgets in ps included, is the block's.

set core_period 800.0
source constraints/dmttx_flow.sdc

# ------------------------------------------------------------------------------
# Scan enable in the layout flow
# ------------------------------------------------------------------------------

# scan_en is held at 0 in functional mode (the sign-off functional mode holds
# it by case analysis), and its setup is judged in the shift and capture
# modes on scan_clk, with 2 ns outside the block. The flow times it on
# clk_core only so that the shift paths get hold repair, which the minimum
# delay of 0 keeps. At 800 ps a quarter period outside the block left the
# scan-enable tree 54 ps short of reaching the far register-file banks after
# the clock tree (first layout of the grade), and repair spent itself on those
# paths rather than on functional ones. The flow therefore takes no external
# delay on scan_en for setup. This file is read by the layout flow alone.
set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
