# Metal-only ECO for STATUS bit 16 on release 1.2's final database
# Every new gate and flop is a spare cell. No cell is added, removed, moved or resized: the script finds the
# spares and the nets by query, moves spare pins from their tie nets to the logic, links the two flops into
# scan chains of their own clocks, and routes the touched nets again. Each spare flop stores its register's
# value, as synthesis stores it, so that the proof pairs it with the RTL's register.
source flow/setup.tcl

read_kit
read_db $::env(RELEASE_DB)
read_sdc $::env(FUNC_SDC)
set_wire_values
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: net [$net getName] has no driving cell"
}

proc master_of {inst} {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
    return $name
}

proc expect_master {inst pattern} {
    if {![regexp $pattern [master_of $inst]]} {
        error "eco: [$inst getName] is a [master_of $inst], expected $pattern"
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# manhattan distance from a point to the nearest pin of a net, in um
proc reach {net x y} {
    set best 1e18
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] px py
        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
    expr {$best / double($::units)}
}

# a signal's copies through the buffers and inverters that repeat it, as net and polarity; port nets are left out
proc copies {net {polarity 1}} {
    set found {}
    if {[llength [$net getBTerms]] == 0} {
        lappend found [list $net $polarity]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [master_of $inst]
        if {[regexp {^BUF} $kind]} {
            set next $polarity
        } elseif {[regexp {^INV} $kind]} {
            set next [expr {!$polarity}]
        } else {
            continue
        }
        set output [pin_net $inst Y]
        lappend found {*}[copies $output $next]
    }
    return $found
}

# the copy of a signal of one polarity that lies nearest a point
proc nearest_copy {copies polarity x y} {
    set best ""
    set distance 1e18
    foreach copy $copies {
        lassign $copy net sign
        if {$sign != $polarity} continue
        set d [reach $net $x $y]
        if {$d < $distance} {
            set best $net
            set distance $d
        }
    }
    if {$best eq ""} {
        error "eco: no copy of polarity $polarity"
    }
    return $best
}

# the clock mux at the root of a register's clock, through the tree's buffers
proc clock_root {inst} {
    set net [pin_net $inst CLK]
    while {1} {
        set source [driver $net]
        if {[regexp {^ICG} [master_of $source]]} {
            set net [pin_net $source CLK]
        } elseif {[regexp {^(BUF|INV)} [master_of $source]]} {
            set net [pin_net $source A]
        } else {
            return [$source getName]
        }
    }
}

# signals of release 1.2 that the new logic reads
# report stream valid: the input of the port's output buffer
set port_buffer [driver [[$block findBTerm rpt_valid] getNet]]
expect_master $port_buffer {^BUF}
set report_valid [pin_net $port_buffer A]

# the status request's rising edge: the AND of the request's complement and its next state
set request [instance {u_host.status_request$_DFF_P_}]
set request_low [pin_net $request QN]
set request_next [pin_net $request D]
set raise ""
foreach iterm [$request_low getITerms] {
    set inst [$iterm getInst]
    if {[master_of $inst] eq "AND2x2" || [regexp {^AND2} [master_of $inst]]} {
        if {[[$inst findITerm A] getNet] in [list $request_low $request_next]
                && [[$inst findITerm B] getNet] in [list $request_low $request_next]} {
            set raise [pin_net $inst Y]
        }
    }
}
if {$raise eq ""} {
    error "eco: no AND of the status request's complement and its next state"
}
set raise_copies [copies $raise 1]

# the copy's load and hold enables: pins A2 and B2 of the AND-OR gate ahead of a status copy register
set copy_register [instance {u_host.copy_load_armed$_SDFFE_PP0P_}]
set gate [driver [pin_net $copy_register D]]
while {[regexp {^BUF} [master_of $gate]]} {
    set gate [driver [pin_net $gate A]]
}
expect_master $gate {^AO32}
set copy_load [pin_net $gate A2]
set copy_hold [pin_net $gate B2]
if {[pin_net $gate A3] ne $copy_load} {
    error "eco: [$gate getName] is not the copy's load and hold select"
}
set feedback [driver [pin_net $gate B1]]
expect_master $feedback {^INV}
if {[pin_net $feedback A] ne [pin_net $copy_register QN]} {
    error "eco: [$gate getName] does not hold [$copy_register getName]"
}

# read data bit 16: the flop's next state is the complement of (read value term, or no read)
set read_register [instance {u_host.hrdata\[16\]$_SDFF_PP0_}]
set inverter [driver [pin_net $read_register D]]
expect_master $inverter {^INV}
set read_term [pin_net $inverter A]
set gate [driver $read_term]
expect_master $gate {^AO21}
set no_read [pin_net $gate B]

# the STATUS word select: the AND term beside copy_report_count[7] in read data bit 15's select
set count_register [instance {u_host.copy_report_count\[7\]$_SDFFE_PP0P_}]
set status_select ""
foreach copy [copies [pin_net $count_register QN] 0] {
    lassign $copy net sign
    if {$sign != 1} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^AO332} [master_of $inst]] && [[$iterm getMTerm] getName] eq "A2"} {
            set status_select [pin_net $inst A1]
        }
    }
}
if {$status_select eq ""} {
    error "eco: no STATUS select beside copy_report_count\[7\]"
}

