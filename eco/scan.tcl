# Scan: new flip-flops become scan flip-flops and join a chain of their own clock.
# Each new flop takes scan_en from the buffer of its nearest scan flop, and is put into the chain right after the
# nearest scan flop of the same clock, so that no chain gets a long wire and every chain keeps its ends.
source flow/setup.tcl
source eco/common.tcl

read_kit
read_db $build/eco_place.odb
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]
set db [ord::get_db]

set plain {}
set chained {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master]} {
        lappend plain $inst
    } elseif {[string match SDF* $master] && [[$inst findITerm SI] getNet] ne "NULL"} {
        lappend chained $inst
    }
}

# a buffer on a scan link, so that hold repair has a net of the ECO's own to pad
proc scan_link {from_net to_iterm} {
    set block [ord::get_db_block]
    set inst [$to_iterm getInst]
    incr ::scan_links
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_link_buffer] "eco_scan_buffer_$::scan_links"]
    set net [odb::dbNet_create $block "eco_scan_link_$::scan_links"]
    [$buffer findITerm A] connect $from_net
    [$buffer findITerm Y] connect $net
    $to_iterm disconnect
    $to_iterm connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# the clock of each chained flop, from the timer
set clocks {}
foreach inst $chained {
    set cell [sta::db_inst_to_sta $inst]
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    dict set clocks $inst [get_full_name [lindex [get_property $pin clocks] 0]]
}

set changed [read_list $reports/eco_changed_nets.txt]
set scan_link_buffer BUFx2_ASAP7_75t_R
set scan_links 0
set swapped {}
foreach inst $plain {
    set name [$inst getName]
    set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set cell [sta::db_inst_to_sta $inst]
    set clock [get_full_name [lindex [get_property [get_pins -of_objects $cell -filter "name == CLK"] clocks] 0]]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus PLACED

    # nearest chained flop of the same clock
    set nearest ""
    set best 0
    dict for {other other_clock} $clocks {
        if {$other_clock ne $clock} continue
        set d [distance $scan $other]
        if {$nearest eq "" || $d < $best} {
            set nearest $other
            set best $d
        }
    }
    if {$nearest eq ""} {
        error "no chained flop on clock $clock for $name"
    }

    set enable [[$nearest findITerm SE] getNet]
    [$scan findITerm SE] connect $enable

    # into the chain right after the nearest flop, or before it where it ends its chain
    set after_net [[$nearest findITerm QN] getNet]
    set next ""
    foreach iterm [$after_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set next $iterm
        }
    }
    set output [[$scan findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block [db_name "eco_scan_$name"]]
        [$scan findITerm QN] connect $output
    }
    if {$next ne ""} {
        set from $after_net
        set to $next
    } else {
        set from [[$nearest findITerm SI] getNet]
        set to [$nearest findITerm SI]
    }
    lappend changed [$from getName] [$output getName]
    [$scan findITerm SI] connect $from
    lappend changed [[scan_link $from [$scan findITerm SI]] getName]
    lappend changed [[scan_link $output $to] getName]
    dict set clocks $scan $clock
    lappend changed [$enable getName]
    lappend swapped $name
}
write_list $reports/eco_changed_nets.txt [lsort -unique $changed]

# scan flops are wider than plain ones, so the new cells are legalised again with every start cell fixed
set new_cells {}
foreach name $swapped {
    dict set new_cells $name 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]]
        && ![dict exists $new_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# the scan flop that a net reaches, through the buffers that repair put on the chain
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set flop [next_flop [$output getNet]]
                    if {$flop ne ""} {
                        return $flop
                    }
                }
            }
        }
    }
    return ""
}

# chain lengths, traced from each scan_in port
set out [open $reports/scan_chains.txt w]
puts $out "new flops added to chains: [llength $swapped]"
puts $out "chain  clock  flops"
for {set index 0} {$index < $core_chains + $host_chains} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set clock ""
    while {1} {
        set flop [next_flop $net]
        if {$flop eq ""} break
        incr length
        if {$clock eq ""} {
            set clock [dict get $clocks $flop]
        } elseif {[dict get $clocks $flop] ne $clock} {
            error "chain $index mixes $clock and [dict get $clocks $flop] at [$flop getName]"
        }
        set net [[$flop findITerm QN] getNet]
    }
    puts $out "$index  $clock  $length"
}
close $out

save_stage eco_scan
