source flow/setup.tcl
source flow/scan.tcl

read_kit
read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# core size from the netlist with its scan flops
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [[$inst getMaster] getArea] / double($units * $units)}]
    } else {
        set cell_area [expr {$cell_area + [scan_area $inst] / double($units * $units)}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set rows [expr {2 * int(ceil(sqrt($core_area * $core_aspect) / $row_height / 2))}]
if {$core_size ne ""} {
    lassign $core_size fixed_sites rows
}

# The north row is flipped against the core's top edge, so its M4 pins land on tracks only for some row
# counts. The nearest even row count that puts the pin nearest the macro's lower edge on a track is taken.
set pin_box [[[[ord::get_db] findMaster $capture_master] findMTerm {rd_out[0]}] getBBox]
set pin_from_bottom [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
proc pins_on_track {rows} {
    set pin [expr {$::core_margin + $rows * $::row_height - $::pin_from_bottom - $::m4_track_offset}]
    expr {abs(fmod($pin + $::m4_track_pitch / 2, $::m4_track_pitch) - $::m4_track_pitch / 2) < 0.001}
}
foreach step {0 -2 2 -4 4 -6 6} {
    if {$core_size ne ""} {
        if {![pins_on_track $rows]} {
            error "floorplan: the fixed core of $rows rows puts the north row's pins off the M4 tracks"
        }
        break
    }
    if {[pins_on_track [expr {$rows + $step}]]} {
        incr rows $step
        break
    }
}
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
if {$core_size ne ""} {
    set sites $fixed_sites
}
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_wire_values

set sizes [open $reports/floorplan.txt w]
puts $sizes [format "standard cells with scan %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts $sizes [format "core %.3f x %.3f um (%d rows), die %.3f x %.3f um, utilization %.1f%%" \
    $core_width $core_height $rows $die_width $die_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macros by use
proc bank_index {inst} {
    regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
    return $index
}
set capture {}
set replica {}
set bins {}
set capture_bank_master [expr {$capture_banks_per_site == 2 ? $bin_master : $capture_master}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $capture_bank_master && [string match u_capture.* $name]} {
        dict set capture [bank_index $inst] $inst
    } elseif {$master eq $capture_master && [string match u_replica.* $name]} {
        dict set replica [bank_index $inst] $inst
    } elseif {$master eq $bin_master && [string match u_bins.* $name]} {
        dict set bins [bank_index $inst] $inst
    }
}
if {[dict size $capture] != 8 * $capture_banks_per_site || [dict size $replica] != 2 || [dict size $bins] != 8} {
    error "macros found: [dict size $capture] capture, [dict size $replica] replica, [dict size $bins] bin banks"
}

# capture bank k = (slot * 4 + site) * banks per site + bank; bin bank k = buffer * 4 + site
proc row_members {capture replica bins sites replica_slot} {
    set members {}
    set banks $::capture_banks_per_site
    foreach site $sites {
        foreach slot {0 1} {
            for {set bank 0} {$bank < $banks} {incr bank} {
                lappend members [dict get $capture [expr {($slot * 4 + $site) * $banks + $bank}]]
            }
        }
    }
    if {$replica_slot ne ""} {
        lappend members [dict get $replica $replica_slot]
    }
    foreach buffer {0 1} {
        foreach site $sites {
            lappend members [dict get $bins [expr {$buffer * 4 + $site}]]
        }
    }
    return $members
}

# Macros alternate pins west and pins east with backs abutted, starting pins east, so each pin channel
# lies between two macros that face it and each group of four capture banks owns two channels.
proc row_length {members} {
    set length 0.0
    set index 0
    foreach inst $members {
        if {[dict exists $::macro_row_gaps $index]} {
            set length [expr {$length + [dict get $::macro_row_gaps $index]}]
        }
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        set length [expr {$length + $width}]
        if {$index % 2 == 0 && $index < [llength $members] - 1} {
            set wider [expr {max($::channel_width([$master getName]), $::channel_width([[[lindex $members $index+1] getMaster] getName]))}]
            set length [expr {$length + $wider}]
        }
        incr index
    }
    return $length
}

set south_members [row_members $capture $replica $bins {0 1} 0]
set north_members [row_members $capture $replica $bins {2 3} 1]
set row_span [expr {max([row_length $south_members], [row_length $north_members])}]
set replica_in_band [expr {$core_width < $row_span + $narrow_core_margin}]
if {$replica_in_band} {
    set south_members [row_members $capture $replica $bins {0 1} ""]
    set north_members [row_members $capture $replica $bins {2 3} ""]
    set row_span [expr {max([row_length $south_members], [row_length $north_members])}]
}
puts $sizes [format "macro row %.2f um, replica banks %s" $row_span [expr {$replica_in_band ? "in the band" : "in the rows"}]]

set core_left $core_margin
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set row_start [expr {$core_left + round(($core_width - $row_span) / 2 / $site_width) * $site_width}]
set macro_height 42.0
set channels {}

foreach {members y side} [list $south_members $core_bottom south $north_members [expr {$core_top - $macro_height}] north] {
    set x $row_start
    set index 0
    foreach inst $members {
        if {[dict exists $macro_row_gaps $index]} {
            set gap [dict get $macro_row_gaps $index]
            lappend channels [list $side $x [expr {$x + $gap}]]
            set x [expr {$x + $gap}]
        }
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($units)}]
        if {$side eq "south"} {
            set orientation [expr {$index % 2 ? "R0" : "MY"}]
        } else {
            set orientation [expr {$index % 2 ? "MX" : "R180"}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width}]
        if {$index % 2 == 0 && $index < [llength $members] - 1} {
            set wider [expr {max($channel_width([$master getName]), $channel_width([[[lindex $members $index+1] getMaster] getName]))}]
            lappend channels [list $side $x [expr {$x + $wider}]]
            set x [expr {$x + $wider}]
        }
        incr index
    }
}

# narrow core: the replica pair stands back to back at the west end of the band
if {$replica_in_band} {
    set y [expr {($core_bottom + $core_top - $macro_height) / 2}]
    set x [expr {$core_left + 4 * $channel_width($capture_master)}]
    foreach slot {0 1} orientation {R0 MY} {
        set inst [dict get $replica $slot]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth] / double($units)}]
    }
}

