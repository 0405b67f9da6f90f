name,figure,value
rsd_chip,bench_group_cycles,1020
rsd_chip,bench_latency_cycles,2056
rsd_chip,bench_latency_spread_cycles,0
rsd_chip,bench_solve_cycles,879
rsd_chip,cell_area_um2,983131
rsd_chip,core_area_um2,2.30783e+06
rsd_chip,die_area_um2,5.02453e+06
rsd_chip,excepted_endpoints,12423
rsd_chip,exceptions,19
rsd_chip,hold_slack_ns,0.054229
rsd_chip,latency_across_runs,0
rsd_chip,max_delays_ns,7.299
rsd_chip,period_ns,7.299
rsd_chip,power_mw,74.957
rsd_chip,setup_slack_ns,0.045801
rsd_chip,synth_cells,36971
rsd_chip,timed_endpoints,30313
rsd_chip,wire_length_um,3.63575e+06
rsd_chip_eco,bench_group_cycles,1020
rsd_chip_eco,bench_latency_cycles,2056
rsd_chip_eco,bench_latency_spread_cycles,0
rsd_chip_eco,bench_solve_cycles,879
rsd_chip_eco,cell_area_um2,983131
rsd_chip_eco,core_area_um2,2.30783e+06
rsd_chip_eco,die_area_um2,5.02453e+06
rsd_chip_eco,excepted_endpoints,12423
rsd_chip_eco,exceptions,19
rsd_chip_eco,hold_slack_ns,0.054229
rsd_chip_eco,latency_across_runs,0
rsd_chip_eco,max_delays_ns,7.299
rsd_chip_eco,period_ns,7.299
rsd_chip_eco,power_mw,74.96
rsd_chip_eco,setup_slack_ns,0.045909
rsd_chip_eco,synth_cells,36867
rsd_chip_eco,timed_endpoints,30313
rsd_chip_eco,wire_length_um,3.6416e+06
