Closure run
===========

One ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 0220308, with an empty build folder, on
2026-12-23 (45 minutes 52 seconds, eight threads for the layout and the sign-off command). It built every stage
from synthesis to the GDS, ECO stage included, ran the whole sign-off command, then the project's own scripts on
the same database. The layout is that of build stamp f1ef89ebc3cc. Its routed DEF is byte for byte the one of
the scratch build in which the constraints were first read again after extraction, and of the clone used for the
further DRC draws (runs/drc_seeds.rst).

What the run printed::

    pass layout         249 s
    pass signoff       2370 s  SIGNOFF PASS lmu: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
                               levels, faults, record
    pass routed          10 s  check_routed: pass
    pass slack           34 s  check_slack: pass
    pass clock-report     1 s  clock plan: pass pass skew_table: doc/skew_table.rst equals the table of this
                               database
    pass hold-share       3 s  hold buffers 3865, 316.1 um2 of 11150.0 um2 standard-cell area, 2.84% (limit 6.0%)
    pass floorplan        3 s  PASS: 0 of the checks failed on build/lmu/floorplan.def PASS: 0 of the checks
                               failed on build/lmu/place.def
    pass scan-shift       6 s  1130 cycles shifted, 0 chains failed SCAN SHIFT PASS
    pass xprop           17 s  xprop rtl: pass xprop synth: pass xprop route: pass
    pass equivalence     58 s  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not
                               paired one to one), assuming inputs held at constants: scan_en=0; ...
                               control_rule: off (glitches on clocks and resets are not looked for); boxes,
                               compared at their pins alone: 42
    signoff: pass

The sign-off command's check lines::

    PASS  placement    4 of 4 items passed, 88 s
    PASS  size         2 of 2 items passed, 91 s
    PASS  structure    7 of 7 items passed, 114 s
    PASS  design       14 of 14 items passed, 117 s
    PASS  grid         7 of 7 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 393 s
    PASS  equiv        6 of 6 items passed, 402 s
    PASS  parasitics   3 of 3 items passed, 418 s
    PASS  electrical   13 of 13 items passed, 418 s
    PASS  slack        36 of 36 items passed, 424 s
    PASS  corners      11 of 11 items passed, 427 s
    PASS  lvs          7 of 7 items passed, 462 s
    PASS  bench        16 of 16 items passed, 611 s
    PASS  crossings    10 of 10 items passed, 894 s
    PASS  power        4 of 4 items passed, 1256 s
    PASS  exceptions   3 of 3 items passed, 1330 s
    PASS  clocks       13 of 13 items passed, 1330 s
    PASS  constrained  19 of 19 items passed, 1331 s
    PASS  sdc          22 of 22 items passed, 1331 s
    PASS  rtl          7 of 7 items passed, 1626 s
    PASS  routing      5 of 5 items passed, 1718 s
    PASS  macros       11 of 11 items passed, 1742 s
    PASS  ir           2 of 2 items passed, 1869 s
    PASS  gatesim      22 of 22 items passed, 2065 s
    PASS  drc          3 of 3 items passed, 2321 s
    PASS  mutants      2 of 2 items passed, 2357 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS lmu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is not applicable in a clone outside the project's working folder, where the locked copy cannot be
compared; ``signoff run --only lock`` passed in the working copy after the limits were copied (2 of 2 items).
Rebuilt was not applicable because this commit had no committed views yet; the release run covers it. Record was
not applicable because the run wrote runs/signoff.csv.

Figures
-------

Before is the second session's whole run (runs/signoff_final.rst, commit 295350b flow); after is this run.

=========================================  ==================  ==================
figure                                     before              after
=========================================  ==================  ==================
setup slack, func SS                       +16.6 ps            +28.3 ps
hold slack, func FF                        +6.8 ps             +6.7 ps
setup slack, func TT / FF                  +131.8 / +182.1 ps  +133.5 / +183.9 ps
hold slack, func SS / TT                   +25.0 / +13.3 ps    +25.1 / +13.3 ps
static IR drop at SS                       2.30% (14.5 mV)     2.30% (14.5 mV)
power at SS, workload                      264.1 mW            264.2 mW
routed cells                               74,293              74,282
standard-cell area                         11,146.1 um2        11,150.0 um2
wire length                                525,981 um          526,193 um
core_clk port registers' mean at SS        300.3 ps            300.0 ps
core_clk register mean at SS (own)         296.6 ps            296.4 ps
SRAM offsets at SS                         -80.4 to -89.4 ps   -80.4 to -89.5 ps
hold buffers                               3,875, 2.84%        3,865, 2.84%
SLVT                                       5.8%                6.2%
mutants, general / control                 29 of 30, 20 of 20  29 of 30, 20 of 20
sign-off rtl check, random-cycle points    91 of 40,205        92 of 40,205
die area (goal at most 46,330 um2)         46,320.8 um2        46,320.8 um2
signoff/pending rows                       2                   1
=========================================  ==================  ==================

What changed between the two: the routing and ECO stages read the constraints again after the wires are
estimated and extracted (runs/route_checks.rst, third session), which moved the routing stage's repair and gave
11.7 ps more setup slack; the SRAM window is derived from the routed table, which closed ``sram_offsets``
(runs/clock_tree.rst, offset window); the test_mode run, the STATUS bound and the four-state run were extended;
the equivalence proof runs with ``golden_x: free``.

Open and not run
----------------

``mutant_test_mode_sram`` stays in signoff/pending. The survivor, as the sign-off command names it:
"survivor 13 (all): rtl/lmu_sram_256x32.sv:13: '~test_mode' stuck at 1 in 'enable & ~test_mode', in the logic of
u_capture.g_bank[27].u_sram.read_data". Bank 27 holds samples 768 to 1,023 of site 2 in slot 1, and the sweep
reads samples 0 to 734 only, so no port shows the fault; the three attempts are in the row.

The drc check ran on 100 of the 496 windows of its own draw; three further draws are in runs/drc_seeds.rst. The
equivalence proof leaves glitches on clock and reset nets unproven (tools/README.rst, Equivalence settings).
The sign-off rtl check rests 92 of its 40,205 compare points on 20,000 random cycles in 64 runs (partial
products of the leading-edge engine's magnitude). ``make handoff`` was not part of this run.
