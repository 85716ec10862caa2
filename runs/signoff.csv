name,figure,value
cachalote,bench_fe_cycles_per_event,1
cachalote,bench_report_latency_cycles,45007
cachalote,cell_area_um2,1.00606e+06
cachalote,core_area_um2,4.2479e+06
cachalote,die_area_um2,4.3401e+06
cachalote,excepted_endpoints,534
cachalote,exceptions,13
cachalote,hold_slack_ns,0.100561
cachalote,max_delays_ns,8.695
cachalote,period_ns,8.695
cachalote,power_mw,27.3976
cachalote,setup_slack_ns,1.09743
cachalote,synth_cells,39974
cachalote,timed_endpoints,66154
cachalote,wire_length_um,3.78219e+06
