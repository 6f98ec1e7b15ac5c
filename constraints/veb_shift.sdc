# Scan shift mode of the bridge lookup block (times in ps, loads in fF)

# core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock at the shift rate, asynchronous to the core clock
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode holds test mode and the scan enable high: the reset synchronizers are bypassed,
# every clock gate is open and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM and register file macros have only a typical view, so they get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# scan chains, south; bits 0 to 6 shift on the core clock and bit 7 on the fabric clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 5000 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 5000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$fabric_clock -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_clock -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[7]}]

# header and decision links keep their functional budgets
set_input_delay {*}$core_clock -max 378 [get_ports {tx_hdr_valid tx_hdr_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {tx_hdr_valid tx_hdr_data[*]}]
set_output_delay {*}$core_clock -max 378 [get_ports tx_hdr_ready]
set_output_delay {*}$core_clock -min 0 [get_ports tx_hdr_ready]
set_input_delay {*}$core_clock -max 420 [get_ports {rx_hdr_valid rx_hdr_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {rx_hdr_valid rx_hdr_data[*]}]
set_output_delay {*}$core_clock -max 420 [get_ports rx_hdr_ready]
set_output_delay {*}$core_clock -min 0 [get_ports rx_hdr_ready]
set_output_delay {*}$core_clock -max 336 [get_ports {tx_dec_valid tx_dec_data[*] rx_dec_valid rx_dec_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {tx_dec_valid tx_dec_data[*] rx_dec_valid rx_dec_data[*]}]

# AHB-Lite, north
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric_clock -max 1250 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 1250 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

# core reset
# With test mode high, rst_n bypasses its synchronizer and resets the core registers directly.
# It is asserted asynchronously, so it is bounded to one shift period and has no hold check.
# The zero input delay gives the path a launching clock, without which the endpoints count as
# unconstrained.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# fabric reset into the core
# With test mode high, hresetn also resets the core end of the handshake directly. It is asserted
# asynchronously, so it is bounded to one shift period and has no hold relation to clk.
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]

# request and acknowledge handshake between the clocks
# The clocks stay asynchronous in shift mode; the handshake is bounded to one shift period in
# each direction and has no hold relation.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
