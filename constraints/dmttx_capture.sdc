# ==============================================================================
# dmttx_capture.sdc    scan capture mode constraints
# ==============================================================================

source constraints/dmttx_test.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Capture: every group gate is open, so all groups capture on the same edge.
set_case_analysis 0 [get_ports scan_en]
