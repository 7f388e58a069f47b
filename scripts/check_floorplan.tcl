source flow/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/$stage.def"}]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc judge {name ok detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc um {value} {
    expr {$value / double($::units)}
}

# outline
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_height / $core_width}]
judge outline [expr {abs($aspect - $core_aspect) <= 0.01}] \
    [format "core %.2f x %.2f um, height over width %.3f" $core_width $core_height $aspect]

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [um [$master getArea]]]}]
        lappend macros $inst
    } elseif {![regexp $physical_cells [$master getName]]} {
        set cell_area [expr {$cell_area + [um [um [$master getArea]]]}]
        lappend cells $inst
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$stage eq "floorplan" && $core_size ne ""} {
    lassign $core_size fixed_sites fixed_rows
    set fixed [expr {abs($core_width - $fixed_sites * $site_width) < 0.001 && abs($core_height - $fixed_rows * $row_height) < 0.001}]
    judge utilization [expr {$fixed && $utilization < 0.80}] \
        [format "%.1f%% of the fixed core of %d sites by %d rows (cells %.0f um2 with scan, macros %.0f um2)" \
            [expr {100 * $utilization}] $fixed_sites $fixed_rows $cell_area $macro_area]
} elseif {$stage eq "floorplan"} {
    judge utilization [expr {abs($utilization - $core_utilization) < 0.005}] \
        [format "%.1f%% of the core (cells %.0f um2 with scan, macros %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area]
} else {
    set row_area 0.0
    foreach row [$block getRows] {
        set row_area [expr {$row_area + [um [[$row getBBox] dx]] * [um [[$row getBBox] dy]]}]
    }
    set tap_area 0.0
    foreach inst [$block getInsts] {
        if {[string match TAPCELL* [[$inst getMaster] getName]]} {
            set tap_area [expr {$tap_area + [um [um [[$inst getMaster] getArea]]]}]
        }
    }
    set density [expr {($cell_area + $tap_area) / $row_area}]
    judge density [expr {$density <= 0.70}] \
        [format "%.1f%% of the rows (%.0f um2 of rows), %.1f%% of the core" [expr {100 * $density}] $row_area [expr {100 * $utilization}]]
}

# macro rows
set core_bottom [$core yMin]
set core_top [$core yMax]
set bad {}
set rows {south {} north {}}
foreach inst $macros {
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    set name [$inst getName]
    if {[$box yMin] == $core_bottom} {
        set side south
        set allowed {R0 MY}
    } elseif {[$box yMax] == $core_top} {
        set side north
        set allowed {MX R180}
    } elseif {[string match u_replica.* $name]} {
        set side band
        set allowed {R0 MY}
    } else {
        lappend bad "$name off both core edges"
        continue
    }
    if {$orientation ni $allowed} {
        lappend bad "$name $orientation in the $side row"
    }
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
        lappend bad "$name is [$inst getPlacementStatus]"
    }
    if {$side ne "band"} {
        dict lappend rows $side $inst
    }
    regexp {g_bank\\?\[(\d+)\\?\]} $name -> index
    if {[string match u_capture.* $name]} {
        set site [expr {($index / $capture_banks_per_site) % 4}]
        if {($site < 2) != ($side eq "south")} {
            lappend bad "capture site $site bank $name in the $side row"
        }
    }
    if {[string match u_bins.* $name]} {
        set site [expr {$index % 4}]
        if {($site < 2) != ($side eq "south")} {
            lappend bad "bin site $site bank $name in the $side row"
        }
    }
}
set macro_count [expr {8 * $capture_banks_per_site + 2 + 8}]
if {[llength $macros] != $macro_count} {
    lappend bad "[llength $macros] macros, not $macro_count"
}
judge macro_rows [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 3] "; "] : "$macro_count macros, sites 0-1 south and 2-3 north, orientations R0/MY and MX/R180"}]

