# Power of a routed database at the slow corner, from the net activity of one testbench run.
# Environment: POWER_DATABASE (.odb or .def), POWER_ACTIVITY (SAIF of the design's nets), POWER_SCOPE (the design's
# instance path in the SAIF), POWER_OUT (output folder), MACRO_POWER (master and fixed mW, pairwise), and the kit
# and constraint variables of the project's Makefile (TECH_LEF, CELL_LEFS, MACRO_LEFS, SLOW_LIBS, PLATFORM_DIR,
# FUNC_SDC).
proc fail {message} {
    puts "POWER FAIL: $message"
    exit 1
}

foreach name {POWER_DATABASE POWER_ACTIVITY POWER_SCOPE POWER_OUT MACRO_POWER TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS
              PLATFORM_DIR FUNC_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set out $::env(POWER_OUT)

# kit
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach library $::env(SLOW_LIBS) {
    read_liberty $library
}

# database
set database $::env(POWER_DATABASE)
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}

# parasitics
# The database holds no via resistance, and extraction takes it from there: these are the kit's values.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/power.spef
    read_spef $out/power.spef
}

# constraints
# The port budgets follow the mean clock arrival, so the constraints are read after extraction.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ns

# activity
set activity [open $::env(POWER_ACTIVITY)]
set path {}
set in_nets 0
set scale ""
set duration ""
set toggles [dict create]
while {[gets $activity line] >= 0} {
    if {[regexp {^\s*\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns|us)\)} $line -> number unit]} {
        set scale [expr {$number * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
    } elseif {[regexp {^\s*\(DURATION\s+([0-9.eE+]+)\)} $line -> ticks]} {
        set duration $ticks
    } elseif {[regexp {^\s*\(INSTANCE\s+(\S+)} $line -> name]} {
        lappend path $name
    } elseif {[regexp {^\s*\(NET\s*$} $line]} {
        set in_nets 1
    } elseif {[regexp {^\s*\)\s*$} $line]} {
        if {$in_nets} {
            set in_nets 0
        } else {
            set path [lrange $path 0 end-1]
        }
    } elseif {$in_nets && [join $path /] eq $::env(POWER_SCOPE)} {
        if {[regexp {^\s*\((\S+)\s.*\(T0\s+(\d+)\).*\(T1\s+(\d+)\).*\(TC\s+(\d+)\)} $line -> net low high count]} {
            dict set toggles [string map {\\ {}} $net] [list $count $low $high]
        }
    }
}
close $activity
if {$scale eq "" || $duration eq "" || $duration <= 0} {
    fail "no TIMESCALE or DURATION in $::env(POWER_ACTIVITY)"
}
if {![dict size $toggles]} {
    fail "no nets under $::env(POWER_SCOPE) in $::env(POWER_ACTIVITY)"
}
set run_ns [expr {$duration * $scale}]

proc activity_of {name} {
    lassign [dict get $::toggles $name] count low high
    set known [expr {$low + $high}]
    list [expr {$count / $::run_ns}] [expr {$known > 0 ? double($high) / $known : 0.0}]
}

set missing {}
foreach net [get_nets *] {
    set name [get_full_name $net]
    set pins [get_pins -quiet -of_objects $net]
    if {![llength $pins]} {
        continue
    }
    if {![dict exists $toggles $name]} {
        lappend missing $name
        continue
    }
    lassign [activity_of $name] density duty
    set_power_activity -pins $pins -density $density -duty $duty
}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $toggles $name]} {
        lassign [activity_of $name] density duty
        set_power_activity -input_ports $port -density $density -duty $duty
    }
}

# pins whose activity the timer still derives itself
set derived [open $out/unannotated.txt w]
set pin_count 0
set derived_count 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "internal"} {
        continue
    }
    incr pin_count
    if {[lindex [get_property $pin activity] 2] ne "user"} {
        puts $derived [get_full_name $pin]
        incr derived_count
    }
}
close $derived

# power
with_output_to_variable report { report_power -digits 6 }
set file [open $out/report_power.txt w]
puts $file $report
close $file
set groups [dict create]
foreach group {Sequential Combinational Clock Macro Pad Total} {
    set number {([-+0-9.eE]+)}
    if {![regexp -line "^$group\\s+$number\\s+$number\\s+$number\\s+$number" $report -> internal switching leakage total]} {
        fail "no $group line in the power report"
    }
    foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} {
            fail "unreadable $group figure '$value' in the power report"
        }
    }
    dict set groups $group [list $internal $switching $leakage $total]
}

# fixed active power of each macro
set fixed_mw 0.0
set macro_counts [dict create]
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![string match fakeram* $master]} {
        continue
    }
    if {![dict exists $::env(MACRO_POWER) $master]} {
        fail "no fixed power for macro $master"
    }
    dict incr macro_counts $master
    set fixed_mw [expr {$fixed_mw + [dict get $::env(MACRO_POWER) $master]}]
}

# clock gates: enable duty and gated clock pulses over the run
set gates [open $out/clock_gates.tsv w]
puts $gates "instance\tcell\tenable_duty\tpulses"
foreach inst [get_cells -filter {ref_name =~ ICG*}] {
    set enable [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter {name == ENA}]]
    set gated [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter {name == GCLK}]]
    set duty -
    set pulses -
    if {[llength $enable] && [dict exists $toggles [get_full_name $enable]]} {
        set duty [format %.4f [lindex [activity_of [get_full_name $enable]] 1]]
    }
    if {[llength $gated] && [dict exists $toggles [get_full_name $gated]]} {
        set pulses [expr {[lindex [dict get $toggles [get_full_name $gated]] 0] / 2}]
    }
    puts $gates [join [list [get_full_name $inst] [get_property $inst ref_name] $duty $pulses] \t]
}
close $gates

# summary in mW
proc mw {watts} {
    format %.2f [expr {$watts * 1e3}]
}
lassign [dict get $groups Total] internal switching leakage total
lassign [dict get $groups Macro] macro_internal macro_switching macro_leakage macro_total
set summary [open $out/power.txt w]
puts $summary [format "run_ns\t%.3f" $run_ns]
puts $summary "power_mw\t[format %.2f [expr {$total * 1e3 + $fixed_mw}]]"
puts $summary "internal_mw\t[mw $internal]"
puts $summary "switching_mw\t[mw $switching]"
puts $summary "leakage_mw\t[mw $leakage]"
puts $summary "macro_mw\t[format %.2f [expr {$macro_total * 1e3 + $fixed_mw}]]"
puts $summary "macro_fixed_mw\t[format %.2f $fixed_mw]"
puts $summary "macro_liberty_mw\t[mw $macro_total]"
puts $summary "sequential_mw\t[mw [lindex [dict get $groups Sequential] 3]]"
puts $summary "combinational_mw\t[mw [lindex [dict get $groups Combinational] 3]]"
puts $summary "clock_mw\t[mw [lindex [dict get $groups Clock] 3]]"
puts $summary "macros\t[join [lmap {master count} $macro_counts { string cat $master " " $count }] {, }]"
puts $summary "nets_in_activity\t[dict size $toggles]"
puts $summary "nets_without_activity\t[llength $missing]"
puts $summary "pins\t$pin_count"
puts $summary "pins_derived\t$derived_count"
close $summary
set file [open $out/power.txt]
puts [read $file]
close $file
if {[llength $missing]} {
    puts "nets without activity: [lrange $missing 0 9]"
}
puts "POWER DONE"
