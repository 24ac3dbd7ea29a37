name,figure,value
prattle_sic,bench_decision_latency_cycles,6
prattle_sic,bench_field_cycles,17844
prattle_sic,bench_rmw_latency_cycles,3
prattle_sic,cell_area_um2,592766
prattle_sic,core_area_um2,2.89277e+06
prattle_sic,die_area_um2,2.96507e+06
prattle_sic,excepted_endpoints,2361
prattle_sic,exceptions,13
prattle_sic,hold_slack_ns,0.152741
prattle_sic,max_delays_ns,37.82
prattle_sic,period_ns,12.82
prattle_sic,power_mw,121.168
prattle_sic,setup_slack_ns,0.724494
prattle_sic,synth_cells,38786
prattle_sic,timed_endpoints,35853
prattle_sic,wire_length_um,3.14577e+06
prattle_sic-eco,bench_decision_latency_cycles,6
prattle_sic-eco,bench_field_cycles,17844
prattle_sic-eco,bench_rmw_latency_cycles,3
prattle_sic-eco,cell_area_um2,595658
prattle_sic-eco,core_area_um2,2.89277e+06
prattle_sic-eco,die_area_um2,2.96507e+06
prattle_sic-eco,excepted_endpoints,2361
prattle_sic-eco,exceptions,13
prattle_sic-eco,hold_slack_ns,0.153112
prattle_sic-eco,max_delays_ns,37.82
prattle_sic-eco,period_ns,12.82
prattle_sic-eco,power_mw,121.186
prattle_sic-eco,setup_slack_ns,0.718233
prattle_sic-eco,synth_cells,40044
prattle_sic-eco,timed_endpoints,35853
prattle_sic-eco,wire_length_um,3.15443e+06
prattle_sic-fast,bench_decision_latency_cycles,6
prattle_sic-fast,bench_field_cycles,17844
prattle_sic-fast,bench_rmw_latency_cycles,3
prattle_sic-fast,cell_area_um2,561351
prattle_sic-fast,core_area_um2,2.89277e+06
prattle_sic-fast,die_area_um2,2.96507e+06
prattle_sic-fast,excepted_endpoints,2405
prattle_sic-fast,exceptions,13
prattle_sic-fast,hold_slack_ns,0.042503
prattle_sic-fast,max_delays_ns,36.63
prattle_sic-fast,period_ns,11.63
prattle_sic-fast,power_mw,115.46
prattle_sic-fast,setup_slack_ns,0.236172
prattle_sic-fast,synth_cells,42869
prattle_sic-fast,timed_endpoints,35870
prattle_sic-fast,wire_length_um,3.25301e+06
prattle_sic-lp,bench_decision_latency_cycles,6
prattle_sic-lp,bench_field_cycles,17844
prattle_sic-lp,bench_rmw_latency_cycles,3
prattle_sic-lp,cell_area_um2,543276
prattle_sic-lp,core_area_um2,2.89277e+06
prattle_sic-lp,die_area_um2,2.96507e+06
prattle_sic-lp,excepted_endpoints,2405
prattle_sic-lp,exceptions,13
prattle_sic-lp,hold_slack_ns,0.118985
prattle_sic-lp,max_delays_ns,37.82
prattle_sic-lp,period_ns,12.82
prattle_sic-lp,power_mw,108.658
prattle_sic-lp,setup_slack_ns,0.582999
prattle_sic-lp,synth_cells,39191
prattle_sic-lp,timed_endpoints,35870
prattle_sic-lp,wire_length_um,3.0868e+06
prattle_sic-metal,bench_decision_latency_cycles,6
prattle_sic-metal,bench_field_cycles,17844
prattle_sic-metal,bench_rmw_latency_cycles,3
prattle_sic-metal,cell_area_um2,595658
prattle_sic-metal,core_area_um2,2.89277e+06
prattle_sic-metal,die_area_um2,2.96507e+06
prattle_sic-metal,excepted_endpoints,2361
prattle_sic-metal,exceptions,13
prattle_sic-metal,hold_slack_ns,0.153112
prattle_sic-metal,max_delays_ns,37.82
prattle_sic-metal,period_ns,12.82
prattle_sic-metal,power_mw,121.186
prattle_sic-metal,setup_slack_ns,0.718233
prattle_sic-metal,synth_cells,39360
prattle_sic-metal,timed_endpoints,35853
prattle_sic-metal,wire_length_um,3.15476e+06
prattle_sic-square,bench_decision_latency_cycles,6
prattle_sic-square,bench_field_cycles,17844
prattle_sic-square,bench_rmw_latency_cycles,3
prattle_sic-square,cell_area_um2,554247
prattle_sic-square,core_area_um2,2.89262e+06
prattle_sic-square,die_area_um2,2.96449e+06
prattle_sic-square,excepted_endpoints,2356
prattle_sic-square,exceptions,13
prattle_sic-square,hold_slack_ns,0.112408
prattle_sic-square,max_delays_ns,37.82
prattle_sic-square,period_ns,12.82
prattle_sic-square,power_mw,109.065
prattle_sic-square,setup_slack_ns,0.746152
prattle_sic-square,synth_cells,38925
prattle_sic-square,timed_endpoints,35870
prattle_sic-square,wire_length_um,3.3454e+06
