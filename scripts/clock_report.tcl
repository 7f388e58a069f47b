# Clock arrivals and SRAM path slack on a routed database, one corner and one mode a session.
# Environment: STAGE (database, default route), CORNER (ss or ff), MODE (func or shift), CLOCK_REPORT (output file).
# The output is tab-separated; scripts/skew_table.py joins the corners, checks the clock plan's limits and writes the table.
source flow/setup.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "route"}]
set corner $::env(CORNER)
set mode $::env(MODE)
set out_file $::env(CLOCK_REPORT)

# one corner only, so that no arrival mixes the slow and fast views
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
read_db $::build/$stage.odb
set_wire_values
foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
# extraction fills the database only: the timer takes the wires from the written SPEF
set spef $::build/reports/clock_${corner}_${mode}.spef
write_spef $spef
read_spef $spef
# the port budgets follow the register nearest the mean arrival, so the constraints are read once the wires are extracted
set ::clock_tree_built 1
switch $mode {
    func { read_sdc $::env(FUNC_SDC) }
    shift { read_sdc $::env(SHIFT_SDC) }
    default { error "MODE must be func or shift, not $mode" }
}
set_propagated_clock [all_clocks]

set out [open $out_file w]
puts $out "# stage $stage corner $corner mode $mode; times in ps"
puts $out "# clock\tname\tregisters\tmean\tearliest\tlatest\tearliest_early\tlatest_late"

proc midpoint {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# registers: the nominal arrival is midway between the early and late derated arrivals
foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    set early {}
    set late {}
    foreach pin [all_registers -clock $name -clock_pins] {
        if {[string match fakeram* [get_property [$pin instance] ref_name]] || [regexp $spare_cells [get_full_name [$pin instance]]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || [string match *INF* $arrival]} {
            error "clock pin [get_full_name $pin] has no arrival"
        }
        lappend registers [midpoint $pin]
        lappend early [get_property $pin arrival_min_rise]
        lappend late $arrival
    }
    if {![llength $registers]} {
        continue
    }
    puts $out [format "clock\t%s\t%d\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" $name [llength $registers] \
        [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] \
        [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# port registers: those that an input port reaches or that reach an output port, whose clocks a neighbour meets
set port_pins {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    dict set port_pins [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    dict set port_pins [get_full_name [$pin instance]] 1
}
puts $out "# ports\tclock\tregisters\tmean\tearliest_early\tlatest_late"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    set early {}
    set late {}
    foreach pin [all_registers -clock $name -clock_pins] {
        set inst [$pin instance]
        if {![dict exists $port_pins [get_full_name $inst]] || [string match fakeram* [get_property $inst ref_name]]} {
            continue
        }
        lappend registers [midpoint $pin]
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    if {![llength $registers]} {
        continue
    }
    puts $out [format "ports\t%s\t%d\t%.2f\t%.2f\t%.2f" $name [llength $registers] \
        [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# each sram: its clock arrival, the worst setup and hold slack at its input pins,
# and the worst setup and hold slack of the paths that start at it
proc worst_pin {pins property} {
    set worst ""
    set where "-"
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack eq "" || [string match *INF* $slack]} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set where [get_name $pin]
        }
    }
    if {$worst eq ""} {
        error "no timed input pin among [llength $pins]: [get_full_name [lindex $pins 0]]"
    }
    list $worst $where
}

proc worst_path_from {inst delay} {
    set paths [find_timing_paths -from $inst -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    set where "-"
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set where [get_full_name [get_property $path endpoint]]
        }
    }
    if {$worst eq ""} {
        error "no timed path starts at [get_full_name $inst]"
    }
    list $worst $where
}

if {$mode eq "func"} {
    puts $out "# sram\tinstance\tmaster\tclock_arrival\tinput_pins\tin_setup\tin_setup_pin\tin_hold\tin_hold_pin\tout_setup\tout_setup_end\tout_hold\tout_hold_end"
    set macros [get_cells -filter "ref_name == $capture_master || ref_name == $bin_master" *]
    foreach inst [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
        set clock_pin [get_pins -of_objects $inst -filter "name == clk"]
        set inputs [get_pins -of_objects $inst -filter "direction == input && name != clk"]
        lassign [worst_pin $inputs slack_max] in_setup in_setup_pin
        lassign [worst_pin $inputs slack_min] in_hold in_hold_pin
        lassign [worst_path_from $inst max] out_setup out_setup_end
        lassign [worst_path_from $inst min] out_hold out_hold_end
        puts $out [format "sram\t%s\t%s\t%.2f\t%d\t%.2f\t%s\t%.2f\t%s\t%.2f\t%s\t%.2f\t%s" \
            [get_full_name $inst] [get_property $inst ref_name] [midpoint $clock_pin] [llength $inputs] \
            $in_setup $in_setup_pin $in_hold $in_hold_pin $out_setup $out_setup_end $out_hold $out_hold_end]
    }
}

# the whole corner's worst slack, for the table's heading
puts $out [format "slack\tsetup\t%.2f\thold\t%.2f" [sta::worst_slack -max] [sta::worst_slack -min]]
close $out
puts "wrote $out_file"