# spare groups
set core_mux u_core_clock_mux.u_mux
set host_mux u_host_clock_mux.u_mux
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_flop$} [$inst getName] -> group]} {
        lappend groups [list $group [clock_root $inst]]
    }
}

# the group nearest a point, of one clock or of any
proc nearest_group {x y {root ""}} {
    set best ""
    set best_cost 1e18
    foreach item $::groups {
        lassign $item group clock
        if {$root ne "" && $clock ne $root} continue
        lassign [centre [instance spare_${group}_flop]] gx gy
        set cost [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$cost < $best_cost} {
            set best $group
            set best_cost $cost
        }
    }
    return $best
}

# rpt_valid's complement: an inverter of the group nearest the valid's driver, so that the port's own net gains
# only a short wire
set inverter_group [nearest_group {*}[centre [driver $report_valid]]]

# core group: nearest that inverter and both polarities of the request edge
set best ""
set best_cost 1e18
lassign [centre [instance spare_${inverter_group}_0]] inverter_x inverter_y
foreach item $groups {
    lassign $item group root
    if {$root ne $core_mux} continue
    lassign [centre [instance spare_${group}_flop]] x y
    set cost [expr {(abs($inverter_x - $x) + abs($inverter_y - $y)) / double($units)}]
    foreach polarity {1 0} {
        set cost [expr {$cost + [reach [nearest_copy $raise_copies $polarity $x $y] $x $y]}]
    }
    if {$cost < $best_cost} {
        set best $group
        set best_cost $cost
    }
}
set core_group $best

# host group: nearest read data bit 16
set host_group [nearest_group {*}[centre $read_register] $host_mux]

# spare gate indices in a group: INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 BUFx4
set valid_inverter [instance spare_${inverter_group}_0]
set holding_flop [instance spare_${core_group}_flop]
set holding_gate [instance spare_${core_group}_6]
set copy_flop [instance spare_${host_group}_flop]
set load_inverter [instance spare_${host_group}_0]
set hold_inverter [instance spare_${host_group}_1]
set copy_gate [instance spare_${host_group}_7]
set read_gate [instance spare_${host_group}_4]
set select_gate [instance spare_${host_group}_2]
set data_gate [instance spare_${host_group}_3]
foreach {inst pattern} [list $valid_inverter {^INVx2$} $holding_flop {^SDFHx1$} $holding_gate {^AOI22x1$} \
        $copy_flop {^SDFHx1$} $load_inverter {^INVx2$} $hold_inverter {^INVx2$} $copy_gate {^OAI22x1$} \
        $read_gate {^NOR2x1$} $select_gate {^NAND2x1$} $data_gate {^NAND2x1$}] {
    expect_master $inst $pattern
}

lassign [centre $holding_flop] x y
set raise_tap [nearest_copy $raise_copies 1 $x $y]
set raise_low_tap [nearest_copy $raise_copies 0 $x $y]

