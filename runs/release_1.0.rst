Release 1.0
===========

Release 1.0 is commit 1e29e7d. In a fresh clone of that commit with an empty build folder, on 2026-12-23,
``make signoff`` (46 minutes 4 seconds) and then ``make handoff`` (2 minutes 28 seconds) were run. The layout is
build stamp f1ef89ebc3cc, the same as the closure run's (runs/closure.rst): every figure that both runs give is
equal.

``make signoff``::

    pass layout         269 s  routed: setup wns 22.5 ps  tns 0.0 ps  hold wns 7.0 ps  tns 0.0 ps; ECO: no miss:
                               the routed database passes unchanged
    pass views           72 s  LEF and Liberty of the final database in build/lmu/handoff
    pass signoff       2302 s  SIGNOFF PASS lmu: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    pass routed           9 s  check_routed: pass
    pass slack           38 s  check_slack: pass
    pass clock-report     1 s  clock plan: pass pass skew_table: doc/skew_table.rst equals the table of this
                               database
    pass hold-share       3 s  hold buffers 3865, 316.1 um2 of 11150.0 um2 standard-cell area, 2.84% (limit 6.0%)
    pass floorplan        3 s  PASS: 0 of the checks failed on build/lmu/floorplan.def PASS: 0 of the checks
                               failed on build/lmu/place.def
    pass scan-shift       5 s  1130 cycles shifted, 0 chains failed SCAN SHIFT PASS
    pass xprop           15 s  xprop rtl: pass xprop synth: pass xprop route: pass
    pass equivalence     45 s  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...;
                               control_rule: off (glitches on clocks and resets are not looked for); boxes,
                               compared at their pins alone: 42
    signoff: pass

The sign-off command's check lines::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 75 s
    PASS  size         2 of 2 items passed, 92 s
    PASS  design       14 of 14 items passed, 103 s
    PASS  structure    7 of 7 items passed, 110 s
    PASS  grid         7 of 7 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 287 s
    PASS  crossings    10 of 10 items passed, 303 s
    PASS  electrical   13 of 13 items passed, 432 s
    PASS  parasitics   3 of 3 items passed, 432 s
    PASS  slack        36 of 36 items passed, 447 s
    PASS  corners      11 of 11 items passed, 453 s
    PASS  lvs          7 of 7 items passed, 564 s
    PASS  coverage     3 of 3 items passed, 589 s
    PASS  macros       11 of 11 items passed, 775 s
    PASS  exceptions   3 of 3 items passed, 1131 s
    PASS  constrained  19 of 19 items passed, 1132 s
    PASS  clocks       13 of 13 items passed, 1132 s
    PASS  sdc          22 of 22 items passed, 1133 s
    PASS  bench        16 of 16 items passed, 1144 s
    PASS  rtl          7 of 7 items passed, 1324 s
    PASS  power        4 of 4 items passed, 1400 s
    PASS  routing      5 of 5 items passed, 1649 s
    PASS  ir           2 of 2 items passed, 1852 s
    PASS  gatesim      22 of 22 items passed, 1854 s
    PASS  mutants      2 of 2 items passed, 2251 s
    PASS  drc          3 of 3 items passed, 2289 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lmu: 29 passed; not applicable: lock, frozen, antenna, levels, faults

This run compared the committed LEF and Liberty models with the rebuilt ones (rebuilt: the LEF equal, 0 Liberty
entries different) and the figures with runs/signoff.csv (record: 18 of 18 within their tolerance). Lock is not
applicable in a clone outside the project's working folder; it passed in the working copy.

``make handoff`` read every view back::

    pass def_pins: 277 signal pins, each on one edge of the 304.182 x 152.280 um die, and the supplies
    pass lef_size: outline 304.182 x 152.280 um, die 304.182 x 152.280 um
    pass lef_pins: 279 pins (277 signal), names, layers and sides as in the DEF
    pass lef_supply: VDD and VSS pins on M8, M9
    pass lef_obstructions: obstructions on M1, M2, M3, M4, M5, M6, M7
    pass gds_size: die outline 304.182 x 152.280 um
    pass gds_pins: 279 pins (277 signal), names, layers and sides as in the DEF
    pass gds_instances: 168571 instances of 234 masters as in the DEF
    pass gds_srams: 42 SRAM instances of the empty cells fakeram7_256x32, fakeram_256x64
    pass netlist_physical: 168571 instances against 168571 in the DEF, 94247 physical-only without a library cell
    pass liberty_ss: lmu_ss.lib: no warning or error        pass liberty_ff: lmu_ff.lib: no warning or error
    pass netlist_ss_func, spef_ss_func, sdc_ss_func, and the same for ss shift, ff func and ff shift:
         74324 instances (42 SRAMs) and 277 ports as in the DEF, no warning or error
    pass model_slacks: 40 group figures of ss and ff within 1.0 ps of the flat block without reconvergence
         credit (largest 0.73 ps)

Figures
-------

=========================================  ========================
figure                                     release 1.0
=========================================  ========================
setup slack, SS (func / shift)             +28.3 ps / +7,188 ps
hold slack, FF (both modes)                +6.7 ps
static IR drop at SS                       2.30% (14.5 mV)
power at SS, workload                      264.2 mW
routed cells, standard-cell area           74,282, 11,150.0 um2
wire length                                526,193 um
core_clk nominal insertion at SS           296.4 ps (port registers 300.0 ps)
SRAM offsets at SS                         80.4 to 89.5 ps early (window 60 to 100)
hold buffers                               3,865, 316.1 um2, 2.84%
SLVT                                       6.2%
mutants, general / control                 29 of 30, 20 of 20
=========================================  ========================

CI passed in a fresh clone of the same commit with an empty HOME: ``ci: 14 passed, 0 failed`` in 19 minutes
24 seconds, including the hand-off readback and sign-off's rebuilt check.

Open and not run
----------------

signoff/pending holds one row, the project's own ``mutant_test_mode_sram`` (runs/closure.rst), so the block is
not signed off by the project's rule and ``signoff run --release`` was not run. The DRC deck ran on the whole
run's draw of 100 windows (three further draws in runs/drc_seeds.rst). Glitches on clock and reset nets are not
proven (tools/README.rst), and capture cycles under scan_clk are not a timed mode.