# pin channels and backs
proc faces_east {inst} {
    expr {[$inst getOrient] in {MY R180}}
}
set bad {}
set channels {}
foreach side {south north} {
    set members [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} [dict get $rows $side]]
    for {set k 0} {$k < [llength $members] - 1} {incr k} {
        set left [lindex $members $k]
        set right [lindex $members $k+1]
        set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        if {[faces_east $left] && ![faces_east $right]} {
            set wanted [expr {max($channel_width([[$left getMaster] getName]), $channel_width([[$right getMaster] getName]))}]
            if {abs($gap - $wanted) > 0.01} {
                lappend bad [format "channel of %.2f um at %s" $gap [$left getName]]
            }
            lappend channels [list [[$left getBBox] xMax] [[$right getBBox] xMin] [[$left getBBox] yMin] [[$left getBBox] yMax]]
        } elseif {![faces_east $left] && [faces_east $right]} {
            set listed [expr {[llength [lmap {index width} $macro_row_gaps { expr {abs($gap - $width) < 0.01 ? 1 : [continue]} }]] > 0}]
            if {$gap != 0 && !$listed} {
                lappend bad [format "backs %.2f um apart at %s" $gap [$left getName]]
            }
        } else {
            lappend bad "pins of [$left getName] and [$right getName] face one way"
        }
    }
}
judge pin_channels [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 3] "; "] : "[llength $channels] channels, every pair abutted back to back"}]

# keep-outs
set intruders {}
if {$stage ne "floorplan"} {
    foreach inst $cells {
        set box [$inst getBBox]
        foreach channel $channels {
            lassign $channel left right bottom top
            if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
                lappend intruders [$inst getName]
            }
        }
        foreach macro $macros {
            set halo [expr {round($macro_halo * $units)}]
            set keep [$macro getBBox]
            if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
                && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
                lappend intruders [$inst getName]
            }
        }
    }
}
set mouths 0
set closed 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach channel $channels {
        lassign $channel left right bottom top
        if {[$box xMin] != $left || [$box xMax] != $right} continue
        set inside [expr {[$box yMin] < $top && [$box yMax] > $bottom}]
        set gap [expr {max([$box yMin] - $top, $bottom - [$box yMax])}]
        if {[$blockage isSoft] && $gap >= 0 && $gap <= round($macro_halo * $units)} {
            incr mouths
        } elseif {![$blockage isSoft] && $inside} {
            incr closed
        }
    }
}
judge keep_outs [expr {[llength $intruders] == 0 && $mouths == [llength $channels] && $closed == [llength $channels]}] \
    [format "%d cells in channels or halos%s, %d channels closed, %d soft blockages at %d channel mouths" [llength $intruders] \
        [expr {[llength $intruders] ? " ([lindex $intruders 0])" : ""}] $closed $mouths [llength $channels]]

# pin sides and layers
proc edge_of {port} {
    set box [[lindex [$port getBPins] 0] getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}
proc layer_of {port} {
    [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getName
}
set bad {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[regexp {^sin_} $name]} {
        set wanted [list west $pin_layer_side]
    } elseif {[regexp {^(sout_|rpt_)} $name]} {
        set wanted [list east $pin_layer_side]
    } else {
        set wanted [list north $pin_layer_north]
    }
    if {[llength [$port getBPins]] == 0} {
        lappend bad "$name has no pin"
        continue
    }
    set found [list [edge_of $port] [layer_of $port]]
    if {$found ne $wanted} {
        lappend bad "$name on $found"
    }
}
set clock_port [$block findBTerm core_clk]
set clock_x [um [expr {([[[lindex [$clock_port getBPins] 0] getBBox] xMin] + [[[lindex [$clock_port getBPins] 0] getBBox] xMax]) / 2}]]
set die_middle [um [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]]
if {abs($clock_x - $die_middle) > 2.0} {
    lappend bad [format "core_clk %.1f um from the middle of the north edge" [expr {abs($clock_x - $die_middle)}]]
}
judge pin_sides [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 3] "; "] : "sample bus west and results east on $pin_layer_side, the rest north on $pin_layer_north, core_clk in the middle"}]

