set started [clock milliseconds]
set def_file $::env(AREA_DEF)
set report [open $::env(AREA_REPORT) w]

proc out {text} {
    puts $::report $text
    puts $text
}

# A section that cannot compute its figures ends the run here, with its reason in the report and the log, so that
# no figure in a report is a silent zero.
proc fail {section message} {
    out "FAIL $section: $message"
    close $::report
    exit 1
}

proc guarded {section body} {
    if {[catch {uplevel #0 $body} message]} {
        fail $section $message
    }
}

proc um2 {area} {
    expr {$area / double($::units * $::units)}
}

proc um {length} {
    expr {$length / double($::units)}
}

proc item {label count size {area ""}} {
    set line [format "  %-36s %6s  %-24s" $label $count $size]
    if {$area ne ""} {
        append line [format " %10.1f um2" [um2 $area]]
    }
    out [string trimright $line]
}

proc percent {part whole} {
    if {$whole <= 0} {
        return "none"
    }
    format %.2f [expr {100.0 * $part / $whole}]
}

# with the libraries and constraints the router knows the clock nets and keeps them to the clock layers
set timing [expr {[info exists ::env(SLOW_LIBS)] && [info exists ::env(FUNC_SDC)]}]
guarded inputs {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    if {$timing} {
        foreach library $::env(SLOW_LIBS) {
            read_liberty $library
        }
    }
    read_def $def_file
    if {$timing} {
        read_sdc $::env(FUNC_SDC)
    }
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
out "area breakdown of [$block getName] from $def_file"

# die and core
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$die dx] <= 0 || [$die dy] <= 0 || [$core dx] <= 0 || [$core dy] <= 0} {
    fail floorplan "no die or core area in $def_file"
}
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set core_area [expr {[$core dx] * [$core dy]}]
set margins [lsort -unique -real [list [um [expr {$core_left - [$die xMin]}]] [um [expr {$core_bottom - [$die yMin]}]] \
    [um [expr {[$die xMax] - $core_right}]] [um [expr {[$die yMax] - $core_top}]]]]

out ""
out "floorplan"
item die "" [format "%.3f x %.3f um" [um [$die dx]] [um [$die dy]]] [expr {[$die dx] * [$die dy]}]
item core "" [format "%.3f x %.3f um" [um [$core dx]] [um [$core dy]]] $core_area
item "core margin" "" "[join [lmap margin $margins { format %.3f $margin }] " / "] um"

# macros and their rows
set macros {}
set macro_area 0
set masters [dict create]
set south_macros {}
set north_macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail macros "macro [$inst getName] is not placed"
    }
    lappend macros $inst
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set macro_area [expr {$macro_area + $area}]
    dict update masters [$master getName] entry {
        dict incr entry count
        dict set entry size [format "%.3f x %.3f um" [um [$master getWidth]] [um [$master getHeight]]]
        dict incr entry area $area
    }
    set box [$inst getBBox]
    if {[$box yMin] == $core_bottom} {
        lappend south_macros [list [$box xMin] [$box xMax] [$box yMax] [$inst getName]]
    } elseif {[$box yMax] == $core_top} {
        lappend north_macros [list [$box xMin] [$box xMax] [$box yMin] [$inst getName]]
    } else {
        fail macros "[$inst getName] stands in neither macro row (its box is [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] um)"
    }
}
if {![llength $macros]} {
    fail macros "no macros in $def_file"
}
if {![llength $south_macros] || ![llength $north_macros]} {
    fail macros "[llength $south_macros] macros on the core's bottom edge and [llength $north_macros] on its top edge, two rows expected"
}
set south_macros [lsort -integer -index 0 $south_macros]
set north_macros [lsort -integer -index 0 $north_macros]
set south_first [lindex $south_macros 0 0]
set south_last [lindex $south_macros end 1]
set north_first [lindex $north_macros 0 0]
set north_last [lindex $north_macros end 1]
item macros [llength $macros] "" $macro_area
dict for {name entry} $masters {
    item "  $name" [dict get $entry count] [dict get $entry size] [dict get $entry area]
}
item "  in the south row" [llength $south_macros] ""
item "  in the north row" [llength $north_macros] ""

