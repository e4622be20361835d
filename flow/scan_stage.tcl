# ==============================================================================
# scan_stage.tcl    runs a scan script between two stage databases
# ==============================================================================

source flow/stage.tcl
open_stage

source $::env(SCAN_SCRIPT)

# New cells join the supply nets before the database is saved.
global_connect
check_supplies [file rootname [file tail $::env(SCAN_SCRIPT)]] -floorplanning
save_stage
