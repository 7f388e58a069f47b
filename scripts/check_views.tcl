set handoff $::env(HANDOFF_DIR)
set check $::env(CHECK)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set physical_cells {^(TAPCELL|FILLER|DECAP)}
set failed 0

proc result {name ok text} {
    puts [format "%s %s: %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
    if {!$ok} {
        set ::failed 1
    }
}

# the warnings and errors that a step prints, and its own error
proc notes {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    set found [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
    if {$status} {
        lappend found "Error: $message"
    }
    return $found
}

proc summary {notes} {
    if {![llength $notes]} {
        return "no warning or error"
    }
    return "[llength $notes] warnings or errors, first: [lindex $notes 0]"
}

# instances of the routed DEF, all and logic only, and its signal pins
proc def_counts {} {
    set in [open $::handoff/lmu.def]
    set all 0
    set logic 0
    set pins 0
    set section ""
    while {[gets $in line] >= 0} {
        if {[regexp {^(COMPONENTS|PINS) } $line -> section]} {
            continue
        } elseif {[regexp {^END (COMPONENTS|PINS)} $line]} {
            set section ""
        } elseif {$section eq "COMPONENTS" && [regexp {^\s*- \S+ (\S+)} $line -> master]} {
            incr all
            if {![regexp $::physical_cells $master]} {
                incr logic
            }
        } elseif {$section eq "PINS" && [regexp {^\s*- \S+ .*\+ USE SIGNAL} $line]} {
            incr pins
        }
    }
    close $in
    list $all $logic $pins
}

proc read_kit {corner} {
    set srams [lmap library $::env(SLOW_LIBS) { expr {[string match *fakeram* $library] ? $library : [continue]} }]
    switch $corner {
        ss { set libraries $::env(SLOW_LIBS) }
        ff { set libraries [concat $::env(FAST_LIBS) $srams] }
        default { error "CORNER must be ss or ff, not $corner" }
    }
    foreach library $libraries {
        read_liberty $library
    }
}

switch $check {
    netlist {
        # logic netlist, parasitics and plain constraints of one mode at one corner
        set mode $::env(MODE)
        set name ${corner}_$mode
        read_kit $corner
        set notes [notes {
            read_verilog $handoff/lmu.v
            link_design lmu
        }]
        set srams [lsearch -all -inline [lmap cell [get_cells *] { get_property $cell ref_name }] fakeram*]
        set black [lmap cell [get_cells *] { expr {[get_property $cell liberty_cell] eq "NULL" ? [get_full_name $cell] : [continue]} }]
        lassign [def_counts] all logic pins
        set ports [llength [get_ports *]]
        result netlist_$name [expr {![llength $notes] && ![llength $black] && [llength [get_cells *]] == $logic && $ports == $pins}] \
            "[llength [get_cells *]] instances ([llength $srams] SRAMs) and $ports ports against $logic and $pins in the DEF, [llength $black] without a library cell, [summary $notes]"

        set notes [notes { read_spef $handoff/lmu_$corner.spef }]
        result spef_$name [expr {![llength $notes]}] "[file tail $handoff/lmu_$corner.spef]: [summary $notes]"

        set notes [notes { read_sdc $handoff/lmu_$mode.sdc }]
        result sdc_$name [expr {![llength $notes]}] "[file tail $handoff/lmu_$mode.sdc]: [summary $notes]"
    }
    physical {
        # netlist with fill, decap and taps, which have no timing view
        read_kit ss
        set notes [notes {
            read_verilog $handoff/lmu_physical.v
            link_design lmu
        }]
        set others [lsearch -all -inline -not -regexp $notes {module (TAPCELL|FILLER|DECAP)\S* not found}]
        set black {}
        foreach cell [get_cells *] {
            if {[get_property $cell liberty_cell] eq "NULL"} {
                lappend black [get_property $cell ref_name]
            }
        }
        set foreign [lsearch -all -inline -not -regexp [lsort -unique $black] $physical_cells]
        lassign [def_counts] all logic pins
        result netlist_physical [expr {![llength $others] && ![llength $foreign] && [llength [get_cells *]] == $all}] \
            "[llength [get_cells *]] instances against $all in the DEF, [llength $black] physical-only without a library cell, [llength $foreign] others, [summary $others]"
    }
    model {
        # the timing model in a wrapper of one instance, with the block's constraints moved to its pins
        set library $handoff/lmu_$corner.lib
        set notes [notes { read_liberty $library }]
        result liberty_$corner [expr {![llength $notes] && [llength [get_lib_cells -quiet lmu_$corner/lmu]] == 1}] \
            "[file tail $library]: [summary $notes]"

        set notes [notes {
            read_verilog $handoff/checks/wrapper.v
            link_design lmu_wrapper
            read_sdc $handoff/checks/wrapper_$corner.sdc
        }]
        result wrapper_$corner [expr {![llength $notes]}] "wrapper and its constraints: [summary $notes]"

        set out [open $handoff/checks/model_$corner.tsv w]
        puts $out "# port\tdirection\tsetup\thold"
        foreach port [get_ports *] {
            puts $out [join [list port [get_full_name $port] [get_property $port direction] \
                [get_property $port slack_max] [get_property $port slack_min]] \t]
        }
        close $out
    }
    default {
        error "CHECK must be netlist, physical or model, not $check"
    }
}
exit $failed
