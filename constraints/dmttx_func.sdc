# ==============================================================================
# dmttx_func.sdc    functional mode constraints for sign-off
# ==============================================================================

source constraints/dmttx_flow.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: no shift, so every group gate is open.
set_case_analysis 0 [get_ports scan_en]
