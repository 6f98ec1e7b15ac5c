name,figure,value
veb,bench_latency_cycles,7
veb,bench_rx_cycles_per_header,2
veb,bench_tx_cycles_per_header,2
veb,cell_area_um2,6596.9
veb,cell_power_mw,4.9286
veb,core_area_um2,39704.5
veb,die_area_um2,41444.8
veb,excepted_endpoints,3986
veb,exceptions,18
veb,hold_slack_ns,0.005024
veb,max_delays_ns,10.84
veb,period_ns,0.84
veb,power_mw,60.9514
veb,setup_slack_ns,0.006333
veb,synth_cells,36482
veb,timed_endpoints,30929
veb,wire_length_um,576220
