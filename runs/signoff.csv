name,figure,value
dgr,bench_cycles,8225
dgr,bench_sustained_pct,99
dgr,cell_area_um2,6680.95
dgr,core_area_um2,22003.3
dgr,die_area_um2,22654.3
dgr,excepted_endpoints,604
dgr,exceptions,26
dgr,hold_slack_ns,0.010099
dgr,max_delays_ns,10.9375
dgr,period_ns,0.9375
dgr,power_mw,45.0174
dgr,setup_slack_ns,0.049121
dgr,synth_cells,34509
dgr,timed_endpoints,35318
dgr,wire_length_um,280581
dgr_1200,bench_cycles,8225
dgr_1200,bench_sustained_pct,99
dgr_1200,cell_area_um2,6690.32
dgr_1200,core_area_um2,22003.3
dgr_1200,die_area_um2,22654.3
dgr_1200,excepted_endpoints,604
dgr_1200,exceptions,26
dgr_1200,hold_slack_ns,0.010061
dgr_1200,max_delays_ns,10.8333
dgr_1200,period_ns,0.8333
dgr_1200,power_mw,49.6233
dgr_1200,setup_slack_ns,0.020685
dgr_1200,synth_cells,33942
dgr_1200,timed_endpoints,35316
dgr_1200,wire_length_um,328864
dgr_compact,bench_cycles,8225
dgr_compact,bench_sustained_pct,99
dgr_compact,cell_area_um2,6572.96
dgr_compact,core_area_um2,19872.7
dgr_compact,die_area_um2,20491.5
dgr_compact,excepted_endpoints,604
dgr_compact,exceptions,26
dgr_compact,hold_slack_ns,0.010317
dgr_compact,max_delays_ns,10.9375
dgr_compact,period_ns,0.9375
dgr_compact,power_mw,43.985
dgr_compact,setup_slack_ns,0.051198
dgr_compact,synth_cells,34509
dgr_compact,timed_endpoints,35306
dgr_compact,wire_length_um,285437
