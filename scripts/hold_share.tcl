set build [file normalize $::env(BUILD_DIR)]
set limit_pct [expr {[info exists ::env(HOLD_SHARE_LIMIT)] ? $::env(HOLD_SHARE_LIMIT) : 6.0}]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build/final/lmu.def

# standard cells without fill, decap, taps and macros
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]
            || [string match spare_* [$inst getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    # the timing repair names every hold buffer it inserts hold<N>
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers %d, %.1f um2 of %.1f um2 standard-cell area, %.2f%% (limit %.1f%%)" \
    $hold_count $hold_area $cell_area $share $limit_pct]
if {$share > $limit_pct} {
    puts "FAIL hold-buffer share"
    exit 1
}
puts "pass hold-buffer share"
