Release 1.4
===========

Release 1.4 is the 1.5 GHz grade re-implemented from the RTL for power, with release 1.3's function and footprint
(runs/power_1500.rst), at commit d13ffba. It is not signed off: sign-off cannot start its power run, whose name the
configuration's locked limits give as ``test=workload`` while the testbench's workload run is
``test=workload,cases=cases``, so its power, ir and goals checks fail under the release bars.

Release run of d13ffba
----------------------

A fresh clone of d13ffba beside the project's working folder, with an empty build folder, ran on 2026-12-24 on eight
threads, while CI ran beside it: ``make signoff SIGNOFF_FLAGS=--release`` (41 minutes: release 1.4 and release 1.3,
the latter through release 1.2's flow and the ECO, side by side in 4 minutes), ``make handoff`` (1 minute),
``signoff run signoff/lmu_1500_lp.toml --release`` once more on the same build (17 minutes), then
``make gds`` and ``make offset`` (3 minutes). The clone gave the working copy's layout (routed DEF md5 05fbea24),
and releases 1.0 to 1.3 rebuilt to their released routed DEFs byte for byte (md5 6194b142, ef72c969, 6165819a and
1bb1e8bd).

What ``make signoff`` printed::

    pass layout         236 s  routed: setup wns 15.7 ps  tns 0.0 ps  hold wns 7.3 ps  tns 0.0 ps; ECO: no miss:
                               the routed database passes unchanged
    pass views           45 s  LEF and Liberty of the final database in build/lmu_1500_lp/handoff
    open signoff       1080 s  SIGNOFF FAIL lmu_1500_lp (not signed off): 28 passed; failed: power, ir, goals;
                               not applicable: antenna, levels, faults
    pass routed           3 s  check_routed: pass
    pass slack           16 s  check_slack: pass
    pass clock-report     1 s  clock plan: pass with pending misses (nominal_insertion, sram_window_basis)
                               pass skew_table: doc/skew_table_lp.rst equals the table of this database
    pass hold-share       1 s  hold buffers 4446, 376.1 um2 of 11905.7 um2 standard-cell area, 3.16% (limit 6.0%)
    pass floorplan        3 s  PASS: 0 of the checks failed on build/lmu_1500_lp/floorplan.def PASS: 0 of the
                               checks failed on build/lmu_1500_lp/place.def
    pass scan-shift       3 s  1204 cycles shifted, 0 chains failed SCAN SHIFT PASS
    pass xprop            8 s  xprop rtl: pass xprop synth: pass xprop route: pass
    pass equivalence     26 s  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
    pass proof           82 s  Verdict: EQUIVALENT: the low-power rtl, with its SRAM clock gates as chip enables,
                               matches release 1.3's rtl
    pass gate-test        1 s  cycles 200000, gate open in 72721, macro clock edges 72721 and 72721, mismatches 0
                               GATE PASS
    pass random-starts   99 s  6 runs passed
    pass power          862 s  power lp_workload: 121.95 mW over 88.56 us power lp_edges: 112.50 mW over 106.84 us
                               power status_workload: 287.84 mW over 88.56 us power status_edges: 279.82 mW over
                               106.84 us pass power_goal: lp_workload 121.95 mW, at most 259.0 mW
    pass lane-test        1 s  LANE PASS
    pass capture-test     2 s  CAPTURE PASS
    signoff: open ( signoff ), each listed in signoff/pending; not signed off

Under the release bars an open item fails, so the sign-off step reads SIGNOFF FAIL, and ``make signoff`` counts it
open through its row in signoff/pending. The 28 checks that passed include the lock, the frozen footprint against
release 1.3's DEF, crossings, equiv, rtl, mutants (28 of 30; survivors 6 and 19, as in release 1.3), DRC, LVS and the
record. The second run under the release bars ended the same way::

    PASS  lock         3 of 3 items passed
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    PASS  frozen       3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    ERROR goals        2 of 4 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL lmu_1500_lp (not signed off): 28 passed; failed: power, ir, goals; not applicable: antenna,
    levels, faults

``make handoff`` read back every view of release 1.4's database with 38 pass lines and no FAIL; the models lie
within 0.69 ps of the flat block. The clone's layout equals the working copy's: routed DEF md5 05fbea24, build stamp
d05efd11f157, setup +17.5 ps at SS, hold +8.6 ps at FF, 121.95 mW on the workload by the project's power script.

CI
--

A fresh clone of d13ffba with an empty HOME ran ``.ci/run`` beside the release run: 30 steps passed, none open, none
failed, in 15 minutes. It ran the model, tables and cases; the function checks of releases 1.0 to 1.3 with the
grade's unit tests and release 1.3's random starts; and for release 1.4 its function with the mutants, random starts,
unit tests, gate test, flow through detailed routing and the ECO stage, routed, slack, clock, hold-share and
floorplan checks, the early run, the proof of the routed netlist and of the RTL against release 1.3's, and its views
against the committed ones.
