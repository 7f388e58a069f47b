source flow/setup.tcl

open_stage place
set_dont_use $dont_use_cells

# sram clock schedule
# The ideal latency on the sram clock pins is built into the tree as early arrival and then dropped.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == $capture_master || ref_name == $bin_master" *] -filter "name == clk"]
set_clock_latency $sram_clock_offset $sram_clocks

# clock trees
# The clock muxes are not copied, so that one cell drives each tree and the host tree can be delayed at its root.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -max_skew $clock_max_skew -latency_as_skew -no_gate_clones \
    -distance_between_buffers $clock_buffer_distance {*}$clock_tree_options

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# hclk tree delay
# In shift mode both trees carry scan_clk, so the host tree is delayed at its root to the mean of the core
# tree. Paths between the two domains and the tester ports then hold without padding buffers.
set host_root [get_full_name [get_nets -of_objects [get_pins u_host_clock_mux.u_mux/Y]]]
estimate_parasitics -placement
set delays {}
while {[llength $delays] < 16 && [register_mean core_clk] - [register_mean hclk] > 12} {
    lappend delays [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $host_root -buffer_name host_clock_delay -net_name host_clock_delay]
    estimate_parasitics -placement
}
if {[llength $delays]} {
    set_dont_touch $delays
}

# repair
estimate_parasitics -placement
case_ports_free {""}
repair_design -slew_margin 10
case_ports_held {""}
sram_setup_for_repair
repair_timing -setup
sram_hold_for_repair
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement

# reports
estimate_parasitics -placement
set summary [open $reports/cts.txt w]
puts $summary [format "setup wns %.1f ps  tns %.1f ps  hold wns %.1f ps  tns %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $summary [vt_mix]
puts $summary [format "standard cell area %.1f um2" [cell_area]]
puts $summary "host tree delayed by [llength $delays] buffers"
close $summary
file delete $reports/cts_clocks.txt
report_clock_arrivals core_clk $reports/cts_clocks.txt
report_clock_arrivals hclk $reports/cts_clocks.txt
report_clock_skew > $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/cts_endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/cts_hold_endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $reports/cts_paths.txt

save_stage cts
