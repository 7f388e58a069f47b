Release 1.2
===========

Release 1.2 is the 1.5 GHz grade, lmu_1500, at commit 0dcda03 (tag v1.2). Its first cut, commit cc06746, passed
sign-off but left the project's own equivalence proof undecided, so it was not signed off (below). The cause was
found in the proof's settings, not in the design (runs/grade_1500.rst, tools/README.rst); the RTL, the flow and
the database are the same in both cuts.

Release run of 0dcda03
----------------------

In a fresh clone of 0dcda03 with an empty build folder, on 2026-12-24, ``make signoff SIGNOFF_FLAGS=--release``,
``make handoff``, ``make gds`` and ``make offset`` ran on eight threads (23 minutes 34 seconds for all four, while
CI ran beside it). The grade's layout repeated the first cut's (build stamp c6694f9890fc, routed DEF md5
6165819a), and releases 1.0 and 1.1 rebuilt to their released routed DEFs byte for byte (md5 6194b142 and
ef72c969). The clone lay outside the project's working folder, where sign-off's lock check is not applicable,
so it was moved beside the working folder and ``signoff run signoff/lmu_1500.toml --release`` ran once more on
the same build (lines below).

What ``make signoff`` printed::

    pass layout         114 s  routed: setup wns 5.7 ps  tns 0.0 ps  hold wns 3.6 ps  tns 0.0 ps; ECO: after:
                               setup wns 19.9 ps, hold wns 12.5 ps; 2849 cells added
    pass views           26 s  LEF and Liberty of the final database in build/lmu_1500/handoff
    pass signoff        937 s  SIGNOFF PASS lmu_1500: 29 passed; not applicable: lock, frozen, antenna,
                               levels, faults
    pass routed           5 s  check_routed: pass
    pass slack           17 s  check_slack: pass
    pass clock-report     3 s  clock plan: pass pass skew_table: doc/skew_table_1500.rst equals the table of
                               this database
    pass hold-share       3 s  hold buffers 6556, 529.3 um2 of 11868.7 um2 standard-cell area, 4.46% (limit
                               6.0%)
    pass floorplan        4 s  PASS: 0 of the checks failed on build/lmu_1500/floorplan.def PASS: 0 of the
                               checks failed on build/lmu_1500/place.def
    pass scan-shift       4 s  1203 cycles shifted, 0 chains failed SCAN SHIFT PASS
    pass xprop            9 s  xprop rtl: pass xprop synth: pass xprop route: pass
    pass equivalence     26 s  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...;
                               golden_x: dont_care ...; control_rule: off ...
    pass lane-test        0 s  LANE PASS
    pass capture-test     1 s  CAPTURE PASS
    signoff: pass

Lines of ``signoff run signoff/lmu_1500.toml --release`` on the same build, with the lock::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 166 s
    PASS  ir           2 of 2 items passed, 705 s
    PASS  drc          3 of 3 items passed, 1000 s
            note: the deck ran on 100 of the die's 496 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1037 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lmu_1500: 30 passed; not applicable: frozen, antenna, levels, faults

``make handoff`` built the views of the grade's database and read each back: 40 pass lines, no FAIL, and the
models' port slacks within 0.64 ps of the flat block's. Sign-off's rebuilt check compared the committed LEF and
Liberty in views/lmu_1500/ with the rebuilt ones. The figures are those of the first cut's table below, since
the database is the same; this run's own report gives the same: setup +25.1 ps, hold +12.3 ps, 287.96 mW,
18.2 mV (2.89%), mutants 28 of 30 (survivors 6 and 19) and 20 of 20.

Every one of the project's own scripts passes on the grade's database and sign-off passes under the release bars:
release 1.2 is signed off.

CI in a fresh clone of 0dcda03 with an empty HOME (``.ci/run``) ended with ``ci: 36 passed, 0 open, 0 failed``
in 17 minutes 58 seconds, beside the release run.

First cut: cc06746
------------------

In a fresh clone of cc06746 with an empty build folder, on 2026-12-24, ``make signoff SIGNOFF_FLAGS=--release``
and then ``make handoff`` ran on eight threads, followed in the same clone by ``make gds`` and ``make offset`` for
releases 1.0 and 1.1 (37 minutes 34 seconds for all four, while CI ran beside it). The grade's layout repeated
the working copy's (build stamp c6694f9890fc, routed DEF md5 6165819a).

What ``make signoff`` printed::

    pass layout         111 s  routed: setup wns 5.7 ps  tns 0.0 ps  hold wns 3.6 ps  tns 0.0 ps; ECO: after:
                               setup wns 19.9 ps, hold wns 12.5 ps; 2849 cells added
    pass views           26 s  LEF and Liberty of the final database in build/lmu_1500/handoff
    pass signoff       1024 s  SIGNOFF PASS lmu_1500: 30 passed; not applicable: frozen, antenna, levels, faults
    pass routed           5 s  check_routed: pass
    pass slack           17 s  check_slack: pass
    pass clock-report     2 s  clock plan: pass pass skew_table: doc/skew_table_1500.rst equals the table of
                               this database
    pass hold-share       3 s  hold buffers 6556, 529.3 um2 of 11868.7 um2 standard-cell area, 4.46% (limit 6.0%)
    pass floorplan        3 s  PASS: 0 of the checks failed on build/lmu_1500/floorplan.def PASS: 0 of the
                               checks failed on build/lmu_1500/place.def
    pass scan-shift       4 s  1203 cycles shifted, 0 chains failed SCAN SHIFT PASS
    pass xprop            8 s  xprop rtl: pass xprop synth: pass xprop route: pass
    open equivalence    642 s  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was
                               found
    pass lane-test        1 s  LANE PASS
    pass capture-test     1 s  CAPTURE PASS
    signoff: open ( equivalence ), each listed in signoff/pending; not signed off

Lines of the sign-off report (the --release bars, the lock and the recorded figures included)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 924 s
            note: the deck ran on 100 of the die's 496 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1019 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lmu_1500: 30 passed; not applicable: frozen, antenna, levels, faults

``make handoff`` built the views of the grade's database and read each back: 40 pass lines, no FAIL, and the
models' port slacks within 0.64 ps of the flat block's. Sign-off's rebuilt check above compared the committed
LEF and Liberty in views/lmu_1500/ with the rebuilt ones. The same clone rebuilt releases 1.0 and 1.1 to their
released routed DEFs, byte for byte (md5 6194b142 and ef72c969).

==========================================  ========================
figure                                      release run
==========================================  ========================
setup slack, SS, both modes                 +25.1 ps
hold slack, FF, both modes                  +12.3 ps
mutants, general                            28 of 30 (survivors 6 and 19)
static drop at SS (estimate)                18.2 mV, 2.89%
power at SS, workload (estimate)            288.0 mW (246.2 SRAMs)
placed cells (288 spares), cell area        80,302, 11,903.3 um2
die                                         305.15 x 154.44 um, 47,128 um2
core_clk register mean, every register      291.7 ps (port registers 290.7 ps)
SRAM offsets                                61.1 to 76.8 ps early
SLVT share of routed cells                  14.5%
==========================================  ========================

The sign-off command passed the first cut. The project's own equivalence proof stayed undecided
(signoff/pending, ``grade_equivalence``, since removed), so by the project's rule the first cut was not signed
off.

CI in a fresh clone of cc06746 with an empty HOME (``.ci/run``) ended with ``ci: 35 passed, 1 open, 0 failed``
in 30 minutes 59 seconds, the open step being grade-equivalence. It ran beside the release run on the same
machine, so its time is longer than it would be alone.
