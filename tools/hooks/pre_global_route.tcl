# ==============================================================================
# pre_global_route.tcl    clock trunks held to their layers
# ==============================================================================

set_net_routing -layers $::trunk_layers $::clock_trunk_nets