# keep-outs
set channels {}
set mouths {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set rectangle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$blockage isSoft]} {
        lappend mouths $rectangle
    } else {
        lappend channels $rectangle
    }
}
if {![llength $channels]} {
    fail keep-outs "no hard placement blockages, so no pin channels to measure"
}
set south_channels [lsort -integer -index 0 [lmap channel $channels { expr {[lindex $channel 1] == $core_bottom ? $channel : [continue]} }]]
set north_channels [lsort -integer -index 0 [lmap channel $channels { expr {[lindex $channel 3] == $core_top ? $channel : [continue]} }]]
if {[llength $south_channels] + [llength $north_channels] != [llength $channels]} {
    fail keep-outs "[expr {[llength $channels] - [llength $south_channels] - [llength $north_channels]}] hard blockages touch neither macro row's core edge"
}
set band_edges [lsort -unique [lmap channel $south_channels { lindex $channel 3 }]]
if {[llength $band_edges] != 1} {
    fail keep-outs "the south channels end at different heights: [lmap edge $band_edges { um $edge }] um"
}
set band_bottom [lindex $band_edges 0]
set band_edges [lsort -unique [lmap channel $north_channels { lindex $channel 1 }]]
if {[llength $band_edges] != 1} {
    fail keep-outs "the north channels start at different heights: [lmap edge $band_edges { um $edge }] um"
}
set band_top [lindex $band_edges 0]
set south_top [tcl::mathfunc::max {*}[lmap macro $south_macros { lindex $macro 2 }]]
set north_bottom [tcl::mathfunc::min {*}[lmap macro $north_macros { lindex $macro 2 }]]
if {$band_bottom < $south_top || $band_top > $north_bottom || $band_bottom >= $band_top} {
    fail keep-outs "the channels end inside the macros (band [um $band_bottom] to [um $band_top] um)"
}
set south_mouths [lsort -integer -index 0 [lmap mouth $mouths { expr {[lindex $mouth 1] == $band_bottom ? $mouth : [continue]} }]]
set north_mouths [lsort -integer -index 0 [lmap mouth $mouths { expr {[lindex $mouth 3] == $band_top ? $mouth : [continue]} }]]
if {[llength $south_mouths] + [llength $north_mouths] != [llength $mouths]} {
    fail keep-outs "[expr {[llength $mouths] - [llength $south_mouths] - [llength $north_mouths]}] soft blockages lie at neither band edge"
}
set south_depths [lsort -unique [lmap mouth $south_mouths { lindex $mouth 3 }]]
set north_depths [lsort -unique [lmap mouth $north_mouths { lindex $mouth 1 }]]
if {[llength $south_depths] > 1 || [llength $north_depths] > 1} {
    fail keep-outs "the mouths at one band edge have different depths"
}

