name,figure,value
cachalote,bench_fe_cycles_per_event,1
cachalote,bench_report_latency_cycles,45008
cachalote,cell_area_um2,945834
cachalote,core_area_um2,4.21032e+06
cachalote,die_area_um2,4.30161e+06
cachalote,excepted_endpoints,540
cachalote,exceptions,13
cachalote,hold_slack_ns,0.014244
cachalote,max_delays_ns,8.695
cachalote,period_ns,8.695
cachalote,power_mw,52.1842
cachalote,setup_slack_ns,0.412548
cachalote,synth_cells,42671
cachalote,timed_endpoints,37880
cachalote,wire_length_um,3.70151e+06
