# ==============================================================================
# views.tcl    hand-off views of the routed block, one mode and corner
# ==============================================================================

source flow/backend_settings.tcl

set corner    $::env(VIEW_CORNER)
set view_dir  $build_dir/views
set spef      $view_dir/${design}_$corner.spef
file mkdir $view_dir

read_corner_libraries $corner
read_db $build_dir/$::env(FLOW_INPUT)
set clock_tree_built 1

# ------------------------------------------------------------------------------
# Layout views
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so the files of all corners carry
# the same wires and differ only in their name.
if {$::env(VIEW_WRITE) eq "layout"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog -remove_cells [concat $fill_cells $tap_master] $view_dir/$design.v
  }
  exit
}

# ------------------------------------------------------------------------------
# Constraints of the mode
# ------------------------------------------------------------------------------

# The parasitics are read ahead of the constraints, as in sign-off, so that
# the port budgets take their reference pins on the wired clock tree.
set mode $::env(VIEW_MODE)
set mode_sdc $::env(VIEW_SDC)
read_spef $spef

# The hand-off SDC is the mode's sign-off constraints as read on this layout,
# with the reference pins resolved.
if {$::env(VIEW_WRITE) eq "constraints"} {
  read_constraints $mode_sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $view_dir/${design}_$mode.sdc
  exit
}

source scripts/view_constraints.tcl
read_view_constraints $mode_sdc

# Port loads set after the parasitics are timed only once these are read again.
read_spef $spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

set model [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
write_timing_model -library_name $model -cell_name $design $view_dir/$model.lib

set report $view_dir/timing_${mode}_$corner.rpt
report_checks -path_delay max -format end -group_path_count 3 > $report
report_checks -path_delay min -format end -group_path_count 3 >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
