source flow/setup.tcl
source flow/scan.tcl

open_stage floorplan
set_dont_use $dont_use_cells

# sram clock schedule
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == $capture_master || ref_name == $bin_master" *] -filter "name == clk"]
set_clock_latency $sram_clock_offset $sram_clocks

global_placement -timing_driven -density $place_density

# spare cells
if {$spare_pitch > 0} {
    source flow/spares.tcl
}

# scan chains by location
lassign [stitch_scan_chains core_clk hclk $core_chains $host_chains {pps core_rst_n}] chains stages
set chain_report [open $reports/scan_chains.txt w]
puts $chain_report "registers that sample another clock or an asynchronous port, kept off chain ends: $stages"
puts $chain_report "chain  clock  flops"
foreach chain $chains {
    puts $chain_report [join $chain "  "]
}
close $chain_report

# a buffer at every port, chain ends included
# scan_clk is a clock in shift mode, which the port buffering passes over
buffer_ports
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_clk -buffer_name scan_clock_port -net_name scan_clock_port

# repair
# Cells that the global placer leaves over the macros, next to pins deep in a row, are legalized before
# timing repair, so that the repair sees the wires they really get.
estimate_parasitics -placement
# a 10% slew margin, because the scan_en tree ended 8% over the limit at sign-off without one
repair_design -case_ports -slew_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# reports
estimate_parasitics -placement
set summary [open $reports/place.txt w]
puts $summary [format "setup wns %.1f ps  tns %.1f ps  hold wns %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
puts $summary [vt_mix]
puts $summary [format "standard cell area %.1f um2" [cell_area]]
close $summary

# congestion, from a trial route that leaves the design as it is
set routable [check_routability -allow_congestion -report_file $reports/place_congestion.rpt]
set summary [open $reports/place.txt a]
puts $summary "routable without overflow: [expr {$routable ? "yes" : "no"}]"
puts $summary [format "after the trial route: setup wns %.1f ps" [sta::worst_slack -max]]
close $summary
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/place_paths.txt

save_stage place
