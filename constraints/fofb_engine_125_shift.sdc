# fofb_engine_125, the 125 MHz speed grade, scan shift mode

set shift_period 40.0
set crossing_bound 8.0

# Core clock, driven by the tester
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 0.29 [get_clocks clk]
set_clock_uncertainty -hold 0.06 [get_clocks clk]

# Fabric clock, driven by the tester
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold 0.06 [get_clocks hclk]

# Propagate both clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk hclk}]
}

# Hold the block in shift. The tester keeps scan_en and test_mode high for the
# whole shift, so every flip-flop takes its scan input, the clock gates are open
# and the reset synchronizers pass their reset port straight through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Hold both resets inactive in shift. In test mode the reset synchronizers pass
# rst_n and hresetn straight to the flip-flops' clears, so the tester keeps
# both high for the whole shift, or a reset would clear the chains.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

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
set half [expr {0.5 * $shift_period}]

# Core ports, including the core reset and seven chains
set core_inputs [get_ports {rst_n bpm_valid bpm_data* sample_tick setpoint_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {bpm_ready setpoint_valid setpoint_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $half $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $half $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Fabric ports, including the fabric reset and the hclk chain
set fabric_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready scan_in[7]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata* scan_out[7]}]
set_input_delay {*}$fabric -max $half $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max $half $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# Crossing from hclk to clk
set fabric_launch [get_cells {u_ahb_slave.req* u_ahb_slave.held_addr* u_ahb_slave.held_wdata* u_ahb_slave.held_write*}]

# Bound the functional crossing as in functional mode, with no hold check. No
# chain crosses between the clocks, and in shift every flip-flop takes its scan
# input, so these paths carry nothing and must not draw hold buffers.
set_max_delay $crossing_bound -ignore_clock_latency -from $fabric_launch -to [get_clocks clk]
set_false_path -hold -from $fabric_launch -to [get_clocks clk]

# Crossing from clk to hclk
set core_launch [get_cells {u_access_port.ack* u_access_port.held_rdata*}]

# Bound the acknowledge and the held read data in the same way, for the same reason.
set_max_delay $crossing_bound -ignore_clock_latency -from $core_launch -to [get_clocks hclk]
set_false_path -hold -from $core_launch -to [get_clocks hclk]
