set top lmu
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# kit
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set physical_cells {^(TAPCELL|FILLER|DECAP)}
# spare cells for metal-only ECOs, counted apart from the functional cells
set spare_cells {^spare_}
set capture_master fakeram7_256x32
set bin_master fakeram_256x64
set scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
    DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
    DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}

# kit track grid of the sram pin layer
set m4_track_offset 0.012
set m4_track_pitch 0.048

# floorplan
set core_utilization 0.63
set core_aspect 0.5
set core_margin 2.16
set row_height 0.27
set site_width 0.054
# pin channel between two macros, sized from the pins that escape through it
set channel_width($capture_master) 5.0
set channel_width($bin_master) 7.0
set macro_halo 1.08
set mouth_depth 4.32
set narrow_core_margin 20.0
# row pieces left inside the 7 um channels are dropped, the row ends are kept
set row_min_width 4.0
# a LEF abstract whose signal pin shapes the floorplan takes over, none when empty
set pin_lef ""
# a LEF abstract whose signal pins keep their edge, layer, shape and order along each edge, at positions spread over
# this outline, none when empty
set pin_order_lef ""
# core of a fixed size, as SITES ROWS, in place of the one that core_utilization gives; none when empty
set core_size {}
# capture banks of a site in one buffer: 4 of capture_master, or 2 of bin_master with two samples a word
set capture_banks_per_site 4
# extra space in each macro row before the member of this index, as INDEX UM pairs, kept free of cells as the
# channels are; none when empty
set macro_row_gaps {}

# placement
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFASR* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL}

# spare cells: groups every spare_pitch um along the band, none when 0, each with these gates and one flop, and
# groups of spare_port_gates beside the west and east ports, none when empty
set spare_pitch 0
set spare_gates {INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 BUFx4}
set spare_port_gates {}
# spare columns: every spare_pitch um from half a pitch inside the core when 0, or as many as the core's width over
# the pitch rounded up, spread evenly over it, when 1
set spare_columns_spread 0

# clock schedule
# every sram is clocked this much ahead of the registers, ideal until the tree is built
set sram_clock_offset -97
# longest wire between two cells of the clock tree, in um
set clock_buffer_distance 80
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 40
# further options of the tree builder
set clock_tree_options {}

# the design repairs after the tree and at global routing also see the slews of the scan_en tree, which case analysis
# hides from them, when 1
set late_case_port_repair 0

# hold margins of the repairs after the tree and after global routing, in ps
set cts_hold_margin 5
set route_hold_margin 5
# layer resistance and capacitance (kohm/um, fF/um) by which the hold repair at global routing estimates the
# wires, in place of the kit's, as LAYER RESISTANCE CAPACITANCE triples; the kit's when empty
set route_hold_layer_rc {}
# hold uncertainty at the sram clock pins for those repairs, in place of the clock's, in ps; 0 leaves the clock's
set sram_hold_uncertainty 0
# setup uncertainty at the sram clock pins for the setup repairs after the tree, in place of the clock's, in ps; 0
# leaves the clock's
set sram_setup_uncertainty 0

# ECO: margins of a repair on the routed database, and the slacks below which it repairs, in ps
set eco_hold_margin 5
set eco_hold_floor 0
set eco_setup_margin 0
set eco_setup_floor 0

# via resistance in ohms, the kit's values; the database has none, and extraction reads it from there
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_side M4
set pin_layer_north M5

# scan
set core_chains 15
set host_chains 1

proc read_kit {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach library $::env(SLOW_LIBS) {
        read_liberty $library
    }
}

proc set_wire_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    # mesh layers, which the kit leaves without resistance
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc open_stage {stage} {
    read_kit
    read_db $::build/$stage.odb
    read_sdc $::env(FUNC_SDC)
    set_wire_values
}

proc save_stage {stage} {
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
}

proc cell_area {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![regexp $::physical_cells [$master getName]] && ![regexp $::spare_cells [$inst getName]]} {
            set area [expr {$area + [$master getArea] / double($units * $units)}]
        }
    }
    return $area
}

proc vt_mix {} {
    set counts [dict create L 0 R 0 SL 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && ![regexp $::physical_cells $master]
                && ![regexp $::spare_cells [$inst getName]]} {
            dict incr counts $flavour
            incr total
        }
    }
    set line "cells $total"
    dict for {flavour count} $counts {
        append line [format "  %s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
    }
    return $line
}

