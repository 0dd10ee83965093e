name,figure,value
saluda,bench_estimate_latency_cycles,5464
saluda,cell_area_um2,1.01944e+06
saluda,core_area_um2,3.23553e+06
saluda,die_area_um2,3.29342e+06
saluda,excepted_endpoints,518
saluda,exceptions,15
saluda,hold_slack_ns,0.059806
saluda,max_delays_ns,47.348
saluda,period_ns,7.348
saluda,power_mw,93.9765
saluda,setup_slack_ns,0.338483
saluda,synth_cells,42001
saluda,timed_endpoints,63215
saluda,wire_length_um,5.31519e+06
saluda_compact,bench_estimate_latency_cycles,5464
saluda_compact,cell_area_um2,1.01658e+06
saluda_compact,core_area_um2,2.57391e+06
saluda_compact,die_area_um2,2.62549e+06
saluda_compact,excepted_endpoints,518
saluda_compact,exceptions,15
saluda_compact,hold_slack_ns,0.057542
saluda_compact,max_delays_ns,47.348
saluda_compact,period_ns,7.348
saluda_compact,power_mw,90.7847
saluda_compact,setup_slack_ns,0.315245
saluda_compact,synth_cells,42001
saluda_compact,timed_endpoints,63199
saluda_compact,wire_length_um,4.96722e+06
saluda_eco1,bench_estimate_latency_cycles,5464
saluda_eco1,cell_area_um2,1.07366e+06
saluda_eco1,core_area_um2,3.23553e+06
saluda_eco1,die_area_um2,3.29342e+06
saluda_eco1,excepted_endpoints,510
saluda_eco1,exceptions,15
saluda_eco1,hold_slack_ns,0.085453
saluda_eco1,max_delays_ns,47.348
saluda_eco1,period_ns,7.348
saluda_eco1,power_mw,113.151
saluda_eco1,setup_slack_ns,0.250629
saluda_eco1,synth_cells,42956
saluda_eco1,timed_endpoints,63503
saluda_eco1,wire_length_um,5.18728e+06
