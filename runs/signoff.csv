name,figure,value
cachalote,bench_fe_cycles_per_event,1
cachalote,bench_report_latency_cycles,45007
cachalote,cell_area_um2,1.00593e+06
cachalote,core_area_um2,4.2479e+06
cachalote,die_area_um2,4.3401e+06
cachalote,excepted_endpoints,534
cachalote,exceptions,13
cachalote,hold_slack_ns,0.100549
cachalote,max_delays_ns,7.692
cachalote,period_ns,7.692
cachalote,power_mw,30.726
cachalote,setup_slack_ns,0.444908
cachalote,synth_cells,40422
cachalote,timed_endpoints,66154
cachalote,wire_length_um,3.81702e+06
