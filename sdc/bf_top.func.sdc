# clocks
create_clock -name clk -period 8.333 [get_ports clk]
# aclk is clk divided by two outside the block, rising on every other rising edge of clk. Its period is
# set to exactly twice that of clk (within its 16.667 ns limit) so that the two clocks keep one phase
# relation over any number of cycles
create_clock -name aclk -period 16.666 -waveform {0 8.333} [get_ports aclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk aclk}]

# divider clock-to-output by corner, from the integration notes (clocks)
set aclk_offsets [dict create slow {0.30 0.45} typical {0.20 0.30} fast {0.12 0.20}]
set corner slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
  set corner [dict get {slow_1p08V_125C slow typ_1p20V_25C typical fast_1p32V_m40C fast} $::env(SIGNOFF_CORNER)]
}
lassign [dict get $aclk_offsets $corner] early late
set_clock_latency -source -early $early [get_clocks aclk]
set_clock_latency -source -late $late [get_clocks aclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: scan and memory test off
set_case_analysis 0 [get_ports {test_mode scan_en bist_mode}]

# electrical
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports {smp_ready pix_valid pix_data[*] pix_last}]
set_load 0.050 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_load 0.020 [get_ports {scan_out[*] bist_done bist_fail}]

source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set aclk_reference [at_mean_arrival aclk]

# sample stream
set_input_delay {*}$clk_reference -max 3.3 [get_ports {smp_valid smp_first smp_data[*]}]
set_input_delay {*}$clk_reference -min 0.0 [get_ports {smp_valid smp_first smp_data[*]}]
set_output_delay {*}$clk_reference -max 3.3 [get_ports smp_ready]
set_output_delay {*}$clk_reference -min 0.0 [get_ports smp_ready]

# tile stream
set_input_delay {*}$clk_reference -max 3.75 [get_ports pix_ready]
set_input_delay {*}$clk_reference -min 0.0 [get_ports pix_ready]
set_output_delay {*}$clk_reference -max 3.75 [get_ports {pix_valid pix_data[*] pix_last}]
set_output_delay {*}$clk_reference -min 0.0 [get_ports {pix_valid pix_data[*] pix_last}]

# axi4-lite slave and interrupt
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$aclk_reference -max 8.3 $axi_inputs
set_input_delay {*}$aclk_reference -min 0.0 $axi_inputs
set_output_delay {*}$aclk_reference -max 8.3 $axi_outputs
set_output_delay {*}$aclk_reference -min 0.0 $axi_outputs

# test: static controls, memory test status, scan chains 0 to 18 on clk and 19 on aclk
set test_budget [expr {0.5 * 8.333}]
set aclk_scan_in [get_ports {scan_in[19]}]
set aclk_scan_out [get_ports {scan_out[19]}]
set clk_test_inputs [concat [get_ports {test_mode scan_en bist_mode}] \
  [lsearch -all -inline -not -exact [get_ports {scan_in[*]}] $aclk_scan_in]]
set clk_test_outputs [concat [get_ports {bist_done bist_fail}] \
  [lsearch -all -inline -not -exact [get_ports {scan_out[*]}] $aclk_scan_out]]
set_input_delay {*}$clk_reference -max $test_budget $clk_test_inputs
set_input_delay {*}$clk_reference -min 0.0 $clk_test_inputs
set_output_delay {*}$clk_reference -max $test_budget $clk_test_outputs
set_output_delay {*}$clk_reference -min 0.0 $clk_test_outputs
set_input_delay {*}$aclk_reference -max $test_budget $aclk_scan_in
set_input_delay {*}$aclk_reference -min 0.0 $aclk_scan_in
set_output_delay {*}$aclk_reference -max $test_budget $aclk_scan_out
set_output_delay {*}$aclk_reference -min 0.0 $aclk_scan_out

# resets
# against the clock's edge itself, not the registers' mean arrival, so that the bound below is the
# wire's alone
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock aclk 0.0 [get_ports aresetn]
# rst_n and aresetn are asynchronous and each enters its own synchronizer, so only the wire to the
# first stage is bounded and hold is not checked
set_max_delay 2.0 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]

# pixel banks
# The bank's Liberty has no check on A_BIST_EN, so the pin is no endpoint and takes no bound. The
# collar changes it only on a clock edge, a core reset's included, from a register beside the macro,
# and keeps the macro idle for a cycle on either side of each edge, so the whole cycle serves.
