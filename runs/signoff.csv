name,figure,value
dgr,bench_cycles,8225
dgr,bench_sustained_pct,99
dgr,cell_area_um2,6566.55
dgr,core_area_um2,22003.3
dgr,die_area_um2,22654.3
dgr,excepted_endpoints,604
dgr,exceptions,26
dgr,hold_slack_ns,0.010119
dgr,max_delays_ns,10.9375
dgr,period_ns,0.9375
dgr,power_mw,43.7248
dgr,setup_slack_ns,0.079165
dgr,synth_cells,34509
dgr,timed_endpoints,35318
dgr,wire_length_um,280774
dgr_1200,bench_cycles,8225
dgr_1200,bench_sustained_pct,99
dgr_1200,cell_area_um2,6601.66
dgr_1200,core_area_um2,22003.3
dgr_1200,die_area_um2,22654.3
dgr_1200,excepted_endpoints,604
dgr_1200,exceptions,26
dgr_1200,hold_slack_ns,0.008457
dgr_1200,max_delays_ns,10.8333
dgr_1200,period_ns,0.8333
dgr_1200,power_mw,48.3827
dgr_1200,setup_slack_ns,0.025845
dgr_1200,synth_cells,33942
dgr_1200,timed_endpoints,35316
dgr_1200,wire_length_um,325772
dgr_compact,bench_cycles,8225
dgr_compact,bench_sustained_pct,99
dgr_compact,cell_area_um2,6559.09
dgr_compact,core_area_um2,19872.7
dgr_compact,die_area_um2,20491.5
dgr_compact,excepted_endpoints,604
dgr_compact,exceptions,26
dgr_compact,hold_slack_ns,0.008945
dgr_compact,max_delays_ns,10.9375
dgr_compact,period_ns,0.9375
dgr_compact,power_mw,43.5631
dgr_compact,setup_slack_ns,0.056178
dgr_compact,synth_cells,34509
dgr_compact,timed_endpoints,35306
dgr_compact,wire_length_um,287885
