SYNTHESIZER := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

SYNTH_THREADS := 8
SYNTH_EFFORT := medium
LAYOUT_THREADS := 8

# synthesis: tools/synth.tcl reads TOP, RTL_FILES, RTL_INCLUDE, SYNTH_LIBS, SYNTH_SDC, SYNTH_NETLIST and SYNTH_REPORTS
run_synthesis = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTHESIZER) tools/synth.tcl > $(1) 2>&1

# layout: one script of flow/ in a fresh session, its log beside the stage's results
run_layout = $(LAYOUT) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null

# a report or check script on a saved database, in a session of its own
REPORT_THREADS := 4
run_report = $(LAYOUT) -threads $(REPORT_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null
