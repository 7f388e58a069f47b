# Routing: the nets that the ECO changed are routed again, the rest keep their wires.
# The global router updates the guides of the nets whose wires are taken out within its incremental session, and
# the detailed router loads every sound wire and routes only what is open.
source flow/setup.tcl
source eco/common.tcl

read_kit
read_db $build/eco_repair.odb
read_sdc $::env(FUNC_SDC)
set_wire_values
set block [ord::get_db_block]

set changed [read_list $reports/eco_changed_nets.txt]
global_route -start_incremental
set rerouted 0
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
    # a net is routed again once its pins are touched inside the session
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64

set fillers {}
foreach flavour {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement

set out [open $reports/eco_route.txt w]
puts $out "changed nets [llength $changed], of which had wires [expr {$rerouted}]"
close $out

save_stage route
