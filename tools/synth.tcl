set top $::env(TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)

set_thread_count $::env(SYNTH_THREADS)

foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

# flops in lvt only, none without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFASR* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL}

# keep registers as written, for the rtl check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top $top -include $::env(RTL_INCLUDE) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
# port budgets count from the mean clock arrival at the registers, so the tree to come adds nothing to port paths
set_clock_latency 0 [get_clocks {core_clk hclk}]

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $reports/results.txt
report_estimate > $reports/estimate.txt
report_cell_usage -flat > $reports/cells.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 > $reports/paths.txt
write_netlist $netlist