# scan links: the nearest link A -> B of the flop's own clock, both on its leaf clock net, where B's scan input
# is A's output with nothing between
proc scan_link {flop} {
    set leaf [pin_net $flop CLK]
    lassign [centre $flop] x y
    set best ""
    set best_cost 1e18
    foreach iterm [$leaf getITerms] {
        set next [$iterm getInst]
        if {$next eq $flop || [regexp {^spare_} [$next getName]] || [$next findITerm SI] eq "NULL"} continue
        set link [[$next findITerm SI] getNet]
        if {$link eq "NULL"} continue
        set previous [driver $link]
        if {[[$previous getMaster] isSequential] == 0 || [pin_net $previous QN] ne $link} continue
        if {[pin_net $previous CLK] ne $leaf} continue
        lassign [centre $previous] ax ay
        lassign [centre $next] bx by
        set cost [expr {abs($ax - $x) + abs($ay - $y) + abs($bx - $x) + abs($by - $y) - abs($ax - $bx) - abs($ay - $by)}]
        if {$cost < $best_cost} {
            set best [list $previous $next]
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "eco: no scan link on the leaf clock of [$flop getName]"
    }
    return $best
}
lassign [scan_link $holding_flop] holding_chain_from holding_chain_to
lassign [scan_link $copy_flop] copy_chain_from copy_chain_to

# the plan, as found
set plan [open $reports/eco_status_plan.txt w]
puts $plan "core group $core_group ([$holding_flop getName], clock [clock_root $holding_flop])"
puts $plan "host group $host_group ([$copy_flop getName], clock [clock_root $copy_flop])"
puts $plan "inverter group $inverter_group ([$valid_inverter getName])"
foreach {label net gate} [list "request edge" $raise_tap $holding_gate "request edge complement" $raise_low_tap $holding_gate \
        "report valid" $report_valid $valid_inverter "copy load" $copy_load $load_inverter \
        "copy hold" $copy_hold $hold_inverter "read term of bit 16" $read_term $data_gate "no read" $no_read $read_gate \
        "STATUS select" $status_select $select_gate] {
    puts $plan [format "%-24s %-14s driver %-28s %5.1f um from %s" $label [$net getName] [[driver $net] getName] \
        [reach $net {*}[centre $gate]] [$gate getName]]
}
foreach {inst role} [list $valid_inverter "rpt_valid inverted" $holding_flop "register status_holding\[77\]" \
        $holding_gate "its next state, inverted" $copy_flop "register copy_report_waiting" \
        $load_inverter "copy load inverted" $hold_inverter "copy hold inverted" $copy_gate "the copy's next state" \
        $read_gate "a read with the copy set" $select_gate "a read of STATUS with the copy set, inverted" \
        $data_gate "read data bit 16's next state"] {
    lassign [centre $inst] x y
    puts $plan [format "spare cell %-14s %-8s at %6.2f %6.2f um  %s" [$inst getName] [master_of $inst] \
        [expr {$x / double($units)}] [expr {$y / double($units)}] $role]
}
puts $plan "core scan link [$holding_chain_from getName] -> [$holding_chain_to getName]"
puts $plan "host scan link [$copy_chain_from getName] -> [$copy_chain_to getName]"
close $plan

# the RTL registers that the spare flops implement, for the proof
set out [open $reports/eco_status_registers.txt w]
puts $out "[$holding_flop getName] u_host.status_holding\[77\]"
puts $out "[$copy_flop getName] u_host.copy_report_waiting"
close $out

# touched nets: every net that gains or loses a pin; one that loses a pin loses its wires
set touched {}
set cut {}
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched [$old getName]
        lappend ::cut [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched [$net getName]
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists"
    }
    odb::dbNet_create $::block $name
}

# the used spares leave dont_touch for their new connections and take it again after
set used [list $valid_inverter $holding_flop $holding_gate $copy_flop $load_inverter $hold_inverter $copy_gate \
    $read_gate $select_gate $data_gate]
foreach inst $used {
    $inst setDoNotTouch 0
}

