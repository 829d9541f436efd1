name,figure,value
dgr,bench_cycles,8225
dgr,bench_sustained_pct,99
dgr,cell_area_um2,6522.81
dgr,core_area_um2,22003.3
dgr,die_area_um2,22654.3
dgr,excepted_endpoints,600
dgr,exceptions,26
dgr,hold_slack_ns,0.009786
dgr,max_delays_ns,10.9375
dgr,period_ns,0.9375
dgr,power_mw,62.8396
dgr,setup_slack_ns,0.04779
dgr,synth_cells,33488
dgr,timed_endpoints,35290
dgr,wire_length_um,275995
dgr_1200,bench_cycles,8225
dgr_1200,bench_sustained_pct,99
dgr_1200,cell_area_um2,6576.97
dgr_1200,core_area_um2,22003.3
dgr_1200,die_area_um2,22654.3
dgr_1200,excepted_endpoints,600
dgr_1200,exceptions,26
dgr_1200,hold_slack_ns,0.010063
dgr_1200,max_delays_ns,10.8333
dgr_1200,period_ns,0.8333
dgr_1200,power_mw,70.4989
dgr_1200,setup_slack_ns,0.036008
dgr_1200,synth_cells,33968
dgr_1200,timed_endpoints,35286
dgr_1200,wire_length_um,325577
dgr_1200_eco1,bench_cycles,8225
dgr_1200_eco1,bench_sustained_pct,99
dgr_1200_eco1,cell_area_um2,6576.97
dgr_1200_eco1,core_area_um2,22003.3
dgr_1200_eco1,die_area_um2,22654.3
dgr_1200_eco1,excepted_endpoints,604
dgr_1200_eco1,exceptions,28
dgr_1200_eco1,hold_slack_ns,0.010041
dgr_1200_eco1,max_delays_ns,10.8333
dgr_1200_eco1,period_ns,0.8333
dgr_1200_eco1,power_mw,70.4939
dgr_1200_eco1,setup_slack_ns,0.035474
dgr_1200_eco1,synth_cells,33913
dgr_1200_eco1,timed_endpoints,35294
dgr_1200_eco1,wire_length_um,326108
dgr_eco1,bench_cycles,8225
dgr_eco1,bench_sustained_pct,99
dgr_eco1,cell_area_um2,6522.81
dgr_eco1,core_area_um2,22003.3
dgr_eco1,die_area_um2,22654.3
dgr_eco1,excepted_endpoints,604
dgr_eco1,exceptions,28
dgr_eco1,hold_slack_ns,0.010103
dgr_eco1,max_delays_ns,10.9375
dgr_eco1,period_ns,0.9375
dgr_eco1,power_mw,62.8354
dgr_eco1,setup_slack_ns,0.04798
dgr_eco1,synth_cells,33470
dgr_eco1,timed_endpoints,35298
dgr_eco1,wire_length_um,276473
