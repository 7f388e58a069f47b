# Setup and hold of the ECO's new paths on the final database, one corner and one mode a session.
# Environment: CORNER (ss or ff), MODE (func or shift), PATH_REPORT (output file). Reads the SPEF that
# scripts/clock_report.tcl wrote for the same corner and mode.
source flow/setup.tcl

set corner $::env(CORNER)
set mode $::env(MODE)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set srams [lmap library $::env(SLOW_LIBS) { expr {[string match *fakeram* $library] ? $library : [continue]} }]
switch $corner {
    ss { set libraries $::env(SLOW_LIBS) }
    ff { set libraries [concat $::env(FAST_LIBS) $srams] }
    default { error "CORNER must be ss or ff, not $corner" }
}
foreach library $libraries {
    read_liberty $library
}
read_db $::build/eco.odb
set_wire_values
read_spef $::build/reports/clock_${corner}_${mode}.spef
set ::clock_tree_built 1
switch $mode {
    func { read_sdc $::env(FUNC_SDC) }
    shift { read_sdc $::env(SHIFT_SDC) }
    default { error "MODE must be func or shift, not $mode" }
}
set_propagated_clock [all_clocks]

# the ECO's spares and the nets it joined, from its own reports
proc read_lines {file} {
    set in [open $file]
    set lines [split [string trim [read $in]] \n]
    close $in
    return $lines
}
set block [ord::get_db_block]
set spares {}
foreach line [read_lines $::build/reports/eco_status_plan.txt] {
    if {[regexp {^spare cell +(\S+) } $line -> name]} {
        lappend spares $name
    }
}
if {[llength $spares] == 0} {
    error "paths: no spare cell in the ECO plan"
}

# worst slack of a report, or none when no path is timed
proc worst {args} {
    set file [file join $::build reports paths_${::corner}_${::mode}.tmp]
    report_checks {*}$args -format end -digits 1 > $file
    set slack ""
    foreach line [read_lines $file] {
        if {[regexp {(-?[0-9]+\.[0-9]+) +\((MET|VIOLATED)\)} $line -> value]} {
            if {$slack eq "" || $value < $slack} {
                set slack $value
            }
        }
    }
    file delete $file
    return $slack
}

set out [open $::env(PATH_REPORT) w]
puts $out "# corner $corner mode $mode; slack in ps; - where no path is timed"
puts $out "# kind\tname\tsetup\thold"

# endpoints: the data and scan inputs of the used spare flops
foreach name $spares {
    set inst [$block findInst $name]
    if {![[$inst getMaster] isSequential]} continue
    foreach pin {D SI} {
        set setup [worst -path_delay max -to [get_pins $name/$pin]]
        set hold [worst -path_delay min -to [get_pins $name/$pin]]
        puts $out "endpoint\t$name/$pin\t[expr {$setup eq {} ? {-} : $setup}]\t[expr {$hold eq {} ? {-} : $hold}]"
    }
}

# every net that the ECO joined: the worst path through it
foreach name [read_lines $::build/reports/eco_status_nets.txt] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] < 2} continue
    set setup [worst -path_delay max -through [get_nets $name]]
    set hold [worst -path_delay min -through [get_nets $name]]
    puts $out "net\t$name\t[expr {$setup eq {} ? {-} : $setup}]\t[expr {$hold eq {} ? {-} : $hold}]"
}
close $out