# register and sram clock arrivals, midway between early and late
proc clock_arrivals {clock} {
    set registers {}
    set srams {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[regexp $::spare_cells [get_full_name [$pin instance]]]} {
            continue
        }
        set cell [[$pin instance] liberty_cell]
        set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        if {[string match fakeram* [get_property $cell name]]} {
            lappend srams [list [get_full_name [$pin instance]] $arrival]
        } else {
            lappend registers $arrival
        }
    }
    list $registers $srams
}

proc register_mean {clock} {
    set registers [lindex [clock_arrivals $clock] 0]
    expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}
}

# the registers' mean and spread, and each sram against that mean
proc report_clock_arrivals {clock file} {
    lassign [clock_arrivals $clock] registers srams
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set out [open $file a]
    puts $out [format "%s  registers %d  mean %.1f ps  earliest %.1f  latest %.1f  spread %.1f ps" $clock [llength $registers] \
        $mean [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
        [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
    foreach sram [lsort -index 0 $srams] {
        lassign $sram name arrival
        puts $out [format "  %-44s %.1f ps  offset %+.1f ps" $name $arrival [expr {$arrival - $mean}]]
    }
    close $out
}

# both modes at the slow and fast corners, for hold repair; the srams have one view for both
proc open_scenes {stage} {
    read_kit
    foreach library $::env(FAST_LIBS) {
        read_liberty $library
    }
    read_db $::build/$stage.odb
    set ::clock_tree_built 1
    read_sdc -mode func $::env(FUNC_SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    set slow [lmap library $::env(SLOW_LIBS) { expr {[string match *fakeram* $library] ? [continue] : $library} }]
    set srams [lmap library $::env(SLOW_LIBS) { expr {[string match *fakeram* $library] ? $library : [continue]} }]
    foreach mode {func shift} {
        define_scene ${mode}_ss -mode $mode -liberty [concat $slow $srams]
        define_scene ${mode}_ff -mode $mode -liberty [concat $::env(FAST_LIBS) $srams]
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
    set_wire_values
}

# a larger hold uncertainty at the sram clock pins, for hold repair alone, so that the sram inputs keep hold in hand
proc sram_hold_for_repair {} {
    if {$::sram_hold_uncertainty > 0} {
        set masters "ref_name == $::capture_master || ref_name == $::bin_master"
        set_clock_uncertainty -hold $::sram_hold_uncertainty \
            [get_pins -of_objects [get_cells -filter $masters *] -filter "name == clk"]
    }
}

# a larger setup uncertainty at the sram clock pins, for the repairs alone, so that the sram inputs keep setup in hand
# for the early side of the offset window
proc sram_setup_for_repair {} {
    if {$::sram_setup_uncertainty > 0} {
        set masters "ref_name == $::capture_master || ref_name == $::bin_master"
        set_clock_uncertainty -setup $::sram_setup_uncertainty \
            [get_pins -of_objects [get_cells -filter $masters *] -filter "name == clk"]
    }
}

# The constraints hold scan_en constant in both modes, so the timer gives its tree no slew, while sign-off judges every
# pin's slew. Its case analysis is lifted for the design repair and set again after it. test_mode keeps its own,
# which selects the clocks.
proc case_ports_free {modes} {
    if {!$::late_case_port_repair} {
        return
    }
    foreach mode $modes {
        if {$mode ne ""} {
            set_mode $mode
        }
        unset_case_analysis [get_ports scan_en]
    }
}
proc case_ports_held {modes} {
    if {!$::late_case_port_repair} {
        return
    }
    foreach mode $modes value {0 1} {
        if {$mode ne ""} {
            set_mode $mode
        }
        set_case_analysis $value [get_ports scan_en]
    }
}

# The port budgets count from the register nearest the mean clock arrival, which moves once wires are estimated or
# extracted. Read the constraints again after each, as sign-off reads them after extraction.
proc reread_constraints {} {
    foreach mode {func shift} sdc [list $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
        set_mode $mode
        read_sdc -mode $mode $sdc
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# a grade's own settings, over the ones above
if {[info exists ::env(FLOW_SETUP)] && $::env(FLOW_SETUP) ne ""} {
    source $::env(FLOW_SETUP)
}
