# Repair: slew, setup and hold of the paths that the ECO changed, both modes at SS and FF, on placement estimates.
# Every start cell and every net that the ECO did not touch is held with dont_touch, so only new cells are sized
# and only new or changed nets get buffers. New cells are legalised with every other cell locked.
source flow/setup.tcl
source eco/common.tcl

open_scenes eco_clock
set_dont_use $dont_use_cells
set block [ord::get_db_block]

set changed [read_list $reports/eco_changed_nets.txt]
set touched {}
foreach name $changed {
    dict set touched $name 1
}
set new_registers {}
set plan [read_plan $::env(ECO_PLAN)]
foreach {name master source} [dict get $plan new_register] {
    dict set new_registers [db_name $name] 1
}
set start_cells {}
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]] && ![dict exists $new_registers [$inst getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        lappend start_cells $inst
    }
}
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]] && ![dict exists $new_registers [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# the resizer legalises around the cells that it sizes, so start cells are locked for the whole stage
foreach inst $start_cells {
    $inst setPlacementStatus LOCKED
}

estimate_parasitics -placement
set out [open $reports/eco_repair.txt w]
puts $out [format "before: setup %.1f ps, hold %.1f ps (both modes, SS and FF, placement estimates)" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
set before [llength [$block getInsts]]

# Placement estimates read the short scan links between new and old flops 3 to 8 ps better than extraction
# does, so hold is repaired here with a wider margin than the routed database's own ECO stage keeps.
set offset_hold_margin 15
# New loads on a start register's output slow its old paths, which met before with little to spare, so setup is
# repaired up to a margin: only buffers on the touched nets and new cells can win it back.
set offset_setup_margin 20
repair_design
repair_timing -setup -setup_margin $offset_setup_margin
repair_timing -hold -hold_margin $offset_hold_margin

# only new cells move
detailed_placement
foreach inst $start_cells {
    $inst setPlacementStatus PLACED
}
check_placement

# repair's own cells take the ECO's prefix, so that they are told from the start cells by name
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![string match eco_* [$inst getName]] && ![dict exists $new_registers [$inst getName]]} {
        $inst rename "eco_[$inst getName]"
    }
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    } else {
        lappend changed [$net getName]
    }
}
write_list $reports/eco_changed_nets.txt [lsort -unique $changed]

estimate_parasitics -placement
puts $out [format "after: setup %.1f ps, hold %.1f ps; %d cells added by repair" \
    [sta::worst_slack -max] [sta::worst_slack -min] [expr {[llength [$block getInsts]] - $before}]]
close $out

save_stage eco_repair
