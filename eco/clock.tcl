# Clock: each new flip-flop moves from the root of its clock to a nearby leaf net of the same tree.
# A leaf qualifies only where every sink on it is a register, because the SRAM leaves run 60 to 100 ps early and a
# leaf that also feeds a clock gate arrives ahead of the gated registers.
source flow/setup.tcl
source eco/common.tcl

read_kit
read_db $build/eco_scan.odb
set block [ord::get_db_block]

proc is_tree_cell {inst} {
    regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

# nets below a root, through the tree's buffers and inverters
proc tree_nets {root} {
    set nets [list $root]
    set work [list $root]
    while {[llength $work] > 0} {
        set work [lassign $work net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_tree_cell $inst]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                    lappend work [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc register_leaf {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
            return 0
        }
        incr sinks
    }
    return [expr {$sinks > 0}]
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    error "clock net [$net getName] has no driver"
}

set plan [read_plan $::env(ECO_PLAN)]
set changed [read_list $reports/eco_changed_nets.txt]

# Each new sink delays its leaf's other registers. 25 flops on one leaf took 4.5 ps from the hold of a register
# beside them, so a leaf takes three new sinks at most and the next nearest leaf the rest.
set sinks_per_leaf 3
set added {}
set leaves_by_root {}
set out [open $reports/eco_clock.txt w]
foreach {name master source} [dict get $plan new_register] {
    set inst [$block findInst [db_name $name]]
    set clock_pin [$inst findITerm CLK]
    set root [$clock_pin getNet]
    set root_name [$root getName]
    if {![dict exists $leaves_by_root $root_name]} {
        dict set leaves_by_root $root_name [lmap net [tree_nets $root] {
            expr {[register_leaf $net] ? $net : [continue]}
        }]
    }
    lassign [$inst getLocation] x y
    set nearest ""
    set best 0
    foreach leaf [dict get $leaves_by_root $root_name] {
        if {[dict exists $added [$leaf getName]] && [dict get $added [$leaf getName]] >= $sinks_per_leaf} continue
        lassign [driver_location $leaf] lx ly
        set d [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$nearest eq "" || $d < $best} {
            set nearest $leaf
            set best $d
        }
    }
    if {$nearest eq ""} {
        error "no register leaf below $root_name for $name"
    }
    $clock_pin disconnect
    $clock_pin connect $nearest
    dict incr added [$nearest getName]
    lappend changed [$nearest getName] $root_name
    puts $out [format "%s  %s  leaf %s at %.1f um" $name $root_name [$nearest getName] \
        [expr {$best / double([$block getDbUnitsPerMicron])}]]
}
close $out
write_list $reports/eco_changed_nets.txt [lsort -unique $changed]

save_stage eco_clock
