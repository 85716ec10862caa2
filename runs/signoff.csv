name,figure,value
cachalote,bench_fe_cycles_per_event,1
cachalote,bench_report_latency_cycles,45007
cachalote,cell_area_um2,971221
cachalote,core_area_um2,4.2479e+06
cachalote,die_area_um2,4.3401e+06
cachalote,excepted_endpoints,532
cachalote,exceptions,11
cachalote,hold_slack_ns,0.121039
cachalote,max_delays_ns,8.695
cachalote,period_ns,8.695
cachalote,power_mw,54.933
cachalote,setup_slack_ns,1.05728
cachalote,synth_cells,43391
cachalote,timed_endpoints,38636
cachalote,wire_length_um,3.62374e+06
