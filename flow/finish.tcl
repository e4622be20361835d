# ==============================================================================
# finish.tcl    fill, final checks and sign-off database
# ==============================================================================

source flow/backend_settings.tcl

open_backend_stage 1
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/finish_placement.rpt
check_supplies finish

# ------------------------------------------------------------------------------
# Final checks
# ------------------------------------------------------------------------------

set antennas [check_antennas -report_file $report_dir/finish_antennas.rpt]
if {$antennas} { stop "finish: $antennas antenna violations" }

# The router's own checker runs on the filled layout, since fill and decap
# cells can break spacing to the wires next to them.
drt::check_drc -output_file $report_dir/finish_drc.rpt
puts "finish: [count_violations $report_dir/finish_drc.rpt] router violations after fill"

# ------------------------------------------------------------------------------
# Sign-off database
# ------------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage
set final [file rootname $build_dir/$::env(FLOW_OUTPUT)]
write_def $final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef
report_stage finish
