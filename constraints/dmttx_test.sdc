# ==============================================================================
# dmttx_test.sdc    scan clock and ports of both test modes
# ==============================================================================
#
# Times in ps, loads in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set scan_period 5000.0

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test modes: both root multiplexers select scan_clk. scan_en stays free here
# for the same reason as in the functional flow constraints, and the two
# test modes hold it.
set_case_analysis 1 [get_ports scan_mode]

# The root multiplexers deselect the functional clock pins in test, so the
# tester holds them low.
set_case_analysis 0 [get_ports {clk_core clk_reg}]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Scan and functional ports (scan_clk)
# ------------------------------------------------------------------------------

# The tester drives and strobes every port on scan_clk, with 40% of its
# period outside the block.
set data_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser
                         reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[*]}]
set data_out [get_ports {s_axis_tready dac_data[*] dac_valid dac_first
                         reg_ack reg_rdata[*] scan_out[*]}]
set scan_edge [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_edge -max 2000 $data_in
set_input_delay  {*}$scan_edge -min 0    $data_in
set_output_delay {*}$scan_edge -max 2000 $data_out
set_output_delay {*}$scan_edge -min 0    $data_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set_input_delay {*}$scan_edge -max 0 [get_ports {rst_core_n rst_reg_n}]
set_input_delay {*}$scan_edge -min 0 [get_ports {rst_core_n rst_reg_n}]

# Both resets are asserted asynchronously and released through a two-stage
# synchronizer, so each is bounded from its pin by 40% of the test period.
set_max_delay -ignore_clock_latency 2000 -from [get_ports {rst_core_n rst_reg_n}]

# Hold does not apply to an asynchronous assertion.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
