# ==============================================================================
# views.tcl    hand-off views of the routed block, one corner
# ==============================================================================

source flow/backend_settings.tcl

set corner    $::env(VIEW_CORNER)
set view_dir  $build_dir/views
file mkdir $view_dir

read_corner_libraries $corner
read_db $build_dir/$::env(FLOW_INPUT)
set clock_tree_built 1

# ------------------------------------------------------------------------------
# Constraints without the clock ports' driving cell
# ------------------------------------------------------------------------------

# A timing model counts the clock port's driving cell into every arc, which
# makes hold at the module top look better than flat timing shows. The views
# are therefore written from a copy of the constraints whose driving cell
# stands on the data inputs alone.
set channel [open $flow_sdc]
set lines [split [read $channel] \n]
close $channel
set drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $drivers] != 1} { stop "views: expected one set_driving_cell line in $flow_sdc" }
set view_sdc $view_dir/constraints_$corner.sdc
set channel [open $view_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $channel

source $view_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set data_inputs {}
foreach port [get_ports -filter "direction==input" *] {
  if {[get_name $port] ni $view_clock_ports} { lappend data_inputs $port }
}
if {![regsub {\[all_inputs\]\s*$} [string trim [lindex $drivers 0]] {$data_inputs} driver_line]} {
  stop "views: the set_driving_cell line of $flow_sdc does not end in \[all_inputs\]"
}
eval $driver_line

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so the files of all corners carry
# the same wires and differ only in their name.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/$design\_$corner.spef
read_spef $view_dir/$design\_$corner.spef

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog -remove_cells [concat $fill_cells $tap_master] $view_dir/$design.v
  write_sdc -no_timestamp $view_dir/$design.sdc
}

report_checks -path_delay max -format end -group_path_count 3 > $view_dir/timing_$corner.rpt
report_checks -path_delay min -format end -group_path_count 3 >> $view_dir/timing_$corner.rpt
