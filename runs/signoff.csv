name,figure,value
dgr,bench_cycles,8225
dgr,bench_sustained_pct,99
dgr,cell_area_um2,6529.39
dgr,core_area_um2,22003.3
dgr,die_area_um2,22654.3
dgr,excepted_endpoints,604
dgr,exceptions,26
dgr,hold_slack_ns,0.009608
dgr,max_delays_ns,10.9375
dgr,period_ns,0.9375
dgr,power_mw,43.6204
dgr,setup_slack_ns,0.057565
dgr,synth_cells,33568
dgr,timed_endpoints,35318
dgr,wire_length_um,279386
dgr_1200,bench_cycles,8225
dgr_1200,bench_sustained_pct,99
dgr_1200,cell_area_um2,6576.79
dgr_1200,core_area_um2,22003.3
dgr_1200,die_area_um2,22654.3
dgr_1200,excepted_endpoints,604
dgr_1200,exceptions,26
dgr_1200,hold_slack_ns,0.01005
dgr_1200,max_delays_ns,10.8333
dgr_1200,period_ns,0.8333
dgr_1200,power_mw,48.3565
dgr_1200,setup_slack_ns,0.029057
dgr_1200,synth_cells,33862
dgr_1200,timed_endpoints,35322
dgr_1200,wire_length_um,320510
dgr_compact,bench_cycles,8225
dgr_compact,bench_sustained_pct,99
dgr_compact,cell_area_um2,6502.01
dgr_compact,core_area_um2,19872.7
dgr_compact,die_area_um2,20491.5
dgr_compact,excepted_endpoints,604
dgr_compact,exceptions,26
dgr_compact,hold_slack_ns,0.010119
dgr_compact,max_delays_ns,10.9375
dgr_compact,period_ns,0.9375
dgr_compact,power_mw,43.5242
dgr_compact,setup_slack_ns,0.054293
dgr_compact,synth_cells,33568
dgr_compact,timed_endpoints,35302
dgr_compact,wire_length_um,291066
