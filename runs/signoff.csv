name,figure,value
dgr,bench_cycles,8225
dgr,bench_sustained_pct,99
dgr,cell_area_um2,6643.06
dgr,core_area_um2,22003.3
dgr,die_area_um2,22654.3
dgr,excepted_endpoints,620
dgr,exceptions,26
dgr,hold_slack_ns,0.010063
dgr,max_delays_ns,10.9375
dgr,period_ns,0.9375
dgr,power_mw,44.9261
dgr,setup_slack_ns,0.051461
dgr,synth_cells,33936
dgr,timed_endpoints,35344
dgr,wire_length_um,281981
dgr_1200,bench_cycles,8225
dgr_1200,bench_sustained_pct,99
dgr_1200,cell_area_um2,6716.26
dgr_1200,core_area_um2,22003.3
dgr_1200,die_area_um2,22654.3
dgr_1200,excepted_endpoints,620
dgr_1200,exceptions,26
dgr_1200,hold_slack_ns,0.010234
dgr_1200,max_delays_ns,10.8333
dgr_1200,period_ns,0.8333
dgr_1200,power_mw,49.6535
dgr_1200,setup_slack_ns,0.021492
dgr_1200,synth_cells,33967
dgr_1200,timed_endpoints,35344
dgr_1200,wire_length_um,329309
dgr_compact,bench_cycles,8225
dgr_compact,bench_sustained_pct,99
dgr_compact,cell_area_um2,6580.3
dgr_compact,core_area_um2,19872.7
dgr_compact,die_area_um2,20491.5
dgr_compact,excepted_endpoints,620
dgr_compact,exceptions,26
dgr_compact,hold_slack_ns,0.009915
dgr_compact,max_delays_ns,10.9375
dgr_compact,period_ns,0.9375
dgr_compact,power_mw,43.775
dgr_compact,setup_slack_ns,0.050201
dgr_compact,synth_cells,33936
dgr_compact,timed_endpoints,35356
dgr_compact,wire_length_um,288472
