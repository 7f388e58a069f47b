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
lmu_1500,bench_correlation_cycles,3101
lmu_1500,bench_lanes,29
lmu_1500,cell_area_um2,11903.3
lmu_1500,core_area_um2,45161.2
lmu_1500,correlation_cycles_at_24_lanes,3747.04
lmu_1500,die_area_um2,47128
lmu_1500,excepted_endpoints,1931
lmu_1500,exceptions,13
lmu_1500,hold_slack_ns,0.012292
lmu_1500,max_delays_ns,2.4332
lmu_1500,period_ns,0.6666
lmu_1500,power_mw,287.961
lmu_1500,setup_slack_ns,0.025091
lmu_1500,synth_cells,69014
lmu_1500,timed_endpoints,58496
lmu_1500,wire_length_um,544015
lmu_1500_compact,bench_correlation_cycles,3101
lmu_1500_compact,bench_lanes,29
lmu_1500_compact,cell_area_um2,11937.5
lmu_1500_compact,core_area_um2,40017.9
lmu_1500_compact,correlation_cycles_at_24_lanes,3747.04
lmu_1500_compact,die_area_um2,41869.7
lmu_1500_compact,excepted_endpoints,1933
lmu_1500_compact,exceptions,13
lmu_1500_compact,hold_slack_ns,0.01216
lmu_1500_compact,max_delays_ns,2.4332
lmu_1500_compact,period_ns,0.6666
lmu_1500_compact,power_mw,121.416
lmu_1500_compact,setup_slack_ns,0.014095
lmu_1500_compact,synth_cells,69708
lmu_1500_compact,timed_endpoints,58588
lmu_1500_compact,wire_length_um,531309
lmu_1500_lp,bench_correlation_cycles,3101
lmu_1500_lp,bench_lanes,29
lmu_1500_lp,cell_area_um2,11949.5
lmu_1500_lp,core_area_um2,45161.2
lmu_1500_lp,correlation_cycles_at_24_lanes,3747.04
lmu_1500_lp,die_area_um2,47128
lmu_1500_lp,excepted_endpoints,1933
lmu_1500_lp,exceptions,13
lmu_1500_lp,hold_slack_ns,0.00864
lmu_1500_lp,max_delays_ns,2.4332
lmu_1500_lp,period_ns,0.6666
lmu_1500_lp,power_mw,121.968
lmu_1500_lp,setup_slack_ns,0.017479
lmu_1500_lp,synth_cells,69708
lmu_1500_lp,timed_endpoints,58588
lmu_1500_lp,wire_length_um,553577
lmu_1500_status,bench_correlation_cycles,3101
lmu_1500_status,bench_lanes,29
lmu_1500_status,cell_area_um2,11903.3
lmu_1500_status,core_area_um2,45161.2
lmu_1500_status,correlation_cycles_at_24_lanes,3747.04
lmu_1500_status,die_area_um2,47128
lmu_1500_status,excepted_endpoints,1933
lmu_1500_status,exceptions,13
lmu_1500_status,hold_slack_ns,0.012292
lmu_1500_status,max_delays_ns,2.4332
lmu_1500_status,period_ns,0.6666
lmu_1500_status,power_mw,287.962
lmu_1500_status,setup_slack_ns,0.025091
lmu_1500_status,synth_cells,69754
lmu_1500_status,timed_endpoints,58504
lmu_1500_status,wire_length_um,544226
lmu_1500_wide,bench_correlation_cycles,3101
lmu_1500_wide,bench_lanes,29
lmu_1500_wide,cell_area_um2,12178.7
lmu_1500_wide,core_area_um2,40017.9
lmu_1500_wide,correlation_cycles_at_24_lanes,3747.04
lmu_1500_wide,die_area_um2,41869.7
lmu_1500_wide,excepted_endpoints,1933
lmu_1500_wide,exceptions,13
lmu_1500_wide,hold_slack_ns,0.007749
lmu_1500_wide,max_delays_ns,2.4332
lmu_1500_wide,period_ns,0.6666
lmu_1500_wide,power_mw,108.738
lmu_1500_wide,setup_slack_ns,0.01799
lmu_1500_wide,synth_cells,71639
lmu_1500_wide,timed_endpoints,60323
lmu_1500_wide,wire_length_um,540334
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
