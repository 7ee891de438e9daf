name,figure,value
cgp,bench_events_per_cycle,1
cgp,bench_first_request_cycles,6
cgp,bench_hop_interval_cycles,3
cgp,bench_peak_lines_per_cycle,2
cgp,bench_same_bank_training_drops,3
cgp,bench_workload_end_ns,30440.6
cgp,bench_workload_start_ns,440.6
cgp,cell_area_um2,9400.5
cgp,core_area_um2,40955.2
cgp,die_area_um2,42828.5
cgp,excepted_endpoints,2144
cgp,exceptions,16
cgp,hold_slack_ns,0.007713
cgp,max_delays_ns,5.25
cgp,period_ns,1.25
cgp,power_mw,40.1493
cgp,setup_slack_ns,0.27219
cgp,synth_cells,43989
cgp,timed_endpoints,53978
cgp,wire_length_um,626081
cgp_1g,bench_events_per_cycle,1
cgp_1g,bench_first_request_cycles,6
cgp_1g,bench_hop_interval_cycles,3
cgp_1g,bench_peak_lines_per_cycle,2
cgp_1g,bench_same_bank_training_drops,3
cgp_1g,bench_workload_end_ns,24370.5
cgp_1g,bench_workload_start_ns,370.5
cgp_1g,cell_area_um2,9400.5
cgp_1g,core_area_um2,40955.2
cgp_1g,die_area_um2,42828.5
cgp_1g,excepted_endpoints,2144
cgp_1g,exceptions,16
cgp_1g,hold_slack_ns,0.007713
cgp_1g,max_delays_ns,6.25
cgp_1g,period_ns,1
cgp_1g,power_mw,49.6928
cgp_1g,setup_slack_ns,0.02219
cgp_1g,synth_cells,43989
cgp_1g,timed_endpoints,53978
cgp_1g,wire_length_um,626081
cgp_eco,bench_events_per_cycle,1
cgp_eco,bench_first_request_cycles,6
cgp_eco,bench_hop_interval_cycles,3
cgp_eco,bench_peak_lines_per_cycle,2
cgp_eco,bench_same_bank_training_drops,3
cgp_eco,bench_workload_end_ns,30440.6
cgp_eco,bench_workload_start_ns,440.6
cgp_eco,cell_area_um2,9400.5
cgp_eco,core_area_um2,40955.2
cgp_eco,die_area_um2,42828.5
cgp_eco,eco_cells_changed,0
cgp_eco,excepted_endpoints,2144
cgp_eco,exceptions,16
cgp_eco,hold_slack_ns,0.006983
cgp_eco,max_delays_ns,5.25
cgp_eco,period_ns,1.25
cgp_eco,power_mw,38.7239
cgp_eco,setup_slack_ns,0.273388
cgp_eco,synth_cells,44232
cgp_eco,timed_endpoints,54018
cgp_eco,wire_length_um,627449
cgp_eco_1g,bench_events_per_cycle,1
cgp_eco_1g,bench_first_request_cycles,6
cgp_eco_1g,bench_hop_interval_cycles,3
cgp_eco_1g,bench_peak_lines_per_cycle,2
cgp_eco_1g,bench_same_bank_training_drops,3
cgp_eco_1g,bench_workload_end_ns,24370.5
cgp_eco_1g,bench_workload_start_ns,370.5
cgp_eco_1g,cell_area_um2,9400.5
cgp_eco_1g,core_area_um2,40955.2
cgp_eco_1g,die_area_um2,42828.5
cgp_eco_1g,eco_cells_changed,0
cgp_eco_1g,excepted_endpoints,2144
cgp_eco_1g,exceptions,16
cgp_eco_1g,hold_slack_ns,0.006983
cgp_eco_1g,max_delays_ns,6.25
cgp_eco_1g,period_ns,1
cgp_eco_1g,power_mw,47.91
cgp_eco_1g,setup_slack_ns,0.023388
cgp_eco_1g,synth_cells,44232
cgp_eco_1g,timed_endpoints,54018
cgp_eco_1g,wire_length_um,627449
