source flow/setup.tcl

open_scenes cts
set_dont_use $dont_use_cells

# global route
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
reread_constraints
case_ports_free {func shift}
repair_design -slew_margin 10
case_ports_held {func shift}
set_mode func
sram_setup_for_repair
repair_timing -setup
sram_hold_for_repair
foreach {layer resistance capacitance} $route_hold_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
if {[llength $route_hold_layer_rc]} {
    estimate_parasitics -global_routing
}
repair_timing -hold -hold_margin $route_hold_margin
report_tns > $reports/route_scenes.txt
detailed_placement
global_route -start_incremental
global_route -end_incremental

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -droute_time_limit 2400
set fillers {}
foreach flavour {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement

# reports
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
reread_constraints
set summary [open $reports/route.txt w]
puts $summary [format "setup wns %.1f ps  tns %.1f ps  hold wns %.1f ps  tns %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $summary [vt_mix]
puts $summary [format "standard cell area %.1f um2" [cell_area]]
close $summary
# clock arrivals are measured by make clock-report, one corner a session: this session holds both corners
report_checks -path_delay max -group_path_count 20 -format end > $reports/route_endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/route_hold_endpoints.txt

save_stage route
