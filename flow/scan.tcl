proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc scan_area {inst} {
    set master [$inst getMaster]
    if {[dict exists $::scan_twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $::scan_twins [$master getName]]]
    }
    return [$master getArea]
}

# Each plain flop is replaced by its scan twin under the same name, with SE on scan_en and SI left open for stitching.
proc replace_scan_flops {} {
    set block [ord::get_db_block]
    set enable [port_net scan_en]
    set count 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $plain]} continue
        set twin [[ord::get_db] findMaster [dict get $::scan_twins $plain]]
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        incr count
    }
    return $count
}

proc is_scan_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

proc is_inverter_or_buffer {inst} {
    regexp {^(INV|BUF)} [[$inst getMaster] getName]
}

# The register or port that a data pin reads, through buffers and inverters.
proc data_source {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list port [$port getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        if {[[$driver getMaster] isSequential]} {
            return [list register $driver]
        }
        if {![is_inverter_or_buffer $driver]} {
            return {}
        }
        set net [[lindex [lmap iterm [$driver getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }] 0] getNet]
    }
    return {}
}

proc domain_of {domains inst} {
    dict for {clock members} $domains {
        if {[dict exists $members $inst]} {
            return $clock
        }
    }
    return ""
}

# A register that samples another clock's register or an asynchronous port is a synchroniser's first stage.
proc first_stages {domains asynchronous_ports} {
    set found {}
    dict for {clock members} $domains {
        foreach inst [dict keys $members] {
            set source [data_source $inst]
            lassign $source kind what
            if {($kind eq "port" && $what in $asynchronous_ports)
                || ($kind eq "register" && [domain_of $domains $what] ni [list $clock ""])} {
                dict set found $inst 1
            }
        }
    }
    return $found
}

# Flops run down the west half of a strip and back up the east half, so a chain starts and ends near the north edge.
proc strip_order {insts} {
    set points [lmap inst $insts {
        lassign [$inst getLocation] x y
        list $inst $x $y
    }]
    set points [lsort -integer -index 1 $points]
    set half [expr {[llength $points] / 2}]
    set west [lrange $points 0 [expr {$half - 1}]]
    set east [lrange $points $half end]
    set lane 2160
    set order {}
    foreach {side direction} [list $west -decreasing $east -increasing] {
        set ranked [lmap point $side {
            lassign $point inst x y
            set band [expr {$y / $lane}]
            set along [expr {($band % 2) ? -$x : $x}]
            list $inst $band $along
        }]
        set ranked [lsort -integer -index 2 $ranked]
        foreach point [lsort -integer $direction -index 1 $ranked] {
            lappend order [lindex $point 0]
        }
    }
    return $order
}

proc split_by_x {insts count} {
    set points [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [$inst getLocation] 0] }]]
    set groups {}
    set total [llength $points]
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last [expr {($k + 1) * $total / $count - 1}]
        lappend groups [lmap point [lrange $points $first $last] { lindex $point 0 }]
    }
    return $groups
}

proc connect_chain {index flops stages} {
    set block [ord::get_db_block]
    # falling-edge flops shift last, and no chain ends on a synchroniser's first stage
    set rising [lmap inst $flops { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
    set falling [lmap inst $flops { expr {[string match SDFL* [[$inst getMaster] getName]] ? $inst : [continue]} }]
    set flops [concat $rising $falling]
    set last [expr {[llength $flops] - 1}]
    for {set k $last} {$k > 0 && [dict exists $stages [lindex $flops $k]]} {incr k -1} {}
    if {$k != $last} {
        set tail [lindex $flops $k]
        set flops [linsert [lreplace $flops $k $k] end $tail]
    }

    set previous [port_net "scan_in\[$index\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    # scan_out is held low outside shift, as the interface requires, so an AND with scan_en closes the chain
    set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [port_net scan_en]
    [$gate findITerm Y] connect $gated
    lassign [[lindex $flops end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    # the port buffering passes over a gate that it did not place, so the port gets its own buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "scan_out_buffer_$index"]
    set buffered [odb::dbNet_create $block "scan_out_buffered_$index"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $buffered
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [is_inverter_or_buffer $driver] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old getITerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    return [llength $flops]
}

proc stitch_scan_chains {core_clock host_clock core_chains host_chains asynchronous_ports} {
    set domains {}
    foreach clock [list $core_clock $host_clock] {
        dict set domains $clock {}
        foreach cell [all_registers -clock $clock -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {[is_scan_flop $inst] && ![regexp $::spare_cells [$inst getName]]} {
                dict set domains $clock $inst 1
            }
        }
    }
    set stages [first_stages $domains $asynchronous_ports]

    set report {}
    set index 0
    foreach {clock count} [list $core_clock $core_chains $host_clock $host_chains] {
        foreach group [split_by_x [dict keys [dict get $domains $clock]] $count] {
            set length [connect_chain $index [strip_order $group] $stages]
            lappend report [list $index $clock $length]
            incr index
        }
    }
    return [list $report [dict size $stages]]
}
