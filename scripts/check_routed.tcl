# Checks of the routed database that the flow must pass before sign-off:
# constraints that match nothing, unconstrained endpoints, illegal macros, unconnected supplies, unrouted nets and
# the SLVT share.
# Environment: STAGE (database, default route); BREAK (one of sdc, reference, endpoint, macro, supply, wire) spoils the loaded
# design in memory first, so that each check can be seen to fail. Prints a pass or FAIL line for each check and
# exits 1 on any FAIL.
source flow/setup.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "route"}]
set break [expr {[info exists ::env(BREAK)] ? $::env(BREAK) : ""}]
set failed {}

proc result {name ok text} {
    puts [format "%s %s: %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
    if {!$ok} {
        lappend ::failed $name
    }
}

read_kit
read_db $::build/$stage.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

if {$break eq "macro"} {
    set macro [lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }] 0]
    lassign [$macro getOrigin] x y
    $macro setPlacementStatus PLACED
    $macro setOrigin [expr {$x + 1}] $y
}
if {$break eq "supply"} {
    foreach iterm [[lindex [$block getInsts] 0] getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            $iterm disconnect
            break
        }
    }
}
if {$break eq "wire"} {
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 1} {
            odb::dbWire_destroy [$net getWire]
            break
        }
    }
}

# constraints that match nothing
# Each object query that the constraint files make themselves, outside procedures, must find something. The reader
# evaluates the files as text, so a query counts while a file of the project is read and no procedure called it.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [list ::checked_COMMAND {*}$args]]
        set caller [info frame -1]
        if {![llength $found] && "-quiet" ni $args && $::reading ne "" && ![dict exists $caller proc]} {
            lappend ::unmatched "$::reading: COMMAND $args"
        }
        return $found
    }]
}
set ::reading ""
# with no tree the port budgets fall back to the ideal clock
set ::clock_tree_built [expr {$break ne "reference"}]
if {$break eq "sdc"} {
    set spoiled [file join $::build reports check_routed_spoiled.sdc]
    file copy -force $::env(FUNC_SDC) $spoiled
    set out [open $spoiled a]
    puts $out "set_false_path -to \[get_ports no_such_port\]"
    close $out
    set ::reading [file tail $spoiled]
    read_sdc $spoiled
} else {
    set ::reading [file tail $::env(FUNC_SDC)]
    read_sdc $::env(FUNC_SDC)
}
set ::reading ""
set_propagated_clock [all_clocks]
result constraints_match [expr {![llength $::unmatched]}] \
    "[llength $::unmatched] object queries of the functional constraints match nothing[expr {[llength $::unmatched] ? ": [lrange $::unmatched 0 4]" : ""}]"

# port budgets: the helper procedures that the constraints call give each port delay the register nearest the
# mean clock arrival as its reference; a delay without one counts from the ideal clock
proc unreferenced_delays {file} {
    write_sdc $file
    set missing {}
    set delays 0
    set sdc [open $file]
    while {[gets $sdc line] >= 0} {
        if {[regexp {^set_(input|output)_delay } $line]} {
            incr delays
            if {![string match "*-reference_pin *" $line]} {
                if {![regexp {get_ports \{([^\}]*)\}\]$} $line -> port] && ![regexp {get_ports (\S+)\]$} $line -> port]} {
                    set port $line
                }
                lappend missing $port
            }
        }
    }
    close $sdc
    list $delays $missing
}
lassign [unreferenced_delays $::build/reports/check_routed_func.sdc] delays missing
result port_budgets_referenced [expr {$delays > 0 && ![llength $missing]}] \
    "[llength $missing] of $delays port delays of the functional constraints have no reference register[expr {[llength $missing] ? ": [lrange $missing 0 4]" : ""}]"

