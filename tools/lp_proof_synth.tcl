set_thread_count $::env(PROOF_THREADS)

foreach library $::env(PROOF_LIBS) {
    read_liberty $library
}

# the flow's cell choice and register policy, so that registers pair by name with the source
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFASR* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top lmu -include $::env(PROOF_RTL) {*}$::env(PROOF_FILES)
read_sdc -read_dir /opt/signoff $::env(PROOF_SDC)
set_clock_latency 0 [get_clocks {core_clk hclk}]

synthesize -effort medium -stages $::env(PROOF_STAGES)

report_cell_usage -flat > $::env(PROOF_REPORTS)/cells.txt
write_netlist $::env(PROOF_NETLIST)
