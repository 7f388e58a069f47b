name,figure,value
lmu,bench_correlation_cycles,3102
lmu,bench_lanes,29
lmu,cell_area_um2,11150
lmu,core_area_um2,44367.6
lmu,correlation_cycles_at_24_lanes,3748.25
lmu,die_area_um2,46320.8
lmu,excepted_endpoints,1787
lmu,exceptions,13
lmu,hold_slack_ns,0.006734
lmu,max_delays_ns,2.5814
lmu,period_ns,0.7407
lmu,power_mw,264.19
lmu,setup_slack_ns,0.028268
lmu,synth_cells,66080
lmu,timed_endpoints,54968
lmu,wire_length_um,526193