# pin order of an earlier release's abstract: the same edge and layer, and the same order along each edge
if {$pin_order_lef ne ""} {
    set lef [open $pin_order_lef]
    set pin ""
    set wanted {west {} east {} south {} north {}}
    set layers {}
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> old_width old_height]} {
        } elseif {[regexp {^\s*PIN (\S+)} $line -> pin]} {
        } elseif {[regexp {^\s*USE (POWER|GROUND)} $line]} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
        } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
            if {$x1 <= 0.0} {
                dict lappend wanted west [list [expr {$y1 + $y2}] $pin]
            } elseif {$x2 >= $old_width} {
                dict lappend wanted east [list [expr {$y1 + $y2}] $pin]
            } elseif {$y1 <= 0.0} {
                dict lappend wanted south [list [expr {$x1 + $x2}] $pin]
            } else {
                dict lappend wanted north [list [expr {$x1 + $x2}] $pin]
            }
            dict set layers $pin $layer
            set pin ""
        }
    }
    close $lef
    set found {west {} east {} south {} north {}}
    set bad {}
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        set name [$port getName]
        if {![dict exists $layers $name]} {
            lappend bad "$name is not in the abstract"
            continue
        }
        if {[llength [$port getBPins]] == 0} {
            lappend bad "$name has no pin"
            continue
        }
        set box [[lindex [$port getBPins] 0] getBBox]
        set edge [edge_of $port]
        if {$edge eq "inside"} {
            lappend bad "$name on no edge"
            continue
        }
        dict lappend found $edge [list [expr {$edge in {west east} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}] $name]
        if {[layer_of $port] ne [dict get $layers $name]} {
            lappend bad "$name on [layer_of $port], [dict get $layers $name] in the abstract"
        }
    }
    # west and east pins face the band between the macro rows and their halos
    set band_low [expr {[tcl::mathfunc::max {*}[lmap inst [dict get $rows south] { um [[$inst getBBox] yMax] }]] + $macro_halo}]
    set band_high [expr {[tcl::mathfunc::min {*}[lmap inst [dict get $rows north] { um [[$inst getBBox] yMin] }]] - $macro_halo}]
    foreach edge {west east} {
        foreach entry [dict get $found $edge] {
            lassign $entry twice name
            if {$twice / 2.0 < $band_low * $units - 0.5 || $twice / 2.0 > $band_high * $units + 0.5} {
                lappend bad [format "%s at y %.3f um, outside the band %.2f to %.2f um" $name [um [expr {$twice / 2.0}]] $band_low $band_high]
            }
        }
    }
    set counts {}
    foreach edge {west east south north} {
        set order [lmap entry [lsort -real -index 0 [dict get $wanted $edge]] { lindex $entry 1 }]
        set now [lmap entry [lsort -real -index 0 [dict get $found $edge]] { lindex $entry 1 }]
        if {$order ne $now} {
            for {set k 0} {$k < max([llength $order], [llength $now])} {incr k} {
                if {[lindex $order $k] ne [lindex $now $k]} break
            }
            lappend bad "$edge edge: [expr {[lindex $now $k] eq "" ? "nothing" : [lindex $now $k]}] where the abstract has [expr {[lindex $order $k] eq "" ? "nothing" : [lindex $order $k]}] (pin [expr {$k + 1}])"
        }
        lappend counts "[llength $now] $edge"
    }
    judge pin_order [expr {[llength $bad] == 0}] \
        [expr {[llength $bad] ? [join [lrange $bad 0 3] "; "] : "[join $counts {, }] in the edge, layer and order of [file tail [file dirname $pin_order_lef]]/[file tail $pin_order_lef]"}]
}

# routing layers
set top_signal [lindex [split $signal_layers -] 1]
set top_clock [lindex [split $clock_layers -] 1]
set high_pins {}
foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND} && [llength [$port getBPins]]
        && [[[ord::get_db_tech] findLayer [layer_of $port]] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]} {
        lappend high_pins [$port getName]
    }
}
judge routing_layers [expr {$top_signal eq "M7" && $top_clock eq "M7" && [llength $high_pins] == 0}] \
    "signals $signal_layers, clocks $clock_layers, [llength $high_pins] signal pins above $top_signal"

