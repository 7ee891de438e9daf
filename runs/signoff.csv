name,figure,value
cgp,bench_events_per_cycle,1
cgp,bench_first_request_cycles,6
cgp,bench_hop_interval_cycles,3
cgp,bench_peak_lines_per_cycle,2
cgp,bench_same_bank_training_drops,3
cgp,bench_workload_end_ns,30440.6
cgp,bench_workload_start_ns,440.6
cgp,cell_area_um2,9432.15
cgp,core_area_um2,40955.2
cgp,die_area_um2,42828.5
cgp,excepted_endpoints,1922
cgp,exceptions,16
cgp,hold_slack_ns,0.000628
cgp,max_delays_ns,5.25
cgp,period_ns,1.25
cgp,power_mw,51.1915
cgp,setup_slack_ns,0.098382
cgp,synth_cells,43888
cgp,timed_endpoints,53168
cgp,wire_length_um,564408
