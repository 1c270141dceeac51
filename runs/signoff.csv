name,figure,value
lanesboro,bench_engine_busy_pct,97
lanesboro,bench_retune_cycles,6
lanesboro,bench_transform_cycles,2354
lanesboro,bench_workload_end_ns,1.1564e+06
lanesboro,bench_workload_start_ns,296671
lanesboro,cell_area_um2,782621
lanesboro,core_area_um2,3.15524e+06
lanesboro,die_area_um2,6.23002e+06
lanesboro,excepted_endpoints,1158
lanesboro,exceptions,29
lanesboro,hold_slack_ns,0.037031
lanesboro,max_delays_ns,48.547
lanesboro,multicycles,35
lanesboro,period_ns,8.547
lanesboro,power_mw,68.0454
lanesboro,setup_slack_ns,0.199075
lanesboro,synth_cells,38611
lanesboro,timed_endpoints,50124
lanesboro,wire_length_um,2.64611e+06
