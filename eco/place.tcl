# Placement: every new cell at the centre of the cells that it connects, legalised with every start cell fixed.
# Cells that connect only to other new cells take their place from those, so the centres are found in a few rounds.
source flow/setup.tcl
source eco/common.tcl

read_kit
read_db $build/eco_import.odb
set block [ord::get_db_block]

set new_cells [lmap inst [$block getInsts] { expr {[$inst isPlaced] ? [continue] : $inst} }]
set placed {}
foreach round {1 2 3 4 5 6} {
    foreach inst $new_cells {
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {![$neighbour isPlaced] && ![dict exists $placed $neighbour]} continue
                lassign [$neighbour getLocation] nx ny
                incr x $nx
                incr y $ny
                incr count
            }
            foreach port [$net getBTerms] {
                foreach pin [$port getBPins] {
                    set box [$pin getBBox]
                    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
            dict set placed $inst 1
        }
    }
}
set unplaced [lmap inst $new_cells { expr {[dict exists $placed $inst] ? [continue] : [$inst getName]} }]
if {[llength $unplaced] > 0} {
    error "no place found for [llength $unplaced] new cells: [lrange $unplaced 0 9]"
}

# fill leaves the rows, and only new cells move
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $new_cells {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set changed [read_list $reports/eco_changed_nets.txt]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend changed [$net getName]
        }
    }
}
write_list $reports/eco_changed_nets.txt [lsort -unique $changed]

set out [open $reports/eco_place.txt w]
set units [$block getDbUnitsPerMicron]
set moves {}
foreach inst $new_cells {
    lappend moves [$inst getName]
}
puts $out "new cells placed [llength $new_cells]"
close $out

save_stage eco_place
