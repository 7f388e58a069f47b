# The flow's synthesis once more, with the inner stages kept for the equivalence checker. The stages do not
# change the netlist, which the recipe compares with the flow's own.
rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain {*}$args -stages $::env(SYNTH_STAGES)
}

source tools/synth.tcl