proc rectangles_area {rectangles} {
    set area 0
    foreach rectangle $rectangles {
        lassign $rectangle left bottom right top
        set area [expr {$area + ($right - $left) * ($top - $bottom)}]
    }
    return $area
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_area [rectangles_area $rows]
if {$row_area <= 0} {
    fail keep-outs "no rows in $def_file"
}
set channel_area [rectangles_area $channels]
set mouth_area [rectangles_area $mouths]
# Halos are not kept as objects in the database (the taps command cut the rows around the macros), so their area
# is the core left without rows, macros or channels.
set halo_area [expr {$core_area - $row_area - $macro_area - $channel_area}]
if {$halo_area < 0} {
    fail keep-outs "rows, macros and channels cover [um2 [expr {$row_area + $macro_area + $channel_area}]] um2 of a [um2 $core_area] um2 core"
}

out ""
out "keep-outs"
item "macro halos (core without rows)" "" "" $halo_area
item "  toward the band" "" [format "%.3f um" [um [expr {min($band_bottom - $south_top, $north_bottom - $band_top)}]]]
set west_row_ends [lmap rectangle $rows { expr {[lindex $rectangle 2] <= $south_first ? [lindex $rectangle 2] : [continue]} }]
if {[llength $west_row_ends]} {
    item "  beside the row ends" "" [format "%.3f um" [um [expr {$south_first - [tcl::mathfunc::max {*}$west_row_ends]}]]]
}
item "channel hard blockages" [llength $channels] [format "%.3f um tall" [um [expr {$band_bottom - $core_bottom}]]] $channel_area
item "soft blockages at the mouths" [llength $mouths] [format "%.3f / %.3f um deep" \
    [um [expr {[llength $south_depths] ? [lindex $south_depths 0] - $band_bottom : 0}]] \
    [um [expr {[llength $north_depths] ? $band_top - [lindex $north_depths 0] : 0}]]] $mouth_area
item "hard keep-out (halos and channels)" "" "" [expr {$halo_area + $channel_area}]
item "rows (placeable sites)" [llength $rows] "" $row_area

# pin channels
out ""
out "pin channels"
set widths [dict create]
set gaps 0
set gap_area 0
foreach side {south north} {
    set row_macros [set ${side}_macros]
    set row_channels [set ${side}_channels]
    foreach channel $row_channels {
        lassign $channel left bottom right top
        set west [lsearch -inline -integer -index 1 $row_macros $left]
        set east [lsearch -inline -integer -index 0 $row_macros $right]
        if {$west eq "" || $east eq ""} {
            fail "pin channels" "the $side channel from [um $left] to [um $right] um does not lie between two macros"
        }
        set width [format %.3f [um [expr {$right - $left}]]]
        dict update widths $width entry {
            dict incr entry count
            dict incr entry area [expr {($right - $left) * ($top - $bottom)}]
        }
    }
    for {set index 1} {$index < [llength $row_macros]} {incr index} {
        set left [lindex $row_macros $index-1 1]
        set right [lindex $row_macros $index 0]
        if {$right > $left && [lsearch -integer -index 0 $row_channels $left] < 0} {
            incr gaps
            set height [expr {$side eq "south" ? $band_bottom - $core_bottom : $core_top - $band_top}]
            set gap_area [expr {$gap_area + ($right - $left) * $height}]
        }
    }
}
item "south row" [llength $south_channels] "" [rectangles_area $south_channels]
item "north row" [llength $north_channels] "" [rectangles_area $north_channels]
dict for {width entry} $widths {
    item "  $width um wide" [dict get $entry count] "" [dict get $entry area]
}
item "all channels" [llength $channels] "" $channel_area
item "gaps between macros outside them" $gaps "" $gap_area

# standard cells by kind
set kinds {logic registers {clock tree} {hold buffers} {repair buffers} {port buffers} spare taps fill/decap}
set functional_kinds {logic registers {clock tree} {hold buffers} {repair buffers} {port buffers}}
foreach kind $kinds {
    set kind_count($kind) 0
    set kind_area($kind) 0
}
set remap_count 0
set remap_area 0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set master_name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $master_name]} {
        set kind fill/decap
    } elseif {[regexp {^TAPCELL} $master_name]} {
        set kind taps
    } elseif {[regexp {^spare_} $name]} {
        set kind spare
    } elseif {[regexp {^hold[0-9]+$} $name]} {
        set kind {hold buffers}
    } elseif {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master_name]} {
        set kind registers
    } elseif {[regexp {^(clkbuf_|clkload|host_clock_delay)} $name]} {
        set kind {clock tree}
    } elseif {[regexp {^((input|output)[0-9]+|scan_clock_port[0-9]*|scan_out_buffer_[0-9]+)$} $name]} {
        set kind {port buffers}
    } elseif {[regexp {^(rebuffer|split|load_slew|max_length|max_cap|wire|fanout|clone|gate_clone)[0-9]+$} $name]} {
        set kind {repair buffers}
    } else {
        set kind logic
        # any other cell that drives a clock net belongs to the clock network, such as the clock muxes
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set kind {clock tree}
            }
        }
    }
    set area [$master getArea]
    incr kind_count($kind)
    set kind_area($kind) [expr {$kind_area($kind) + $area}]
    if {$kind eq "logic" && [regexp {^remap[0-9]+$} $name]} {
        incr remap_count
        set remap_area [expr {$remap_area + $area}]
    }
    lappend cells [list $inst $kind $area]
}
set functional_area 0
set functional_count 0
foreach kind $functional_kinds {
    set functional_area [expr {$functional_area + $kind_area($kind)}]
    incr functional_count $kind_count($kind)
}
if {$functional_area <= 0} {
    fail "standard cells" "no functional standard cells in $def_file"
}
set total_area [expr {$functional_area + $kind_area(spare) + $kind_area(taps) + $kind_area(fill/decap)}]

out ""
out "standard cells by kind"
out [format "  %-34s %9s %12s %9s" kind cells "area um2" "share %"]
foreach kind $functional_kinds {
    out [format "  %-34s %9d %12.1f %9.2f" $kind $kind_count($kind) [um2 $kind_area($kind)] [expr {100.0 * $kind_area($kind) / $functional_area}]]
    if {$kind eq "logic"} {
        out [format "  %-34s %9d %12.1f %9.2f" "  of which remapped in repair" $remap_count [um2 $remap_area] [expr {100.0 * $remap_area / $functional_area}]]
    }
}
out [format "  %-34s %9d %12.1f %9.2f" "functional cells" $functional_count [um2 $functional_area] 100.0]
foreach kind {spare taps fill/decap} {
    out [format "  %-34s %9d %12.1f" $kind $kind_count($kind) [um2 $kind_area($kind)]]
}
out [format "  %-34s %9d %12.1f" "all standard cells" [llength $cells] [um2 $total_area]]
out [format "  %-34s %9s %12s %9.2f" "functional cells over rows" "" "" [expr {100.0 * $functional_area / $row_area}]]
out [format "  %-34s %9s %12s %9.2f" "cells and macros over core" "" "" [expr {100.0 * ($functional_area + $macro_area) / $core_area}]]

