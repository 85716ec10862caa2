name,figure,value
cachalote,bench_fe_cycles_per_event,1
cachalote,bench_report_latency_cycles,45081
cachalote,cell_area_um2,1.08026e+06
cachalote,core_area_um2,4.2479e+06
cachalote,die_area_um2,4.3401e+06
cachalote,excepted_endpoints,534
cachalote,exceptions,13
cachalote,hold_slack_ns,0.110399
cachalote,max_delays_ns,7.692
cachalote,period_ns,7.692
cachalote,power_mw,30.6762
cachalote,setup_slack_ns,0.382816
cachalote,synth_cells,45696
cachalote,timed_endpoints,69362
cachalote,wire_length_um,4.20795e+06
cachalote_compact,bench_fe_cycles_per_event,1
cachalote_compact,bench_report_latency_cycles,45081
cachalote_compact,cell_area_um2,1.07571e+06
cachalote_compact,core_area_um2,3.8078e+06
cachalote_compact,die_area_um2,3.89645e+06
cachalote_compact,excepted_endpoints,534
cachalote_compact,exceptions,13
cachalote_compact,hold_slack_ns,0.097277
cachalote_compact,max_delays_ns,7.692
cachalote_compact,period_ns,7.692
cachalote_compact,power_mw,29.8763
cachalote_compact,setup_slack_ns,0.439108
cachalote_compact,synth_cells,45696
cachalote_compact,timed_endpoints,69362
cachalote_compact,wire_length_um,4.10711e+06
