name,figure,value
vicosa_cbr,bench_commits_per_cycle,1
vicosa_cbr,bench_latency_cycles,28
vicosa_cbr,cell_area_um2,17433
vicosa_cbr,core_area_um2,39271.5
vicosa_cbr,die_area_um2,41050
vicosa_cbr,excepted_endpoints,6216
vicosa_cbr,exceptions,17
vicosa_cbr,hold_slack_ns,0.006764
vicosa_cbr,max_delays_ns,20.7778
vicosa_cbr,period_ns,0.88889
vicosa_cbr,power_mw,119.001
vicosa_cbr,setup_slack_ns,0.057312
vicosa_cbr,synth_cells,97175
vicosa_cbr,timed_endpoints,100188
vicosa_cbr,wire_length_um,738354
vicosa_cbr-eco1,bench_commits_per_cycle,1
vicosa_cbr-eco1,bench_latency_cycles,28
vicosa_cbr-eco1,cell_area_um2,17491.2
vicosa_cbr-eco1,core_area_um2,39271.5
vicosa_cbr-eco1,die_area_um2,41050
vicosa_cbr-eco1,excepted_endpoints,6352
vicosa_cbr-eco1,exceptions,17
vicosa_cbr-eco1,hold_slack_ns,0.006102
vicosa_cbr-eco1,max_delays_ns,20.7778
vicosa_cbr-eco1,period_ns,0.88889
vicosa_cbr-eco1,power_mw,119.16
vicosa_cbr-eco1,setup_slack_ns,0.057312
vicosa_cbr-eco1,synth_cells,97614
vicosa_cbr-eco1,timed_endpoints,100464
vicosa_cbr-eco1,wire_length_um,747971
vicosa_cbr_1250,bench_commits_per_cycle,1
vicosa_cbr_1250,bench_latency_cycles,28
vicosa_cbr_1250,cell_area_um2,17645.6
vicosa_cbr_1250,core_area_um2,34422.7
vicosa_cbr_1250,die_area_um2,36089.7
vicosa_cbr_1250,excepted_endpoints,6352
vicosa_cbr_1250,exceptions,17
vicosa_cbr_1250,hold_slack_ns,0.01083
vicosa_cbr_1250,max_delays_ns,20.6
vicosa_cbr_1250,period_ns,0.8
vicosa_cbr_1250,power_mw,128.421
vicosa_cbr_1250,setup_slack_ns,0.038012
vicosa_cbr_1250,synth_cells,97396
vicosa_cbr_1250,timed_endpoints,100464
vicosa_cbr_1250,wire_length_um,697109
vicosa_cbr_1250_lp,bench_commits_per_cycle,1
vicosa_cbr_1250_lp,bench_latency_cycles,30
vicosa_cbr_1250_lp,cell_area_um2,17382.1
vicosa_cbr_1250_lp,core_area_um2,34422.7
vicosa_cbr_1250_lp,die_area_um2,36089.7
vicosa_cbr_1250_lp,excepted_endpoints,7691
vicosa_cbr_1250_lp,exceptions,17
vicosa_cbr_1250_lp,hold_slack_ns,0.011781
vicosa_cbr_1250_lp,max_delays_ns,20.6
vicosa_cbr_1250_lp,period_ns,0.8
vicosa_cbr_1250_lp,power_mw,86.8418
vicosa_cbr_1250_lp,setup_slack_ns,0.017168
vicosa_cbr_1250_lp,synth_cells,79223
vicosa_cbr_1250_lp,timed_endpoints,111350
vicosa_cbr_1250_lp,wire_length_um,713471
vicosa_cbr_compact,bench_commits_per_cycle,1
vicosa_cbr_compact,bench_latency_cycles,28
vicosa_cbr_compact,cell_area_um2,17383.1
vicosa_cbr_compact,core_area_um2,34422.7
vicosa_cbr_compact,die_area_um2,36089.7
vicosa_cbr_compact,excepted_endpoints,6352
vicosa_cbr_compact,exceptions,17
vicosa_cbr_compact,hold_slack_ns,0.003228
vicosa_cbr_compact,max_delays_ns,20.7778
vicosa_cbr_compact,period_ns,0.88889
vicosa_cbr_compact,power_mw,118.733
vicosa_cbr_compact,setup_slack_ns,0.062252
vicosa_cbr_compact,synth_cells,96195
vicosa_cbr_compact,timed_endpoints,100464
vicosa_cbr_compact,wire_length_um,700485
