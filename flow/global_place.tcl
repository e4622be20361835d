# ==============================================================================
# global_place.tcl    timing-driven global placement and repair
# ==============================================================================

source flow/stage.tcl
open_stage
check_constraints global_place

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed $place_seed

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Every port that switches gets a buffer of its own. Ports held by case
# analysis and the clock ports are left out, and the clock tree stage gives
# the clock ports their trunks.
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

global_connect
check_supplies global_place -floorplanning

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max                                   > $report_dir/global_place_wns.rpt
report_tns                                                >> $report_dir/global_place_wns.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1                   > $report_dir/global_place_setup.rpt
source_hook POST_GLOBAL_PLACE_TCL

save_stage
