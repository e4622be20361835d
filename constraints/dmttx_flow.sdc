# ==============================================================================
# dmttx_flow.sdc    functional clocks and ports for the layout flow
# ==============================================================================
#
# Times in ps, loads in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The core period is the specification's 888.8 ps unless a grade's own file
# has set it before sourcing this one (dmttx_flow_1250.sdc: 800 ps).
if {![info exists core_period]} {
    set core_period 888.8
}
set reg_period  10000.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: both root multiplexers select the functional clocks.
# scan_en stays free here because the timer passes no edge through a clock
# gate whose enable is constant, and a held scan_en would leave every gated
# register untimed in the flow.
set_case_analysis 0 [get_ports scan_mode]

# The root multiplexers deselect the test clock pin, so it is held low.
set_case_analysis 0 [get_ports scan_clk]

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
# Stream input (clk_core)
# ------------------------------------------------------------------------------

set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set core_edge [at_mean_arrival clk_core]

set_input_delay  {*}$core_edge -max 355 $stream_in
set_input_delay  {*}$core_edge -min 0   $stream_in
set_output_delay {*}$core_edge -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0   [get_ports s_axis_tready]

# ------------------------------------------------------------------------------
# DAC output (clk_core)
# ------------------------------------------------------------------------------

set dac_out [get_ports {dac_data[*] dac_valid dac_first}]

set_output_delay {*}$core_edge -max 445 $dac_out
set_output_delay {*}$core_edge -min 0   $dac_out

# ------------------------------------------------------------------------------
# Register port (clk_reg)
# ------------------------------------------------------------------------------

set reg_in  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set reg_edge [at_mean_arrival clk_reg]

set_input_delay  {*}$reg_edge -max 4000 $reg_in
set_input_delay  {*}$reg_edge -min 0    $reg_in
set_output_delay {*}$reg_edge -max 4000 $reg_out
set_output_delay {*}$reg_edge -min 0    $reg_out

# ------------------------------------------------------------------------------
# Test pins (clk_core)
# ------------------------------------------------------------------------------

# The test pins carry no data in functional mode. A quarter of the core period
# outside the block keeps the shift paths timed, so the flow repairs their
# hold, and leaves room for a chain that ends far from the west edge.
set test_in  [get_ports {scan_en scan_in[*]}]
set test_out [get_ports {scan_out[*]}]

set_input_delay  {*}$core_edge -max 222 $test_in
set_input_delay  {*}$core_edge -min 0   $test_in
set_output_delay {*}$core_edge -max 222 $test_out
set_output_delay {*}$core_edge -min 0   $test_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set_input_delay {*}$core_edge -max 0 [get_ports rst_core_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_core_n]
set_input_delay {*}$reg_edge  -max 0 [get_ports rst_reg_n]
set_input_delay {*}$reg_edge  -min 0 [get_ports rst_reg_n]

# Both resets are asserted asynchronously and released through a two-stage
# synchronizer in their own domain, so each is bounded to one core period from
# its pin.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_reg_n}]

# Hold does not apply to an asynchronous assertion.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# ------------------------------------------------------------------------------
# Crossings between clk_core and clk_reg
# ------------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing goes through a synchronizer or a
# request and acknowledge handshake whose data are held stable, so each
# direction is bounded to one core period to keep its bits together.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Register to core: configuration set and request, bounded as above.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg]  -to [get_clocks clk_core]

# Hold does not apply across asynchronous clocks, core to register.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Hold does not apply across asynchronous clocks, register to core.
set_false_path -hold -from [get_clocks clk_reg]  -to [get_clocks clk_core]
