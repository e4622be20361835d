# ==============================================================================
# route.tcl    global route, repair, antennas and detailed route
# ==============================================================================

source flow/backend_settings.tcl

open_backend_stage 1

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The trunks are known by their rule, for a hook that keeps them on their
# own layers.
set clock_trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $trunk_rule} { lappend clock_trunk_nets [$net getName] }
}
puts "route: [llength $clock_trunk_nets] trunk nets"
source_hook PRE_GLOBAL_ROUTE_TCL

global_route -congestion_iterations 100 -congestion_report_file $report_dir/route_congestion.rpt

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage global_route

global_route -start_incremental
repair_design
repair_logged -setup -setup_margin $backend_setup_margin
repair_logged -hold -hold_margin $backend_hold_margin
detailed_placement
check_placement -verbose -report_file_name $report_dir/route_placement.rpt
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repaired.rpt

global_connect
estimate_parasitics -global_routing
report_stage global_route_repaired

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The kit's LEF has no antenna rules and no diode, so the check finds nothing
# here. A violation without a diode cell to repair it stops the flow.
proc repair_antenna_violations {stage} {
  set count [check_antennas -report_file $::report_dir/${stage}_antennas.rpt]
  if {$count == 0} { return 0 }
  if {$::antenna_diode eq ""} { stop "$stage: $count antenna violations and no diode cell" }
  repair_antennas $::antenna_diode -iterations $::antenna_iterations -ratio_margin $::antenna_ratio_margin
  return $count
}

repair_antenna_violations global_route

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
source_hook PRE_DETAIL_ROUTE_TCL

detailed_route \
  -output_drc            $report_dir/route_drc.rpt \
  -droute_end_iter       $route_end_iteration \
  -bottom_routing_layer  $bottom_layer \
  -top_routing_layer     $top_layer \
  -save_guide_updates \
  -verbose               1

if {[repair_antenna_violations detail_route]} {
  detailed_route \
    -output_drc            $report_dir/route_drc.rpt \
    -droute_end_iter       $route_end_iteration \
    -bottom_routing_layer  $bottom_layer \
    -top_routing_layer     $top_layer \
    -verbose               1
  repair_antenna_violations detail_route_repaired
}
source_hook POST_DETAIL_ROUTE_TCL

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# The database is written before extraction, which drops the router's patches.
save_stage

puts "route: [count_violations $report_dir/route_drc.rpt] router violations"

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage route