# rows, taps and keep-outs
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [expr {$channel_width($capture_master) / 2}] -halo_width_y $macro_halo \
    -row_min_width $row_min_width

# The channels have no rows, but the global placer would still fill them and leave the legalizer to move
# cells out by up to a macro height, so each one gets a hard blockage as well.
set band_bottom [expr {$core_bottom + $macro_height + $macro_halo}]
set band_top [expr {$core_top - $macro_height - $macro_halo}]
foreach channel $channels {
    lassign $channel side left right
    if {$side eq "south"} {
        create_blockage -region [list $left $core_bottom $right $band_bottom]
        create_blockage -region [list $left $band_bottom $right [expr {$band_bottom + $mouth_depth}]] -soft
    } else {
        create_blockage -region [list $left $band_top $right $core_top]
        create_blockage -region [list $left [expr {$band_top - $mouth_depth}] $right $band_top] -soft
    }
}
puts $sizes "pin channels [llength $channels], band [format %.2f [expr {$band_top - $band_bottom}]] um tall"
close $sizes

# pins
set core_right [expr {$core_margin + $core_width}]
set middle [expr {$die_width / 2}]
place_pin -pin_name core_clk -layer $pin_layer_north -location [list $middle $die_height] -force_to_die_boundary

set chain_pitch [expr {$core_width / ($core_chains + $host_chains)}]
for {set chain 0} {$chain < $core_chains + $host_chains} {incr chain} {
    set x [expr {$core_left + ($chain + 0.5) * $chain_pitch}]
    if {abs($x - $middle) < 2.0} {
        set x [expr {$x + 3.0}]
    }
    place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_north -location [list [expr {$x - 0.5}] $die_height] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_north -location [list [expr {$x + 0.5}] $die_height] -force_to_die_boundary
}

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}
set band_pins "[format %.2f $band_bottom]-[format %.2f $band_top]"
set_io_pin_constraint -pin_names [port_names {sin_data[*] sin_site[*] sin_chan[*] sin_valid}] -region left:$band_pins
set_io_pin_constraint -pin_names [port_names {sout_data[*] sout_site[*] sout_chan[*] sout_valid rpt_data[*] rpt_last rpt_valid rpt_ready}] \
    -region right:$band_pins

# ahb-lite over the bin banks, where the host sits below
set bins_start [tcl::mathfunc::min {*}[lmap inst [dict values $bins] { expr {[lindex [$inst getLocation] 0] / double($units)} }]]
set host_pins [port_names {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hrdata[*] hreadyout hresp}]
set_io_pin_constraint -pin_names $host_pins -region top:[format %.2f $bins_start]-[format %.2f $core_right]
set_io_pin_constraint -pin_names [port_names {core_rst_n pps scan_clk scan_en test_mode}] \
    -region top:[format %.2f [expr {$middle - 20}]]-[format %.2f [expr {$middle + 20}]]
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_north -corner_avoidance 2.16

# pins of a committed abstract, where a layout keeps an earlier release's footprint
if {$pin_lef ne ""} {
    set tech [ord::get_db_tech]
    set lef [open $pin_lef]
    set pin ""
    set copied 0
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
            set bterm [$block findBTerm $pin]
            if {$bterm eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
                set pin ""
            }
        } elseif {$pin ne "" && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
        } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
            set status PLACED
            foreach bpin [$bterm getBPins] {
                set status [$bpin getPlacementStatus]
                odb::dbBPin_destroy $bpin
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
                [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]
            $bpin setPlacementStatus $status
            incr copied
            set pin ""
        }
    }
    close $lef
    set signals [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm} }]]
    if {$copied != $signals} {
        error "floorplan: $pin_lef places $copied of the $signals signal pins"
    }
    puts "pins: $copied copied from $pin_lef"
}

