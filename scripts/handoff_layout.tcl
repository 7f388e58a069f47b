source flow/setup.tcl

set handoff $::env(HANDOFF_DIR)

# first line of a written view: the script in place of the tool's build
proc restamp {file stamp {edits {}}} {
    set in [open $file]
    set text [read $in]
    close $in
    set text [string range $text [expr {[string first "\n" $text] + 1}] end]
    foreach {pattern replacement} $edits {
        regsub -all -line $pattern $text $replacement text
    }
    set out [open $file w]
    puts $out $stamp
    puts -nonewline $out $text
    close $out
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach library [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
    read_liberty $library
}
read_db $::build/eco.odb

# abstract
# Only the supply straps lie on M8 and M9, and they are pins, so obstructions are kept on M1 to M7 alone and the
# top's own mesh can cross the block.
set lef $handoff/lmu.lef
write_abstract_lef -bloat_occupied_layers $lef
set in [open $lef]
set lines [split [read $in] \n]
close $in
set kept {}
set inside 0
set keep 1
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
        set inside 0
        set keep 1
    } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set keep [regexp {^M[1-7]$} $layer]
    }
    if {$keep} {
        lappend kept $line
    }
}
set out [open $lef w]
puts -nonewline $out [join $kept \n]
close $out
restamp $lef "# written by scripts/handoff_layout.tcl (make views) from the final database"

# netlists with and without fill, decap and taps
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $physical_cells $master] && $master ni $physical} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $handoff/lmu.v
write_verilog $handoff/lmu_physical.v

# both corners as scenes of each mode, so that every port budget follows the register nearest the mean at both
set slow [lmap library $::env(SLOW_LIBS) { expr {[string match *fakeram* $library] ? [continue] : $library} }]
set srams [lmap library $::env(SLOW_LIBS) { expr {[string match *fakeram* $library] ? $library : [continue]} }]
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_ss -mode $mode -liberty [concat $slow $srams]
    define_scene ${mode}_ff -mode $mode -liberty [concat $::env(FAST_LIBS) $srams]
}
# the extraction has one set of wire values, so the slow corner's SPEF serves both scenes
read_spef $handoff/lmu_ss.spef
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)

# plain constraints by mode
# The driving cell is written without its library, which would tie the file to the slow corner.
# The first line names the constraint file that the build read for the mode.
foreach mode {func shift} source [list $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
    set sdc $handoff/lmu_$mode.sdc
    write_sdc -mode $mode $sdc
    restamp $sdc "# written by scripts/handoff_layout.tcl from $source on the final database" \
        {{(set_driving_cell) -library \S+} {\1}}
}
puts "wrote the abstract, the netlists and the constraints of both modes"
