# Functional mode of the bridge lookup block (times in ps, loads in fF)

# core clock
create_clock -name clk -period 840 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock, asynchronous to the core clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan is off in functional mode: the scan enable and the test mode input are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM and register file macros have only a typical view, so they get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# transmit header link, west
set_input_delay {*}$core_clock -max 378 [get_ports {tx_hdr_valid tx_hdr_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {tx_hdr_valid tx_hdr_data[*]}]
set_output_delay {*}$core_clock -max 378 [get_ports tx_hdr_ready]
set_output_delay {*}$core_clock -min 0 [get_ports tx_hdr_ready]

# receive header link, east
set_input_delay {*}$core_clock -max 420 [get_ports {rx_hdr_valid rx_hdr_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {rx_hdr_valid rx_hdr_data[*]}]
set_output_delay {*}$core_clock -max 420 [get_ports rx_hdr_ready]
set_output_delay {*}$core_clock -min 0 [get_ports rx_hdr_ready]

# decision links, west and east
set_output_delay {*}$core_clock -max 336 [get_ports {tx_dec_valid tx_dec_data[*] rx_dec_valid rx_dec_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {tx_dec_valid tx_dec_data[*] rx_dec_valid rx_dec_data[*]}]

# scan ports, south; the core clock's chains use bits 0 to 6 and the fabric clock's chain bit 7
set_input_delay {*}$core_clock -max 420 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_clock -max 420 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$fabric_clock -max 1250 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_clock -max 1250 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[7]}]

# AHB-Lite, north
# hresetn may fall at any time but rises on an hclk edge. It reaches only the slave's reset sample
# register, so its input delay times the release like the other inputs.
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric_clock -max 1250 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 1250 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

# core reset
# rst_n is asserted asynchronously and only enters the reset synchronizer, so its delay is
# bounded to one core period and it has no hold check. The zero input delay gives the path a
# launching clock, without which the endpoint counts as unconstrained.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_max_delay 840 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# request and acknowledge handshake between the clocks
# The request, acknowledge and their held address and data pass through two-stage synchronizers
# or are sampled only after one, so each direction is bounded to one core period and has no hold
# relation.
set_max_delay 840 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 840 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
