source flow/setup.tcl

set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff/checks

# one corner a session, so that the model's early and late times come from one set of libraries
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
foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $handoff/lmu_$corner.spef
write_spef $spef
read_spef $spef

# functional constraints without set_driving_cell, read once the wires are in
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# timing model
# The first line names the tool and its build. It is replaced by the script's name, so that a rebuild
# with another build of the layout tool still compares equal.
set model $handoff/lmu_$corner.lib
write_timing_model -library_name lmu_$corner -cell_name lmu $model.new
set in [open $model.new]
set text [read $in]
close $in
set out [open $model w]
puts $out "/* written by scripts/handoff_timing.tcl (make views) from the final database, corner $corner */"
puts -nonewline $out [string range $text [expr {[string first "\n" $text] + 1}] end]
close $out
file delete $model.new

# constraints as the timer holds them, for the wrapper of the model
write_sdc $handoff/checks/constraints_$corner.sdc

# port slacks of the flat block, with and without reconvergence credit
# The model carries no clock reconvergence credit, so it is compared with the figures that have none.
set figures {}
foreach crpr {1 0} {
    sta::set_crpr_enabled $crpr
    foreach port [get_ports *] {
        set name [get_full_name $port]
        dict lappend figures $name [get_property $port slack_max] [get_property $port slack_min]
    }
}
sta::set_crpr_enabled 1

set out [open $handoff/checks/flat_$corner.tsv w]
puts $out "# port\tdirection\tsetup\thold\tsetup_no_crpr\thold_no_crpr"
foreach port [lsort [dict keys $figures]] {
    puts $out [join [concat port $port [get_property [get_ports $port] direction] [dict get $figures $port]] \t]
}

# clock arrivals at the reference pins of the port budgets
set constraints [open $handoff/checks/constraints_$corner.sdc]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $constraints]]]
close $constraints
foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    set pin [get_pins $name]
    puts $out [join [list reference $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
}

# early clock arrival at the register that ends each input's latency-free bound
# A bound with -ignore_clock_latency leaves the capture clock out, while the model's checks are taken against
# the clock at the block's pin. The wrapper's bound is shortened by this arrival to match.
foreach port [all_inputs] {
    set worst ""
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        if {[$end is_path_delay] && ($worst eq "" || [get_property $end slack] < [get_property $worst slack])} {
            set worst $end
        }
    }
    if {$worst ne ""} {
        set register [[get_property $worst endpoint] instance]
        set clock_pin [get_pins [get_full_name $register]/CLK]
        puts $out [join [list bound [get_full_name $port] [get_property $clock_pin arrival_min_rise] \
            [get_full_name $register]] \t]
    }
}
close $out
puts "wrote $model and the flat figures of corner $corner"
