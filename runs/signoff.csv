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
lmu_offset,bench_correlation_cycles,3101
lmu_offset,bench_lanes,29
lmu_offset,cell_area_um2,11382.6
lmu_offset,core_area_um2,44367.6
lmu_offset,correlation_cycles_at_24_lanes,3747.04
lmu_offset,die_area_um2,46320.8
lmu_offset,excepted_endpoints,1931
lmu_offset,exceptions,13
lmu_offset,hold_slack_ns,0.00557
lmu_offset,max_delays_ns,2.5814
lmu_offset,period_ns,0.7407
lmu_offset,power_mw,264.578
lmu_offset,setup_slack_ns,0.024375
lmu_offset,synth_cells,66508
lmu_offset,timed_endpoints,55780
lmu_offset,wire_length_um,553883
