name,figure,value
append_reorder,bench_cycles,20444
append_reorder,bench_latency_cycles,5
append_reorder,bench_miss_throughput_pct,66.59
append_reorder,bench_throughput_pct,99.99
append_reorder,bench_wp_update_cycles,1
append_reorder,cell_area_um2,23314.4
append_reorder,core_area_um2,65300.3
append_reorder,die_area_um2,67546.1
append_reorder,excepted_endpoints,6638
append_reorder,exceptions,10
append_reorder,hold_slack_ns,0.002049
append_reorder,max_delays_ns,1.176
append_reorder,period_ns,1.176
append_reorder,power_mw,129.789
append_reorder,setup_slack_ns,0.002492
append_reorder,synth_cells,127465
append_reorder,timed_endpoints,130892
append_reorder,wire_length_um,1.6536e+06