# new wires stay on M2 to M4, so the masks above keep their shapes; the joined nets keep their wires there
set_routing_layers -signal M2-M4
global_route -start_incremental

# holding register: D = AOI22(edge, !rpt_valid, !edge, !status_holding[77]); QN is its complement
set valid_low [new_net u_host.status_report_waiting_n]
set holding_low [new_net u_host.status_holding_report_waiting_n]
set holding_next [new_net u_host.status_holding_report_waiting_next]
join_pin $valid_inverter A $report_valid
join_pin $valid_inverter Y $valid_low
join_pin $holding_gate A1 $raise_tap
join_pin $holding_gate A2 $valid_low
join_pin $holding_gate B1 $raise_low_tap
join_pin $holding_gate B2 $holding_low
join_pin $holding_gate Y $holding_next
join_pin $holding_flop D $holding_next
join_pin $holding_flop QN $holding_low

# copy register: D = OAI22(!load, !status_holding[77], !hold, !copy_report_waiting), 0 when neither enable is set
set load_low [new_net u_host.copy_load_n]
set hold_low [new_net u_host.copy_hold_n]
set copy_low [new_net u_host.copy_report_waiting_n]
set copy_next [new_net u_host.copy_report_waiting_next]
join_pin $load_inverter A $copy_load
join_pin $load_inverter Y $load_low
join_pin $hold_inverter A $copy_hold
join_pin $hold_inverter Y $hold_low
join_pin $copy_gate A1 $load_low
join_pin $copy_gate A2 $holding_low
join_pin $copy_gate B1 $hold_low
join_pin $copy_gate B2 $copy_low
join_pin $copy_gate Y $copy_next
join_pin $copy_flop D $copy_next
join_pin $copy_flop QN $copy_low

# read data bit 16: NAND2(t, NAND2(STATUS select, NOR2(!copy, no read))), the old next state or a read of STATUS
# with the copy set
set read_copy [new_net u_host.read_report_waiting]
set read_select [new_net u_host.status_read_report_waiting_n]
set read_data [new_net u_host.hrdata_next_16]
join_pin $read_gate A $copy_low
join_pin $read_gate B $no_read
join_pin $read_gate Y $read_copy
join_pin $select_gate A $read_copy
join_pin $select_gate B $status_select
join_pin $select_gate Y $read_select
join_pin $data_gate A $read_term
join_pin $data_gate B $read_select
join_pin $data_gate Y $read_data
join_pin $read_register D $read_data

# scan: A -> spare -> B on the spare's own leaf clock, with B's scan enable
foreach {flop previous next} [list $holding_flop $holding_chain_from $holding_chain_to $copy_flop $copy_chain_from $copy_chain_to] {
    set link [pin_net $previous QN]
    join_pin $flop SI $link
    join_pin $flop SE [pin_net $next SE]
    join_pin $next SI [pin_net $flop QN]
}

foreach inst $used {
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}

set touched [lsort -unique $touched]
set out [open $reports/eco_status_nets.txt w]
puts $out [join $touched \n]
close $out

# chain lengths, traced from each scan_in port through the buffers that repair put on the chains
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [master_of $inst]]} {
            set flop [next_flop [pin_net $inst Y]]
            if {$flop ne ""} {
                return $flop
            }
        }
    }
    return ""
}

set out [open $reports/scan_chains.txt w]
puts $out "spare flops linked into chains: 2"
puts $out "chain  clock  flops"
set index 0
while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set net [$port getNet]
    set length 0
    set root ""
    while {[set flop [next_flop $net]] ne ""} {
        incr length
        if {$root eq ""} {
            set root [clock_root $flop]
        } elseif {[clock_root $flop] ne $root} {
            error "eco: chain $index mixes $root and [clock_root $flop] at [$flop getName]"
        }
        set net [pin_net $flop QN]
    }
    puts $out "$index  [dict get [list $core_mux core_clk $host_mux hclk] $root]  $length"
    incr index
}
close $out

# route the touched nets again; the rest keep their wires
foreach name [lsort -unique $cut] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64
check_antennas -report_file $reports/eco_status_antenna.rpt

save_stage eco
