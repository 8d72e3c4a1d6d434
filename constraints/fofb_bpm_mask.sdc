# Revision C's BPM disable mask, synthesized on its own for the ECO
#
# Every input of the unit comes from a register of the access port or the
# orbit input, and residual_zero is a register. read_correction feeds one
# exclusive-or gate ahead of the access port's read data register.

set core_period 9.708

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.29 [get_clocks clk]
set_clock_uncertainty -hold 0.06 [get_clocks clk]

# Test pins are held inactive in functional operation
set_case_analysis 0 [get_ports scan_en]

# Register outputs arrive early in the cycle; the read correction has most of
# the cycle left after the unit, less the gate and the register's setup
set_input_delay -clock clk -max 1.0 [get_ports {access_* word_*}]
set_input_delay -clock clk -min 0.0 [get_ports {access_* word_*}]
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_output_delay -clock clk -max 2.0 [get_ports {residual_zero read_correction*}]
set_output_delay -clock clk -min 0.0 [get_ports {residual_zero read_correction*}]

set_max_transition 0.9 [current_design]
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_dfrbp_1 -pin Q [all_inputs]
set_load 0.010 [all_outputs]
