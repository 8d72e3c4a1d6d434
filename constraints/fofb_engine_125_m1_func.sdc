# fofb_engine_125 metal revision 1, functional mode

set core_period 8.0
set fabric_period 20.0
set crossing_bound 8.0

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.29 [get_clocks clk]
set_clock_uncertainty -hold 0.06 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold 0.06 [get_clocks hclk]

# Propagate both clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk hclk}]
}

# Hold the test pins inactive. In functional operation scan_en and test_mode are
# tied low outside the block, so the scan muxes and the reset bypass are not timed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Derates and design rules
# The grade takes revision B's 0.9 ns transition limit and 0.06 ns of hold
# uncertainty above, from the lead part's silicon correlation.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_transition 0.9 [current_design]
set_max_fanout 8 [current_design]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# BPM stream
set bpm_inputs [get_ports {bpm_valid bpm_data*}]
set_input_delay {*}$core -max 4.9 $bpm_inputs
set_input_delay {*}$core -min 0.0 $bpm_inputs
set_output_delay {*}$core -max 4.9 [get_ports bpm_ready]
set_output_delay {*}$core -min 0.0 [get_ports bpm_ready]

# Sample tick
set_input_delay {*}$core -max 3.4 [get_ports sample_tick]
set_input_delay {*}$core -min 0.0 [get_ports sample_tick]

# Setpoint stream
set setpoint_outputs [get_ports {setpoint_valid setpoint_data*}]
set_input_delay {*}$core -max 3.9 [get_ports setpoint_ready]
set_input_delay {*}$core -min 0.0 [get_ports setpoint_ready]
set_output_delay {*}$core -max 3.9 $setpoint_outputs
set_output_delay {*}$core -min 0.0 $setpoint_outputs

# AHB-Lite slave
# hresetn clears the slave directly and is released on an hclk edge, so its
# release is timed like the other AHB inputs, against recovery and removal.
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$fabric -max 9.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 9.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# Scan ports, seven chains on clk and one on hclk
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {0.5 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max [expr {0.5 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$fabric -max [expr {0.5 * $fabric_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max [expr {0.5 * $fabric_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# Crossing from hclk to clk
set fabric_launch [get_cells {u_ahb_slave.req* u_ahb_slave.held_addr* u_ahb_slave.held_wdata* u_ahb_slave.held_write*}]

# Bound the request and the held address, write data and direction to one core
# period instead of timing them as synchronous. The request reaches clk through a
# two-stage synchronizer, and the held registers are stable for as long as it is
# high, so only the skew between the bits matters and hold has no meaning here.
set_max_delay $crossing_bound -ignore_clock_latency -from $fabric_launch -to [get_clocks clk]
set_false_path -hold -from $fabric_launch -to [get_clocks clk]

# Crossing from clk to hclk
set core_launch [get_cells {u_access_port.ack* u_access_port.held_rdata*}]

# Bound the acknowledge and the held read data in the same way. The acknowledge is
# synchronized into hclk, and the read data is held until the request falls.
set_max_delay $crossing_bound -ignore_clock_latency -from $core_launch -to [get_clocks hclk]
set_false_path -hold -from $core_launch -to [get_clocks hclk]

# Asynchronous core reset

# Give the reset port a clock, so that the endpoints it reaches count as
# constrained. The bound below replaces the clock's setup check on them.
set_input_delay {*}$core 0.0 [get_ports rst_n]

# Bound rst_n to one core period with no hold check. It is asynchronous to both
# clocks and reaches only the core reset synchronizer and the core-reset status
# stages of the AHB slave, which resynchronize it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
