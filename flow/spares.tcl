# spare cells for metal-only ECOs
# Each group stands at a point of a grid along the band between the macro rows, with its own tie cell. The gates
# are dont_touch. The flops hang on their clock's root net, so that the tree builder clocks them like any register,
# and the groups nearest the host registers take an hclk flop. The flops are scan flops kept off the chains.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_flavour R
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_R
set host_groups 4

# the band: above the south row's macros and below the north row's
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= $middle} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } elseif {[$box yMin] >= $middle} {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
}

# grid points, two rows at a third and two thirds of the band
set pitch [expr {round($spare_pitch * $units)}]
set columns {}
if {$spare_columns_spread} {
    set count [expr {int(ceil(double([$core dx]) / $pitch))}]
    for {set column 0} {$column < $count} {incr column} {
        lappend columns [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / double($count))}]
    }
} else {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        lappend columns $x
    }
}
set points {}
foreach x $columns {
    foreach fraction {0.3333 0.6667} {
        lappend points [list $x [expr {round($band_bottom + $fraction * ($band_top - $band_bottom))}]]
    }
}

# the host registers' centre
set host_x 0.0
set host_y 0.0
set host_count 0
foreach inst [$block getInsts] {
    if {[string match u_host.* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lassign [$inst getLocation] x y
        set host_x [expr {$host_x + $x}]
        set host_y [expr {$host_y + $y}]
        incr host_count
    }
}
if {$host_count == 0} {
    error "spares: no host register found"
}
set host_x [expr {$host_x / $host_count}]
set host_y [expr {$host_y / $host_count}]
set by_distance [lsort -real -index 1 [lmap point $points {
    lassign $point x y
    list $point [expr {hypot($x - $host_x, $y - $host_y)}]
}]]
set host_points [lmap item [lrange $by_distance 0 [expr {$host_groups - 1}]] { lindex $item 0 }]

# clock roots
set clock_roots [dict create \
    core [[[$block findInst u_core_clock_mux.u_mux] findITerm Y] getNet] \
    host [[[$block findInst u_host_clock_mux.u_mux] findITerm Y] getNet]]

set db [ord::get_db]
set gates {}
set group 0
foreach point $points {
    lassign $point x y
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${group}_tie]
    set tie_net [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L] connect $tie_net
    lappend gates $tie
    set cells [list $tie]
    set index 0
    foreach gate $spare_gates {
        set inst [odb::dbInst_create $block [$db findMaster ${gate}_ASAP7_75t_$spare_flavour] spare_${group}_$index]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        lappend gates $inst
        lappend cells $inst
        incr index
    }
    set flop [odb::dbInst_create $block [$db findMaster $spare_flop] spare_${group}_flop]
    foreach pin {D SI SE} {
        [$flop findITerm $pin] connect $tie_net
    }
    set domain [expr {$point in $host_points ? "host" : "core"}]
    [$flop findITerm CLK] connect [dict get $clock_roots $domain]
    lappend cells $flop
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    incr group
}
set flops $group

# port groups, at the mean height of each side's ports, next to the core's edge
set die [$block getDieArea]
set margin [expr {round(2.0 * $units)}]
foreach side {west east} {
    if {[llength $spare_port_gates] == 0} {
        break
    }
    set heights {}
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            if {($side eq "west" && [$box xMin] == [$die xMin]) || ($side eq "east" && [$box xMax] == [$die xMax])} {
                lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    if {[llength $heights] == 0} {
        continue
    }
    set y [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
    set x [expr {$side eq "west" ? [$core xMin] + $margin : [$core xMax] - $margin}]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${group}_tie]
    set tie_net [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L] connect $tie_net
    lappend gates $tie
    set cells [list $tie]
    set index 0
    foreach gate $spare_port_gates {
        set inst [odb::dbInst_create $block [$db findMaster ${gate}_ASAP7_75t_$spare_flavour] spare_${group}_$index]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        lappend gates $inst
        lappend cells $inst
        incr index
    }
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    incr group
}

set_dont_touch [lmap inst $gates { get_cells [$inst getName] }]
puts [format "spares: %d groups, %d gates and tie cells, %d flops (%d on hclk), band %.2f to %.2f um" $group \
    [llength $gates] $flops [llength $host_points] [expr {$band_bottom / double($units)}] [expr {$band_top / double($units)}]]
