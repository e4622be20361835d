# ==============================================================================
# dmttx_shift.sdc    scan shift mode constraints
# ==============================================================================

source constraints/dmttx_test.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift: the phase decode opens one group gate at each edge.
set_case_analysis 1 [get_ports scan_en]
