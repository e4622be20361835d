# ==============================================================================
# model_compare.tcl    port timing of the flat block or of its model
# ==============================================================================

source flow/backend_settings.tcl
source scripts/view_constraints.tcl

set side     $::env(COMPARE_SIDE)
set mode     $::env(COMPARE_MODE)
set corner   $::env(COMPARE_CORNER)
set output   $::env(COMPARE_OUTPUT)
set view_dir $::env(COMPARE_VIEWS)

read_corner_libraries $corner

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The flat side is the routed database with the hand-off parasitics. The model
# side is the hand-off model under a top that only wires its ports through,
# read with the abstract as the module would read it.
if {$side eq "flat"} {
  read_db $::env(COMPARE_DB)
  read_spef $view_dir/${design}_$corner.spef
} else {
  read_lef $tech_lef
  read_lef $view_dir/$design.lef
  read_liberty $::env(COMPARE_MODEL)
  read_verilog $::env(COMPARE_WRAPPER)
  link_design ${design}_model_top
}

set clock_tree_built 1
# A grade's func mode has its own file (COMPARE_FUNC_SDC), the test modes the
# block's.
set mode_sdc constraints/${design}_$mode.sdc
if {$mode eq "func" && [info exists ::env(COMPARE_FUNC_SDC)] && $::env(COMPARE_FUNC_SDC) ne ""} {
  set mode_sdc $::env(COMPARE_FUNC_SDC)
}
read_view_constraints $mode_sdc
if {$side eq "flat"} {
  read_spef $view_dir/${design}_$corner.spef
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

set channel [open $output w]

foreach port $::env(COMPARE_INPUTS) {
  foreach delay {max min} {
    puts $channel "# input $port $delay"
    with_output_to_variable text [list report_checks -path_delay $delay -from [get_ports $port] -format json]
    puts $channel $text
  }
}

foreach port $::env(COMPARE_OUTPUTS) {
  foreach delay {max min} {
    puts $channel "# output $port $delay"
    with_output_to_variable text [list report_checks -path_delay $delay -to [get_ports $port] -format json]
    puts $channel $text
  }
}

# ------------------------------------------------------------------------------
# Clock insertion
# ------------------------------------------------------------------------------

puts $channel "# latency"
with_output_to_variable text [list report_clock_latency -clocks $::env(COMPARE_CLOCKS) -include_internal_latency -digits 3]
puts $channel $text
close $channel
