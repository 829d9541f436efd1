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
dgr_1200,bench_cycles,8225
dgr_1200,bench_sustained_pct,99
dgr_1200,cell_area_um2,6439.97
dgr_1200,core_area_um2,22003.3
dgr_1200,die_area_um2,22654.3
dgr_1200,excepted_endpoints,600
dgr_1200,exceptions,26
dgr_1200,hold_slack_ns,0.010034
dgr_1200,max_delays_ns,10.8333
dgr_1200,period_ns,0.8333
dgr_1200,power_mw,70.2366
dgr_1200,setup_slack_ns,0.033097
dgr_1200,synth_cells,33968
dgr_1200,timed_endpoints,35092
dgr_1200,wire_length_um,323374