# pins of a committed abstract on a new outline: each keeps its edge, layer, shape and place in the order along
# its edge. West and east pins keep their height within the band, scaled to this band; north and south pins keep
# their place across the die, scaled to this width. Each lands on a track of its layer, at least the closest pitch
# of its edge in the abstract from the one before it.
if {$pin_order_lef ne ""} {
    set tech [ord::get_db_tech]
    set lef [open $pin_order_lef]
    set pin ""
    set shapes {}
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> old_width old_height]} {
        } elseif {[regexp {^\s*PIN (\S+)} $line -> pin]} {
            set bterm [$block findBTerm $pin]
            if {$bterm eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
                set pin ""
            }
        } elseif {$pin ne "" && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
        } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
            lappend shapes [list $pin $layer $x1 $y1 $x2 $y2]
            set pin ""
        }
    }
    close $lef
    set signals [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm} }]]
    if {[llength $shapes] != $signals} {
        error "floorplan: $pin_order_lef places [llength $shapes] of the $signals signal pins"
    }
    # the abstract's band: its core margin, macro rows and halos are this floorplan's
    set old_band_bottom [expr {$core_margin + $macro_height + $macro_halo}]
    set old_band_top [expr {$old_height - $core_margin - $macro_height - $macro_halo}]
    set edges {west {} east {} south {} north {}}
    foreach shape $shapes {
        lassign $shape pin layer x1 y1 x2 y2
        if {$x1 <= 0.0} {
            set edge west
        } elseif {$x2 >= $old_width} {
            set edge east
        } elseif {$y1 <= 0.0} {
            set edge south
        } elseif {$y2 >= $old_height} {
            set edge north
        } else {
            error "floorplan: pin $pin of $pin_order_lef lies on no edge"
        }
        set along [expr {$edge in {west east} ? ($y1 + $y2) / 2.0 : ($x1 + $x2) / 2.0}]
        dict lappend edges $edge [list $along {*}$shape]
    }
    set placed 0
    foreach edge {west east south north} {
        set pins [lsort -real -index 0 [dict get $edges $edge]]
        if {![llength $pins]} {
            continue
        }
        set pitch 1e9
        for {set i 1} {$i < [llength $pins]} {incr i} {
            set pitch [expr {min($pitch, [lindex $pins $i 0] - [lindex $pins $i-1 0])}]
        }
        set positions {}
        set previous -1e9
        foreach entry $pins {
            lassign $entry along pin layer x1 y1 x2 y2
            set grid [$block findTrackGrid [$tech findLayer $layer]]
            if {$edge in {west east}} {
                set target [expr {$band_bottom + ($along - $old_band_bottom) * ($band_top - $band_bottom) / ($old_band_top - $old_band_bottom)}]
                set lines [$grid getGridY]
            } else {
                set target [expr {$along * $die_width / $old_width}]
                set lines [$grid getGridX]
            }
            set origin [expr {[lindex $lines 0] / double($units)}]
            set step [expr {([lindex $lines 1] - [lindex $lines 0]) / double($units)}]
            set position [expr {$origin + round(($target - $origin) / $step) * $step}]
            while {$position < $previous + $pitch - 0.0005} {
                set position [expr {$position + $step}]
            }
            lappend positions $position
            set previous $position
        }

        # west and east pins that the pitch pushed above the band move back down, the top one to the band's edge
        if {$edge in {west east}} {
            set limit $band_top
            for {set k [expr {[llength $pins] - 1}]} {$k >= 0} {incr k -1} {
                set position [lindex $positions $k]
                while {$position > $limit + 0.0005} {
                    set position [expr {$position - $step}]
                }
                lset positions $k $position
                set limit [expr {$position - $pitch}]
            }
        }

        foreach entry $pins position $positions {
            lassign $entry along pin layer x1 y1 x2 y2
            # the abstract's shape: its length across the edge and its width along it
            set across [expr {$edge in {west east} ? $x2 - $x1 : $y2 - $y1}]
            set half [expr {($edge in {west east} ? $y2 - $y1 : $x2 - $x1) / 2.0}]
            switch $edge {
                west { set box [list 0 [expr {$position - $half}] $across [expr {$position + $half}]] }
                east { set box [list [expr {$die_width - $across}] [expr {$position - $half}] $die_width [expr {$position + $half}]] }
                south { set box [list [expr {$position - $half}] 0 [expr {$position + $half}] $across] }
                north { set box [list [expr {$position - $half}] [expr {$die_height - $across}] [expr {$position + $half}] $die_height] }
            }
            set bterm [$block findBTerm $pin]
            set status PLACED
            foreach bpin [$bterm getBPins] {
                set status [$bpin getPlacementStatus]
                odb::dbBPin_destroy $bpin
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value $box { expr {round($value * $units)} }]
            $bpin setPlacementStatus $status
            incr placed
        }
    }
    puts "pins: $placed in the edge order of $pin_order_lef"
}

# scan flops
set swapped [replace_scan_flops]
puts "scan flops: $swapped"

source flow/pdn.tcl

set summary [open $reports/floorplan.txt a]
puts $summary "scan flops $swapped"
puts $summary [vt_mix]
close $summary

save_stage floorplan