# unconstrained endpoints: every register data pin, macro input and output port that is not held constant needs a
# required time
if {$break eq "endpoint"} {
    set_false_path -to [lindex [all_outputs] 0]
}
set unconstrained {}
set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach object $endpoints {
    set name [get_full_name $object]
    # a data pin that case analysis holds constant has no check to time
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        # an output port: its driver's value
        set pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_ports $name]] -filter "direction == output"]
    }
    if {[llength $pin] == 1 && [sta::pin_sim_logic_value $pin] in {0 1}} {
        continue
    }
    set slack [get_property $object slack_max]
    if {$slack eq "" || [string match *INF* $slack] || abs($slack) > 1e20} {
        lappend unconstrained $name
    }
}
result endpoints_constrained [expr {![llength $unconstrained]}] \
    "[llength $unconstrained] of [llength $endpoints] endpoints have no required time[expr {[llength $unconstrained] ? ": [lrange $unconstrained 0 4]" : ""}]"

# macros: fixed, inside the core, on the manufacturing grid, apart from each other
set grid [expr {[[ord::get_db_tech] hasManufacturingGrid] ? [[ord::get_db_tech] getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set bad {}
foreach macro $macros {
    set box [$macro getBBox]
    lassign [$macro getOrigin] x y
    if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
        lappend bad "[$macro getName] is [$macro getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "[$macro getName] leaves the core"
    }
    if {$x % $grid || $y % $grid} {
        lappend bad "[$macro getName] is off the grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
result macros_legal [expr {![llength $bad]}] "[llength $macros] macros, [llength $bad] faults[expr {[llength $bad] ? ": [lrange $bad 0 4]" : ""}]"

# supplies: every power and ground pin of every instance is on a supply net
set loose {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supplies_connected [expr {![llength $loose] && $supply_pins > 0}] \
    "[llength $loose] of $supply_pins supply pins are on no supply net of their kind[expr {[llength $loose] ? ": [lrange $loose 0 4]" : ""}]"

# routing: every signal and clock net with two pins or more has wires
set unrouted {}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    } else {
        incr routed
    }
}
result nets_routed [expr {![llength $unrouted] && $routed > 0}] \
    "[llength $unrouted] nets of two pins or more have no wire, $routed have[expr {[llength $unrouted] ? ": [lrange $unrouted 0 4]" : ""}]"

# SLVT share of the standard cells, fill, decap and taps aside (SLVT_LIMIT_PCT, default the specification's 25%)
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] && $::env(SLVT_LIMIT_PCT) ne "" ? $::env(SLVT_LIMIT_PCT) : 25.0}]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp $physical_cells $master] || [regexp $spare_cells [$inst getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
result slvt_share [expr {$cells > 0 && $share <= $slvt_limit}] \
    [format "%d of %d standard cells are SLVT, %.1f%% (at most %.1f%%)" $slvt $cells $share $slvt_limit]

# the shift-mode constraints, last, on their own: only their object queries are judged here
set before [llength $::unmatched]
# the functional constraints hold scan_clk at 0, which would leave the tester's reference register unclocked
unset_case_analysis [get_ports scan_clk]
set ::reading [file tail $::env(SHIFT_SDC)]
if {[catch {read_sdc $::env(SHIFT_SDC)} message]} {
    result shift_constraints_match 0 "the shift-mode constraints could not be read: $message"
} else {
    set found [lrange $::unmatched $before end]
    result shift_constraints_match [expr {![llength $found]}] \
        "[llength $found] object queries of the shift-mode constraints match nothing[expr {[llength $found] ? ": [lrange $found 0 4]" : ""}]"
    set_propagated_clock [all_clocks]
    lassign [unreferenced_delays $::build/reports/check_routed_shift.sdc] delays missing
    result shift_port_budgets_referenced [expr {$delays > 0 && ![llength $missing]}] \
        "[llength $missing] of $delays port delays of the shift-mode constraints have no reference register[expr {[llength $missing] ? ": [lrange $missing 0 4]" : ""}]"
}
set ::reading ""

if {[llength $failed]} {
    puts "check_routed: FAIL ([join $failed {, }])"
    exit 1
}
puts "check_routed: pass"
