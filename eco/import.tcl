# Import: the changed cones of the new netlist into release 1.0's final database.
# Reads the plan that eco/cones.py writes. New cells and nets take the new netlist's names with the prefix eco_,
# since the two synthesis runs number their gates alike. Registers keep their names. The old cones of the changed
# endpoints are then removed as far as nothing else reads them.
source flow/setup.tcl
source eco/common.tcl

read_kit
read_db $::env(RELEASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# registers by name without the synthesis suffix
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set registers [plain_name [lindex [split [$inst getName] \$] 0]] $inst
    }
}

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net "eco_[$inst getName]_[db_name $pin]"]
        $iterm connect $net
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

# the database net that a reference of the plan names
proc reference_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        port {
            set port [$::block findBTerm $name]
            if {$port eq "NULL"} {
                error "no port $name"
            }
            set net [$port getNet]
            if {$net eq "NULL"} {
                set net [new_net $name]
                $port connect $net
            }
            # past the port's own buffer and its hold padding, to where the logic reads it
            while {[llength [$net getITerms]] == 1} {
                set inst [[lindex [$net getITerms] 0] getInst]
                if {![regexp {^BUF} [[$inst getMaster] getName]]} break
                set net [[$inst findITerm Y] getNet]
            }
            return $net
        }
        register {
            if {![dict exists $::registers $name]} {
                error "no register $name in the database"
            }
            return [pin_net [dict get $::registers $name] $pin]
        }
        macro - gate - cell {
            return [pin_net [find_inst $name] $pin]
        }
        net {
            return [new_net [db_name "eco_$name"]]
        }
    }
    error "unknown reference $reference"
}

set plan [read_plan $::env(ECO_PLAN)]
set changed_nets {}
set old_nets {}

# new registers, clocked from the root of their own clock for now
foreach {name master clock} [dict get $plan new_register] {
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    dict set registers [lindex [split $name \$] 0] $inst
    [$inst findITerm CLK] connect [reference_net $clock]
}

# copied cone cells
foreach {name master connections} [dict get $plan cell] {
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name "eco_$name"]]
    foreach connection $connections {
        lassign $connection pin reference
        set net [reference_net $reference]
        [$inst findITerm $pin] connect $net
        dict set changed_nets [$net getName] 1
    }
}

# endpoints move to their new cones
foreach {endpoint reference} [dict get $plan endpoint] {
    lassign $endpoint kind name pin
    set net [reference_net $reference]
    dict set changed_nets [$net getName] 1
    if {$kind eq "port"} {
        set port [$block findBTerm $name]
        set old [$port getNet]
        if {$old eq $net} continue
        $port disconnect
        $port connect $net
    } else {
        if {$kind eq "register"} {
            set inst [dict get $registers $name]
        } else {
            set inst [find_inst $name]
        }
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old eq $net} continue
        $iterm disconnect
        $iterm connect $net
    }
    if {$old ne "NULL"} {
        dict set old_nets [$old getName] 1
        dict set changed_nets [$old getName] 1
    }
}

# registers that the new netlist no longer has leave their chains first
foreach name [dict get $plan removed_register] {
    set inst [find_inst $name]
    set scan_in [[$inst findITerm SI] getNet]
    set scan_out [[$inst findITerm QN] getNet]
    foreach iterm [$scan_out getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            $iterm disconnect
            $iterm connect $scan_in
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set old_nets [$net getName] 1
            dict set changed_nets [$net getName] 1
        }
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
}

# sweep of the cells left without a load
set removed {}
set work [dict keys $old_nets]
while {[llength $work] > 0} {
    set work [lassign $work name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [$net getBTerms]] > 0} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} continue
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set outputs [lmap iterm [$driver getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    set used 0
    foreach iterm $outputs {
        set output_net [$iterm getNet]
        if {$output_net ne "NULL" && $output_net ne $net && [llength [$output_net getITerms]] > 1} {
            set used 1
        }
    }
    if {$used} continue
    foreach iterm [$driver getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && ![$input_net isSpecial] && [$iterm isInputSignal]} {
            lappend work [$input_net getName]
            dict set changed_nets [$input_net getName] 1
        }
    }
    set output_nets [lmap iterm $outputs { expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]} }]
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach output_net $output_nets {
        if {[llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
            odb::dbNet_destroy $output_net
        }
    }
}

set added [llength [dict get $plan cell]]
set out [open $reports/eco_import.txt w]
puts $out "new registers [expr {[llength [dict get $plan new_register]] / 3}]"
puts $out "removed registers [llength [dict get $plan removed_register]]"
puts $out "cells copied [expr {$added / 3}]"
puts $out "endpoints moved [expr {[llength [dict get $plan endpoint]] / 2}]"
puts $out "cells removed [llength $removed]"
close $out
write_list $reports/eco_removed_cells.txt [lsort $removed]
write_list $reports/eco_changed_nets.txt [lsort [lmap name [dict keys $changed_nets] {
    expr {[$block findNet $name] eq "NULL" ? [continue] : $name}
}]]

save_stage eco_import

# The netlist for the check against the patched one leaves out the scan path, which the patched netlist lacks and
# whose readers of synchroniser stages the check would take for new clock-domain logic. The database is saved.
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] eco_check_tie]
set low [odb::dbNet_create $block eco_check_low]
[$tie findITerm L] connect $low
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        foreach pin {SI SE} {
            [$inst findITerm $pin] disconnect
            [$inst findITerm $pin] connect $low
        }
    }
}
set unloaded 1
while {$unloaded > 0} {
    set unloaded 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            incr unloaded
        }
    }
}

# fill and taps carry no logic
set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $physical_cells $master] && $master ni $physical} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $build/eco_import.v
