name,figure,value
dgr,bench_cycles,8225
dgr,bench_sustained_pct,99
dgr,cell_area_um2,6397.95
dgr,core_area_um2,22003.3
dgr,die_area_um2,22654.3
dgr,excepted_endpoints,600
dgr,exceptions,26
dgr,hold_slack_ns,0.010023
dgr,max_delays_ns,10.9375
dgr,period_ns,0.9375
dgr,power_mw,62.6336
dgr,setup_slack_ns,0.080525
dgr,synth_cells,33488
dgr,timed_endpoints,35092
dgr,wire_length_um,272706
