name,figure,value
pcs_port,bench_line_bits_per_cycle,40
pcs_port,bench_rx_latency_cycles,98
pcs_port,cell_area_um2,5012.43
pcs_port,core_area_um2,10613.1
pcs_port,die_area_um2,11089.7
pcs_port,excepted_endpoints,2
pcs_port,exceptions,5
pcs_port,hold_slack_ns,0.008047
pcs_port,max_delays_ns,0.9
pcs_port,period_ns,0.969697
pcs_port,power_mw,21.7099
pcs_port,setup_slack_ns,0.09517
pcs_port,synth_cells,35750
pcs_port,timed_endpoints,20381
pcs_port,wire_length_um,157803
pcs_top,bench_line_bits_per_cycle,40
pcs_top,bench_response_ns,56.2
pcs_top,cell_area_um2,3830.4
pcs_top,core_area_um2,80200.7
pcs_top,die_area_um2,81804.8
pcs_top,excepted_endpoints,1392
pcs_top,exceptions,17
pcs_top,hold_slack_ns,0.006065
pcs_top,max_delays_ns,0.9
pcs_top,period_ns,0.969697
pcs_top,power_mw,114.428
pcs_top,setup_slack_ns,0.17495
pcs_top,synth_cells,21207
pcs_top,timed_endpoints,18614
pcs_top,wire_length_um,174283
