# ==============================================================================
# spare_settings.tcl    spare cell plan: grid, mix, ties and keep-outs
# ==============================================================================

# ------------------------------------------------------------------------------
# Cluster grid
# ------------------------------------------------------------------------------

# Clusters stand on a grid of this pitch in x and y, in um, centred in the
# core with its outer points within half a pitch of the edges. A grid point
# that falls in a keep-out moves to the nearest free point within half a
# pitch, or is dropped.
set spare_pitch        {24.0 24.0}

# A square between grid points that holds at least this many registers of
# the units where fixes usually land gets a cluster at their centroid.
set spare_dense_units  {{^u_regs\.} {^u_output\.} {^u_front\.u_ingress\.} {^g_tt\[\d+\]\.}}
set spare_dense_min    16

# Keep-outs: macros with their pin channel and their halo, and a square
# around each tree's root, where the tree stage puts its mux and group gates.
set spare_macro_margin {7.0 3.0}
set spare_root_margin  6.0

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------

# Gates of one cluster: master, count and the level that ties its inputs.
# The kit has no two-input mux cell, so AO22 with an inverter serves as one.
set spare_gates {
    INVx2_ASAP7_75t_R    2  low
    BUFx2_ASAP7_75t_R    2  low
    NAND2x1_ASAP7_75t_R  2  high
    NOR2x1_ASAP7_75t_R   2  low
    AND2x2_ASAP7_75t_R   1  high
    OR2x2_ASAP7_75t_R    1  low
    AOI21x1_ASAP7_75t_R  1  low
    OAI21x1_ASAP7_75t_R  1  low
    AOI22x1_ASAP7_75t_R  1  low
    AO22x1_ASAP7_75t_R   2  low
    XOR2x1_ASAP7_75t_R   1  low
    XNOR2x1_ASAP7_75t_R  1  low
}

# Flops are the scan swap's type. Every cluster gets core flops, and
# clusters get register flops until every register-tree register has two
# such clusters within spare_reg_reach um.
set spare_flop         SDFHx1_ASAP7_75t_R
set spare_core_flops   2
set spare_reg_flops    2
set spare_reg_reach    30.0

# Tie cells and the most input pins that one of them drives
set spare_tie_low      TIELOx1_ASAP7_75t_R
set spare_tie_high     TIEHIx1_ASAP7_75t_R
set spare_tie_fanout   12

# Largest Manhattan distance in um from any row position to its nearest
# cluster; the grid is filled in where it leaves more.
set spare_reach        30.0
