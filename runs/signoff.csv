name,figure,value
cgp,bench_events_per_cycle,1
cgp,bench_first_request_cycles,6
cgp,bench_hop_interval_cycles,3
cgp,bench_peak_lines_per_cycle,2
cgp,bench_same_bank_training_drops,3
cgp,bench_workload_end_ns,30440.6
cgp,bench_workload_start_ns,440.6
cgp,cell_area_um2,9342.48
cgp,core_area_um2,40955.2
cgp,die_area_um2,42828.5
cgp,excepted_endpoints,1922
cgp,exceptions,16
cgp,hold_slack_ns,0.008417
cgp,max_delays_ns,5.25
cgp,period_ns,1.25
cgp,power_mw,51.804
cgp,setup_slack_ns,0.294839
cgp,synth_cells,43888
cgp,timed_endpoints,53384
cgp,wire_length_um,585186
cgp_1g,bench_events_per_cycle,1
cgp_1g,bench_first_request_cycles,6
cgp_1g,bench_hop_interval_cycles,3
cgp_1g,bench_peak_lines_per_cycle,2
cgp_1g,bench_same_bank_training_drops,3
cgp_1g,bench_workload_end_ns,24370.5
cgp_1g,bench_workload_start_ns,370.5
cgp_1g,cell_area_um2,9342.48
cgp_1g,core_area_um2,40955.2
cgp_1g,die_area_um2,42828.5
cgp_1g,excepted_endpoints,1922
cgp_1g,exceptions,16
cgp_1g,hold_slack_ns,0.008417
cgp_1g,max_delays_ns,6.25
cgp_1g,period_ns,1
cgp_1g,power_mw,64.193
cgp_1g,setup_slack_ns,0.044839
cgp_1g,synth_cells,43888
cgp_1g,timed_endpoints,53384
cgp_1g,wire_length_um,585186
cgp_eco,bench_events_per_cycle,1
cgp_eco,bench_first_request_cycles,6
cgp_eco,bench_hop_interval_cycles,3
cgp_eco,bench_peak_lines_per_cycle,2
cgp_eco,bench_same_bank_training_drops,3
cgp_eco,bench_workload_end_ns,30440.6
cgp_eco,bench_workload_start_ns,440.6
cgp_eco,cell_area_um2,9342.48
cgp_eco,core_area_um2,40955.2
cgp_eco,die_area_um2,42828.5
cgp_eco,eco_cells_changed,0
cgp_eco,excepted_endpoints,1922
cgp_eco,exceptions,16
cgp_eco,hold_slack_ns,0.008407
cgp_eco,max_delays_ns,5.25
cgp_eco,period_ns,1.25
cgp_eco,power_mw,51.4171
cgp_eco,setup_slack_ns,0.265081
cgp_eco,synth_cells,43854
cgp_eco,timed_endpoints,53424
cgp_eco,wire_length_um,586560
cgp_eco_1g,bench_events_per_cycle,1
cgp_eco_1g,bench_first_request_cycles,6
cgp_eco_1g,bench_hop_interval_cycles,3
cgp_eco_1g,bench_peak_lines_per_cycle,2
cgp_eco_1g,bench_same_bank_training_drops,3
cgp_eco_1g,bench_workload_end_ns,24370.5
cgp_eco_1g,bench_workload_start_ns,370.5
cgp_eco_1g,cell_area_um2,9342.48
cgp_eco_1g,core_area_um2,40955.2
cgp_eco_1g,die_area_um2,42828.5
cgp_eco_1g,eco_cells_changed,0
cgp_eco_1g,excepted_endpoints,1922
cgp_eco_1g,exceptions,16
cgp_eco_1g,hold_slack_ns,0.008407
cgp_eco_1g,max_delays_ns,6.25
cgp_eco_1g,period_ns,1
cgp_eco_1g,power_mw,63.7078
cgp_eco_1g,setup_slack_ns,0.015081
cgp_eco_1g,synth_cells,43854
cgp_eco_1g,timed_endpoints,53424
cgp_eco_1g,wire_length_um,586560
