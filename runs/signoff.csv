name,figure,value
rsd_chip,bench_group_cycles,1020
rsd_chip,bench_latency_cycles,2056
rsd_chip,bench_latency_spread_cycles,0
rsd_chip,bench_solve_cycles,879
rsd_chip,cell_area_um2,990505
rsd_chip,core_area_um2,2.30783e+06
rsd_chip,die_area_um2,5.02453e+06
rsd_chip,excepted_endpoints,12266
rsd_chip,exceptions,19
rsd_chip,hold_slack_ns,0.078456
rsd_chip,latency_across_runs,0
rsd_chip,max_delays_ns,7.299
rsd_chip,period_ns,7.299
rsd_chip,power_mw,74.5891
rsd_chip,setup_slack_ns,0.17009
rsd_chip,synth_cells,36907
rsd_chip,timed_endpoints,30311
rsd_chip,wire_length_um,3.72053e+06
