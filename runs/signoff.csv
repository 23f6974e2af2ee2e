name,figure,value
ldv_top,bench_cycles_per_word,16
ldv_top,bench_latency_cycles,35
ldv_top,bench_samples_per_cycle,1
ldv_top,cell_area_um2,986039
ldv_top,core_area_um2,2.26481e+06
ldv_top,die_area_um2,2.3328e+06
ldv_top,excepted_endpoints,15324
ldv_top,exceptions,13
ldv_top,hold_slack_ns,0.095071
ldv_top,max_delays_ns,47.142
ldv_top,period_ns,7.142
ldv_top,power_mw,59.8645
ldv_top,setup_slack_ns,0.19516
ldv_top,synth_cells,47815
ldv_top,timed_endpoints,37018
ldv_top,wire_length_um,2.23307e+06
ldv_top_175,bench_cycles_per_word,16
ldv_top_175,bench_latency_cycles,35
ldv_top_175,bench_samples_per_cycle,1
ldv_top_175,cell_area_um2,996361
ldv_top_175,core_area_um2,2.26481e+06
ldv_top_175,die_area_um2,2.3328e+06
ldv_top_175,excepted_endpoints,15773
ldv_top_175,exceptions,14
ldv_top_175,hold_slack_ns,0.142509
ldv_top_175,max_delays_ns,57.142
ldv_top_175,period_ns,5.714
ldv_top_175,power_mw,74.9763
ldv_top_175,setup_slack_ns,0.267739
ldv_top_175,synth_cells,47815
ldv_top_175,timed_endpoints,37470
ldv_top_175,wire_length_um,2.23625e+06
ldv_top_eco1,bench_cycles_per_word,16
ldv_top_eco1,bench_latency_cycles,35
ldv_top_eco1,bench_samples_per_cycle,1
ldv_top_eco1,cell_area_um2,982900
ldv_top_eco1,core_area_um2,2.26481e+06
ldv_top_eco1,die_area_um2,2.3328e+06
ldv_top_eco1,excepted_endpoints,15322
ldv_top_eco1,exceptions,13
ldv_top_eco1,hold_slack_ns,0.11511
ldv_top_eco1,max_delays_ns,47.142
ldv_top_eco1,period_ns,7.142
ldv_top_eco1,power_mw,59.2887
ldv_top_eco1,setup_slack_ns,0.184055
ldv_top_eco1,synth_cells,47740
ldv_top_eco1,timed_endpoints,37017
ldv_top_eco1,wire_length_um,2.32512e+06
