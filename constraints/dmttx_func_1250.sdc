# ==============================================================================
# dmttx_func_1250.sdc    functional mode of the 1.25 GHz grade for sign-off
# ==============================================================================
#
# The block's functional mode with the core clock at 800 ps. The test modes
# have no core clock and take the block's files unchanged.

set core_period 800.0
source constraints/dmttx_func.sdc
