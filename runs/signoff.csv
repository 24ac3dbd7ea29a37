name,figure,value
prattle_sic,bench_decision_latency_cycles,6
prattle_sic,bench_field_cycles,17844
prattle_sic,bench_rmw_latency_cycles,3
prattle_sic,cell_area_um2,596251
prattle_sic,core_area_um2,2.89277e+06
prattle_sic,die_area_um2,2.96507e+06
prattle_sic,excepted_endpoints,2358
prattle_sic,exceptions,13
prattle_sic,hold_slack_ns,0.179617
prattle_sic,max_delays_ns,37.82
prattle_sic,period_ns,12.82
prattle_sic,power_mw,121.996
prattle_sic,setup_slack_ns,0.452715
prattle_sic,synth_cells,38786
prattle_sic,timed_endpoints,35852
prattle_sic,wire_length_um,3.10776e+06
