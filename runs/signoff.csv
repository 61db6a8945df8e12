name,figure,value
append_reorder,bench_cycles,20653
append_reorder,bench_latency_cycles,5
append_reorder,bench_miss_throughput_pct,66.51
append_reorder,bench_throughput_pct,99.99
append_reorder,bench_wp_update_cycles,1
append_reorder,cell_area_um2,21488
append_reorder,core_area_um2,65300.3
append_reorder,die_area_um2,67546.1
append_reorder,excepted_endpoints,5864
append_reorder,exceptions,10
append_reorder,hold_slack_ns,0.002627
append_reorder,max_delays_ns,1.176
append_reorder,period_ns,1.176
append_reorder,power_mw,128.351
append_reorder,setup_slack_ns,0.010301
append_reorder,synth_cells,116446
append_reorder,timed_endpoints,124328
append_reorder,wire_length_um,1.52116e+06