# standard cells by unit
proc unit_of_name {name} {
    if {[regexp {^([^.\\]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

set named_units [dict create]
foreach cell $cells {
    lassign $cell inst kind area
    if {$kind ni $functional_kinds} {
        continue
    }
    set unit [unit_of_name [$inst getName]]
    dict update named_units $unit entry {
        dict incr entry count
        dict incr entry area $area
        if {$kind eq "registers"} {
            dict incr entry registers $area
        }
    }
    if {$unit ne "top"} {
        set unit_of($inst) $unit
    } elseif {$kind ne "clock tree"} {
        set candidate($inst) 1
    }
}
foreach inst $macros {
    set unit_of($inst) [unit_of_name [$inst getName]]
}

# A cell without a unit in its name takes the unit of the cells it drives, a level at a time back from the named
# cells and macros, by a majority of the load pins (ties to the first unit by name). Clock nets are not followed.
set frontier [array names unit_of]
while {[llength $frontier]} {
    array unset votes
    foreach inst $frontier {
        set unit $unit_of($inst)
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
                continue
            }
            if {![info exists drivers($net)]} {
                set drivers($net) {}
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        lappend drivers($net) [$other getInst]
                    }
                }
            }
            foreach driver $drivers($net) {
                if {[info exists candidate($driver)] && ![info exists unit_of($driver)]} {
                    dict incr votes($driver) $unit
                }
            }
        }
    }
    set frontier {}
    foreach driver [array names votes] {
        set best ""
        set most 0
        foreach unit [lsort [dict keys $votes($driver)]] {
            if {[dict get $votes($driver) $unit] > $most} {
                set best $unit
                set most [dict get $votes($driver) $unit]
            }
        }
        set unit_of($driver) $best
        lappend frontier $driver
    }
}

set attributed_units [dict create]
foreach cell $cells {
    lassign $cell inst kind area
    if {$kind ni $functional_kinds} {
        continue
    }
    set unit [expr {[info exists unit_of($inst)] ? $unit_of($inst) : "top"}]
    dict update attributed_units $unit entry {
        dict incr entry count
        dict incr entry area $area
    }
}
set named_sum [tcl::mathop::+ {*}[lmap {unit entry} $named_units { dict get $entry area }]]
set attributed_sum [tcl::mathop::+ {*}[lmap {unit entry} $attributed_units { dict get $entry area }]]
if {$named_sum != $functional_area || $attributed_sum != $functional_area} {
    fail "standard cells by unit" "the units add up to [um2 $named_sum] and [um2 $attributed_sum] um2, not [um2 $functional_area] um2"
}

out ""
out "functional standard cells by unit"
out [string trimright [format "  %-24s %9s %12s %12s %8s   %9s %12s %8s" "" "by name" "" "" "" "by load" "" ""]]
out [format "  %-24s %9s %12s %12s %8s   %9s %12s %8s" unit cells "area um2" "registers" "share %" cells "area um2" "share %"]
set units_by_area [lsort -real -decreasing -index 1 [lmap unit [lsort -unique [concat [dict keys $named_units] [dict keys $attributed_units]]] {
    list $unit [expr {[dict exists $attributed_units $unit area] ? [dict get $attributed_units $unit area] : 0}]
}]]
foreach entry $units_by_area {
    set unit [lindex $entry 0]
    set named [expr {[dict exists $named_units $unit] ? [dict get $named_units $unit] : {count 0 area 0}}]
    set attributed [expr {[dict exists $attributed_units $unit] ? [dict get $attributed_units $unit] : {count 0 area 0}}]
    out [format "  %-24s %9d %12.1f %12.1f %8.2f   %9d %12.1f %8.2f" $unit \
        [dict get $named count] [um2 [dict get $named area]] [um2 [expr {[dict exists $named registers] ? [dict get $named registers] : 0}]] \
        [expr {100.0 * [dict get $named area] / $functional_area}] \
        [dict get $attributed count] [um2 [dict get $attributed area]] [expr {100.0 * [dict get $attributed area] / $functional_area}]]
}
out [format "  %-24s %9d %12.1f %12.1f %8.2f   %9d %12.1f %8.2f" total $functional_count [um2 $functional_area] \
    [um2 $kind_area(registers)] 100.0 $functional_count [um2 $functional_area] 100.0]

# regions
# The core is cut into horizontal stripes (south row, mouths, band, mouths, north row), each a list of x intervals
# with a region key, so that any box can be shared out among the regions it overlaps.
proc stripe_intervals {left right openings opening_key rest_key} {
    set intervals {}
    set cursor $left
    foreach opening $openings {
        lassign $opening opening_left - opening_right
        if {$opening_left > $cursor} {
            lappend intervals [list $cursor $opening_left $rest_key]
        }
        lappend intervals [list $opening_left $opening_right $opening_key]
        set cursor $opening_right
    }
    if {$right > $cursor} {
        lappend intervals [list $cursor $right $rest_key]
    }
    return $intervals
}

set stripes {}
lappend stripes [list $core_bottom $band_bottom [concat \
    [list [list $core_left $south_first south_west]] \
    [stripe_intervals $south_first $south_last $south_channels south_channels south_macros] \
    [list [list $south_last $core_right south_east]]]]
set middle_bottom $band_bottom
if {[llength $south_mouths]} {
    set middle_bottom [lindex $south_depths 0]
    lappend stripes [list $band_bottom $middle_bottom [stripe_intervals $core_left $core_right $south_mouths mouths band]]
}
set middle_top $band_top
if {[llength $north_mouths]} {
    set middle_top [lindex $north_depths 0]
}
lappend stripes [list $middle_bottom $middle_top [list [list $core_left $core_right band]]]
if {[llength $north_mouths]} {
    lappend stripes [list $middle_top $band_top [stripe_intervals $core_left $core_right $north_mouths mouths band]]
}
lappend stripes [list $band_top $core_top [concat \
    [list [list $core_left $north_first north_west]] \
    [stripe_intervals $north_first $north_last $north_channels north_channels north_macros] \
    [list [list $north_last $core_right north_east]]]]

proc region_shares {left bottom right top} {
    set shares {}
    foreach stripe $::stripes {
        lassign $stripe stripe_bottom stripe_top intervals
        if {$stripe_top <= $bottom || $stripe_bottom >= $top} {
            continue
        }
        set height [expr {min($stripe_top, $top) - max($stripe_bottom, $bottom)}]
        foreach interval $intervals {
            lassign $interval interval_left interval_right key
            if {$interval_left >= $right} {
                break
            }
            if {$interval_right <= $left} {
                continue
            }
            lappend shares $key [expr {(min($interval_right, $right) - max($interval_left, $left)) * $height}]
        }
    }
    return $shares
}

proc region_at {x y} {
    foreach stripe $::stripes {
        lassign $stripe stripe_bottom stripe_top intervals
        if {$y < $stripe_bottom || $y >= $stripe_top} {
            continue
        }
        foreach interval $intervals {
            lassign $interval interval_left interval_right key
            if {$x >= $interval_left && $x < $interval_right} {
                return $key
            }
        }
    }
    return margin
}

set region_keys {south_west south_east south_channels south_macros band mouths north_west north_east north_channels north_macros}
set region_groups {
    "south row, west end" {south_west}
    "south row, east end" {south_east}
    "south row, channels" {south_channels}
    "south row, macros and halos" {south_macros}
    "band, with the mouths" {band mouths}
    "  channel mouths" {mouths}
    "north row, west end" {north_west}
    "north row, east end" {north_east}
    "north row, channels" {north_channels}
    "north row, macros and halos" {north_macros}
}
foreach key [concat $region_keys margin] {
    foreach measure {area rows functional spare taps fill/decap macros} {
        set region($key,$measure) 0
    }
}
foreach stripe $stripes {
    lassign $stripe stripe_bottom stripe_top intervals
    foreach interval $intervals {
        lassign $interval interval_left interval_right key
        set region($key,area) [expr {$region($key,area) + ($interval_right - $interval_left) * ($stripe_top - $stripe_bottom)}]
    }
}
foreach rectangle $rows {
    foreach {key share} [region_shares {*}$rectangle] {
        set region($key,rows) [expr {$region($key,rows) + $share}]
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    foreach {key share} [region_shares [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        set region($key,macros) [expr {$region($key,macros) + $share}]
    }
}
# the band in slices along x, for its density and routing profile
set slice_count 10
set slice_width [expr {($core_right - $core_left) / double($slice_count)}]
for {set index 0} {$index < $slice_count} {incr index} {
    foreach measure {rows functional fill/decap} {
        set slice($index,$measure) 0.0
    }
    foreach direction {HORIZONTAL VERTICAL} {
        set slice_demand($index,$direction) 0
        set slice_capacity($index,$direction) 0
    }
}

proc slice_shares {left bottom right top} {
    set height [expr {min($top, $::band_top) - max($bottom, $::band_bottom)}]
    if {$height <= 0} {
        return {}
    }
    set shares {}
    set first [expr {max(0, int(($left - $::core_left) / $::slice_width))}]
    set last [expr {min($::slice_count - 1, int(($right - 1 - $::core_left) / $::slice_width))}]
    for {set index $first} {$index <= $last} {incr index} {
        set slice_left [expr {$::core_left + $index * $::slice_width}]
        set width [expr {min($right, $slice_left + $::slice_width) - max($left, $slice_left)}]
        if {$width > 0} {
            lappend shares $index [expr {$width * $height}]
        }
    }
    return $shares
}

foreach rectangle $rows {
    foreach {index share} [slice_shares {*}$rectangle] {
        set slice($index,rows) [expr {$slice($index,rows) + $share}]
    }
}

set outside 0
foreach cell $cells {
    lassign $cell inst kind area
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail regions "[$inst getName] is not placed"
    }
    set measure [expr {$kind in $functional_kinds ? "functional" : $kind}]
    set box [$inst getBBox]
    set placed 0
    foreach {key share} [region_shares [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        set region($key,$measure) [expr {$region($key,$measure) + $share}]
        set placed [expr {$placed + $share}]
    }
    set outside [expr {$outside + $area - $placed}]
    if {$measure in {functional fill/decap}} {
        foreach {index share} [slice_shares [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            set slice($index,$measure) [expr {$slice($index,$measure) + $share}]
        }
    }
}
set region_sum [tcl::mathop::+ {*}[lmap key $region_keys { set region($key,area) }]]
set row_sum [tcl::mathop::+ {*}[lmap key $region_keys { set region($key,rows) }]]
set macro_sum [expr {$region(south_macros,macros) + $region(north_macros,macros)}]
if {$region_sum != $core_area || $row_sum != $row_area || $macro_sum != $macro_area} {
    fail regions "the regions hold [um2 $region_sum] um2 of core, [um2 $row_sum] um2 of rows and [um2 $macro_sum] um2 of macros, against [um2 $core_area], [um2 $row_area] and [um2 $macro_area] um2"
}
if {$outside != 0} {
    fail regions "[um2 $outside] um2 of standard cells lies outside the core"
}

out ""
out "open area by region (um2; used is functional cells over rows)"
out [format "  %-30s %9s %9s %11s %7s %7s %11s %8s %7s" region area rows functional spare taps fill/decap empty "used %"]
proc region_line {label keys} {
    set sums {}
    foreach measure {area rows functional spare taps fill/decap} {
        dict set sums $measure [tcl::mathop::+ 0 {*}[lmap key $keys { set ::region($key,$measure) }]]
    }
    set rows [dict get $sums rows]
    set empty [expr {$rows - [dict get $sums functional] - [dict get $sums spare] - [dict get $sums taps] - [dict get $sums fill/decap]}]
    set used [percent [dict get $sums functional] $rows]
    if {$rows <= 0} {
        set used "no rows"
    }
    out [format "  %-30s %9.1f %9.1f %11.1f %7.1f %7.1f %11.1f %8.1f %7s" $label \
        [um2 [dict get $sums area]] [um2 $rows] [um2 [dict get $sums functional]] [um2 [dict get $sums spare]] \
        [um2 [dict get $sums taps]] [um2 [dict get $sums fill/decap]] [um2 $empty] $used]
}
foreach {label keys} $region_groups {
    region_line $label $keys
}
region_line core $region_keys

# routing demand
# The placement is routed again on a copy in this session: the routed wires are dropped, then the router runs
# twice with the flow's layers and adjustment, once with no net (the tracks that blockages and the adjustment take)
# and once with all nets. Per gcell and layer, demand is the usage the nets add and capacity the tracks left.
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
set wires 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
}
guarded "routing set-up" {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $layer_adjustment
}
guarded "routing without nets" {
    global_route -critical_nets_percentage 0 -allow_congestion -skip_large_fanout_nets 0 -verbose
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    fail routing "the router left no gcell grid"
}
set tech [ord::get_db_tech]
lassign [lmap name [split $signal_layers -] { [$tech findLayer $name] getRoutingLevel }] lowest highest
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
        lappend layers $layer
    }
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set lines [llength $grid_y]
foreach layer $layers {
    for {set x 0} {$x < $columns} {incr x} {
        for {set y 0} {$y < $lines} {incr y} {
            set blocked($layer,$x,$y) [$grid getUsage $layer $x $y]
        }
    }
}
set routed_started [clock milliseconds]
guarded routing {
    global_route -critical_nets_percentage 0 -allow_congestion -skip_large_fanout_nets 1000000 -verbose
}
set routed_seconds [expr {([clock milliseconds] - $routed_started) / 1000.0}]
set grid [$block getGCellGrid]
if {[llength [$grid getGridX]] != $columns || [llength [$grid getGridY]] != $lines} {
    fail routing "the gcell grid changed between the two routes"
}

foreach key [concat $region_keys margin] {
    foreach direction {HORIZONTAL VERTICAL} {
        set demand($key,$direction) 0
        set capacity($key,$direction) 0
    }
    set tight($key) 0
    set over($key) 0
}
set free_tracks(HORIZONTAL) {}
set free_tracks(VERTICAL) {}
foreach layer $layers {
    set layer_demand([$layer getName]) 0
    set layer_capacity([$layer getName]) 0
}
set gcells {}
for {set x 0} {$x < $columns} {incr x} {
    set left [lindex $grid_x $x]
    set right [expr {$x + 1 < $columns ? [lindex $grid_x $x+1] : [$die xMax]}]
    for {set y 0} {$y < $lines} {incr y} {
        set bottom [lindex $grid_y $y]
        set top [expr {$y + 1 < $lines ? [lindex $grid_y $y+1] : [$die yMax]}]
        set key [region_at [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
        set gcell_demand [dict create HORIZONTAL 0 VERTICAL 0]
        set gcell_capacity [dict create HORIZONTAL 0 VERTICAL 0]
        foreach layer $layers {
            set name [$layer getName]
            set direction [$layer getDirection]
            set free [expr {max([$grid getCapacity $layer $x $y] - $blocked($layer,$x,$y), 0)}]
            set used [expr {[$grid getUsage $layer $x $y] - $blocked($layer,$x,$y)}]
            dict set gcell_demand $direction [expr {[dict get $gcell_demand $direction] + $used}]
            dict set gcell_capacity $direction [expr {[dict get $gcell_capacity $direction] + $free}]
            set layer_demand($name) [expr {$layer_demand($name) + $used}]
            set layer_capacity($name) [expr {$layer_capacity($name) + $free}]
        }
        foreach direction {HORIZONTAL VERTICAL} {
            set demand($key,$direction) [expr {$demand($key,$direction) + [dict get $gcell_demand $direction]}]
            set capacity($key,$direction) [expr {$capacity($key,$direction) + [dict get $gcell_capacity $direction]}]
            if {$key eq "band" && [dict get $gcell_capacity $direction] > 0} {
                lappend free_tracks($direction) [dict get $gcell_capacity $direction]
            }
        }
        lappend gcells [list $key $left $bottom $gcell_demand $gcell_capacity]
        set middle [expr {($bottom + $top) / 2}]
        if {$middle >= $band_bottom && $middle < $band_top} {
            set index [expr {min($slice_count - 1, max(0, int((($left + $right) / 2 - $core_left) / $slice_width)))}]
            foreach direction {HORIZONTAL VERTICAL} {
                set slice_demand($index,$direction) [expr {$slice_demand($index,$direction) + [dict get $gcell_demand $direction]}]
                set slice_capacity($index,$direction) [expr {$slice_capacity($index,$direction) + [dict get $gcell_capacity $direction]}]
            }
        }
    }
}

# Gcells on a macro edge keep only a few tracks and read full on them, so a direction counts towards the tight
# gcells only where at least half of the tracks of a median gcell in the band are left.
foreach direction {HORIZONTAL VERTICAL} {
    if {![llength $free_tracks($direction)]} {
        fail routing "no gcell in the band has [string tolower $direction] tracks left"
    }
    set sorted [lsort -real $free_tracks($direction)]
    set full($direction) [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set ranked {}
set edge_gcells 0
foreach gcell $gcells {
    lassign $gcell key left bottom gcell_demand gcell_capacity
    set worst 0.0
    set edge 0
    foreach direction {HORIZONTAL VERTICAL} {
        set used [dict get $gcell_demand $direction]
        set free [dict get $gcell_capacity $direction]
        if {$free >= $full($direction) / 2} {
            set worst [expr {max($worst, $used / double($free))}]
        } elseif {$used > 0 && $used >= 0.9 * $free} {
            set edge 1
        }
    }
    incr edge_gcells $edge
    if {$worst >= 0.9} {
        incr tight($key)
    }
    if {$worst > 1.0} {
        incr over($key)
    }
    if {$worst > 0} {
        lappend ranked [list $worst {*}$gcell]
    }
}
set total_demand [tcl::mathop::+ {*}[lmap layer $layers { set layer_demand([$layer getName]) }]]
set total_capacity [tcl::mathop::+ {*}[lmap layer $layers { set layer_capacity([$layer getName]) }]]
if {$total_demand <= 0 || $total_capacity <= 0} {
    fail routing "global routing left a demand of $total_demand on a capacity of $total_capacity tracks"
}

out ""
out "routing demand by region (global route: $wires routed wires dropped, layers $signal_layers, clocks $clock_layers,\
    adjustment [format %.0f [expr {100 * $layer_adjustment}]]%, [expr {$timing ? "clock nets from the constraints" : "no constraints, clock nets routed as signals"}];\
    demand and tracks left summed over gcells, then counts of gcells at >=90% and >100%)"
out [format "  %-30s %9s %9s %7s %9s %9s %7s %7s %7s" region "H demand" "H tracks" "H %" "V demand" "V tracks" "V %" ">=90%" ">100%"]
proc routing_line {label keys} {
    set line [format "  %-30s" $label]
    foreach direction {HORIZONTAL VERTICAL} {
        set used [tcl::mathop::+ 0 {*}[lmap key $keys { set ::demand($key,$direction) }]]
        set free [tcl::mathop::+ 0 {*}[lmap key $keys { set ::capacity($key,$direction) }]]
        append line [format " %9.0f %9.0f %7s" $used $free [percent $used $free]]
    }
    append line [format " %7d %7d" [tcl::mathop::+ 0 {*}[lmap key $keys { set ::tight($key) }]] \
        [tcl::mathop::+ 0 {*}[lmap key $keys { set ::over($key) }]]]
    out $line
}
foreach {label keys} $region_groups {
    routing_line $label $keys
}
routing_line "die outside the core" margin
routing_line die [concat $region_keys margin]
out [format "  %-30s %67d" "macro-edge gcells at >=90%" $edge_gcells]

out ""
out [format "  %-30s %9s %9s %7s" layer demand tracks "use %"]
foreach layer $layers {
    set name [$layer getName]
    out [format "  %-30s %9.0f %9.0f %7.2f" "$name [string tolower [$layer getDirection]]" $layer_demand($name) $layer_capacity($name) \
        [expr {$layer_capacity($name) > 0 ? 100.0 * $layer_demand($name) / $layer_capacity($name) : 0}]]
}
out [format "  %-30s %9.0f %9.0f %7.2f" total $total_demand $total_capacity [expr {100.0 * $total_demand / $total_capacity}]]

out ""
out [format "worst gcells (demand over the tracks left, directions with at least half of a band gcell's median %.0f H and %.0f V tracks)" \
    $full(HORIZONTAL) $full(VERTICAL)]
out [format "  %-30s %-16s %13s %7s %13s %7s" region "corner um" "H demand" "H %" "V demand" "V %"]
set region_names [dict create south_west "south row, west end" south_east "south row, east end" south_channels "south row, channel" \
    south_macros "south row, macros" band band mouths "channel mouth" north_west "north row, west end" \
    north_east "north row, east end" north_channels "north row, channel" north_macros "north row, macros" \
    margin "die outside the core"]
foreach gcell [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
    lassign $gcell worst key left bottom gcell_demand gcell_capacity
    set line [format "  %-30s %-16s" [dict get $region_names $key] [format "%.2f, %.2f" [um $left] [um $bottom]]]
    foreach direction {HORIZONTAL VERTICAL} {
        set used [dict get $gcell_demand $direction]
        set free [dict get $gcell_capacity $direction]
        append line [format " %13s %7s" [format "%.0f of %.0f" $used $free] [percent $used $free]]
    }
    out $line
}

out ""
out [format "band along x, in tenths of the core width (band %.3f to %.3f um)" [um $band_bottom] [um $band_top]]
out [format "  %-18s %9s %11s %11s %7s %7s %7s" "x um" "rows um2" "functional" "fill/decap" "used %" "H %" "V %"]
for {set index 0} {$index < $slice_count} {incr index} {
    set slice_left [expr {$core_left + $index * $slice_width}]
    out [format "  %-18s %9.1f %11.1f %11.1f %7s %7s %7s" \
        [format "%.1f - %.1f" [um $slice_left] [um [expr {$slice_left + $slice_width}]]] \
        [um2 $slice($index,rows)] [um2 $slice($index,functional)] [um2 $slice($index,fill/decap)] \
        [percent $slice($index,functional) $slice($index,rows)] \
        [percent $slice_demand($index,HORIZONTAL) $slice_capacity($index,HORIZONTAL)] \
        [percent $slice_demand($index,VERTICAL) $slice_capacity($index,VERTICAL)]]
}

out ""
out [format "run time %.1f s (global route %.1f s)" [expr {([clock milliseconds] - $started) / 1000.0}] $routed_seconds]
close $report
