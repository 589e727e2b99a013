# clock, the 25 MHz test clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift: the tester holds test_mode high and drives scan_en, which is left free so that its
# paths to the scan flops are timed at the shift period
set_case_analysis 1 [get_ports test_mode]
# the top passes its reset pin straight through in test mode, and the tester holds it released during shift
set_case_analysis 1 [get_ports rst_n]

# electrical
set_max_fanout 8 [current_design]
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# partition pins
# every pin is registered on both sides of the boundary, so the route across the top takes 60% of the
# period and the partition keeps the rest for its pin buffers and the wire to its registers
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set outside [expr {0.6 * 40.0}]
set_input_delay {*}$clk_reference -max $outside [all_inputs -no_clocks]
set_input_delay {*}$clk_reference -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$clk_reference -max $outside [all_outputs]
set_output_delay {*}$clk_reference -min 0.0 [all_outputs]

# sample banks
# The bank's Liberty has no check on A_BIST_EN, so the pin is no endpoint and takes no bound. The
# collar changes it only on a clock edge, a core reset's included, from a register beside the macro,
# and keeps the macro idle for a cycle on either side of each edge, so the whole cycle serves.
