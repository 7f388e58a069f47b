# ECO stage on the routed database: the last timing misses.
# Both modes at the slow and fast corners, on wires extracted from the routed database. Where setup or hold falls
# below its floor (eco_setup_floor, eco_hold_floor), the misses are repaired in place: fill is taken out, the
# repair runs, the new and moved cells are legalised with every other cell locked, and the changed nets are routed
# again. With no miss the routed database passes unchanged. The stage saves its own database either way.
source flow/setup.tcl

open_scenes route
set_dont_use $dont_use_cells
foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
reread_constraints

set report [open $reports/eco.txt w]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts $report [format "before: setup wns %.1f ps, hold wns %.1f ps (both modes, SS and FF)" $setup $hold]

if {$setup < $eco_setup_floor || $hold < $eco_hold_floor} {
    set block [ord::get_db_block]
    set before [lmap inst [$block getInsts] { $inst getName }]
    remove_fillers
    global_route -start_incremental
    if {$setup < $eco_setup_floor} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {$hold < $eco_hold_floor} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    # only new and resized cells move
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] in $before} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64
    set fillers {}
    foreach flavour {L R SL} {
        foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            lappend fillers ${cell}_ASAP7_75t_$flavour
        }
    }
    filler_placement $fillers
    global_connect
    check_placement
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
    reread_constraints
    puts $report [format "after: setup wns %.1f ps, hold wns %.1f ps; %d cells added" \
        [sta::worst_slack -max] [sta::worst_slack -min] [expr {[llength [$block getInsts]] - [llength $before]}]]
} else {
    puts $report "no miss: the routed database passes unchanged"
    # the router's report of the routing that this stage keeps
    file copy -force $reports/route_drc.rpt $reports/eco_drc.rpt
}
close $report

save_stage eco
