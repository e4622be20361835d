# ==============================================================================
# equiv.tcl    placed database to Verilog for the equivalence check
# ==============================================================================

source flow/settings.tcl

foreach library $slow_libs {
    read_liberty $library
}
read_db $::env(EQUIV_DATABASE)

# Tap cells have no function and no Liberty, so they stay out of the netlist.
write_verilog -remove_cells $tap_master $::env(EQUIV_NETLIST)

# The checker reads the same libraries as the layout.
set channel [open $::env(EQUIV_LIBRARIES) w]
puts $channel [join $slow_libs \n]
close $channel