# scan chains
if {$stage ne "floorplan"} {
    proc driver_of {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getInst]
            }
        }
        return ""
    }
    # the clock ports that reach a register, back through buffers, gates and muxes
    proc clock_roots {net {depth 0}} {
        set roots {}
        foreach port [$net getBTerms] {
            lappend roots [$port getName]
        }
        set driver [driver_of $net]
        if {$driver eq "" || $depth > 40 || [[$driver getMaster] isSequential] && ![string match ICG* [[$driver getMaster] getName]]} {
            return $roots
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend roots {*}[clock_roots [$iterm getNet] [expr {$depth + 1}]]
            }
        }
        return [lsort -unique $roots]
    }
    proc domain {inst} {
        set roots [clock_roots [[$inst findITerm CLK] getNet]]
        set clocks [lmap root $roots { expr {$root in {core_clk hclk} ? $root : [continue]} }]
        return [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : "mixed"}]
    }

    # the scan input and the ports that a net reaches, through the buffers that repair puts on it
    proc scan_loads {net} {
        set flop ""
        set ports [lmap port [$net getBTerms] { $port getName }]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set flop $inst
            } elseif {[$iterm isInputSignal] && ([regexp {^(INV|BUF)} [[$inst getMaster] getName]] || [string match scan_out_gate_* [$inst getName]])} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lassign [scan_loads [$output getNet]] found more
                        if {$found ne ""} {
                            set flop $found
                        }
                        lappend ports {*}$more
                    }
                }
            }
        }
        return [list $flop $ports]
    }

    # spare flops stay off the chains until a metal-only ECO links them in
    set scan_flops {}
    foreach inst $cells {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict set scan_flops $inst 0
        }
    }
    set bad {}
    set lengths {}
    for {set chain 0} {$chain < $core_chains + $host_chains} {incr chain} {
        set wanted [expr {$chain < $core_chains ? "core_clk" : "hclk"}]
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        while {$net ne "NULL"} {
            lassign [scan_loads $net] next ports
            if {$next eq ""} break
            if {[dict get $scan_flops $next]} {
                lappend bad "[$next getName] twice"
                break
            }
            dict set scan_flops $next 1
            if {[domain $next] ne $wanted} {
                lappend bad "chain $chain: [$next getName] on [domain $next]"
            }
            incr length
            set last $next
            set net [[$next findITerm QN] getNet]
        }
        if {$last eq "" || "scan_out\[$chain\]" ni [lindex [scan_loads [[$last findITerm QN] getNet]] 1]} {
            lappend bad "chain $chain does not reach scan_out\[$chain\]"
        } else {
            set source [driver_of [[$last findITerm D] getNet]]
            while {$source ne "" && [regexp {^(INV|BUF)} [[$source getMaster] getName]]} {
                set source [driver_of [[lindex [lmap iterm [$source getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]]
            }
            set from_port [llength [[[$last findITerm D] getNet] getBTerms]]
            if {$from_port || ($source ne "" && [string match SDF* [[$source getMaster] getName]] && [domain $source] ne $wanted)} {
                lappend bad "chain $chain ends on a synchroniser's first stage [$last getName]"
            }
        }
        lappend lengths $length
    }
    set missing [llength [lmap {inst seen} $scan_flops { expr {$seen || [regexp $spare_cells [$inst getName]] ? [continue] : $inst} }]]
    set linked [llength [lmap {inst seen} $scan_flops { expr {$seen && [regexp $spare_cells [$inst getName]] ? $inst : [continue]} }]]
    set plain [llength [lmap inst $cells { expr {[regexp {^DFF} [[$inst getMaster] getName]] && ![regexp $spare_cells [$inst getName]] ? $inst : [continue]} }]]
    judge scan_chains [expr {[llength $bad] == 0 && $missing == 0 && $plain == 0}] \
        [format "%d chains of %d to %d flops, %d scan flops off every chain, %d plain flops, %d spare flops linked%s" \
            [llength $lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $missing $plain $linked \
            [expr {[llength $bad] ? ": [join [lrange $bad 0 2] {; }]" : ""}]]
}

puts "[expr {$failures ? "FAIL" : "PASS"}]: $failures of the checks failed on $def"
exit [expr {$failures ? 1 : 0}]
