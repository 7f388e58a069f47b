source flow/setup.tcl

read_kit
read_db $build/eco.odb

# fillers, decaps and taps carry no logic
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $physical_cells $master] && $master ni $physical} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $build/route.v

# a functional copy without the scan outputs, for the equivalence proof
foreach port [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog -remove_cells $physical $build/route_functional.v
