Release 1.4.1
=============

Release 1.4.1 is release 1.4's database signed off, at commit e875b81. The layout, views and timing models are
release 1.4's (routed DEF md5 05fbea24, build stamp d05efd11f157). Release 1.4's locked limits named its power run
``test=workload``, which the testbench does not have, so sign-off measured neither power nor drop. The corrected
limits name it ``test=workload,cases=cases``, and sign-off now judges both on the workload. No file that any
release's layout reads changed, so the DEF is the same.

Survivor 6 of sign-off's mutation run now has a failing test. The mutant loads ring 2's older operand with a stale
history entry in the one clocked IDLE cycle that opens a build. In the next cycle that operand is multiplied by a
cleared sample, and sample 0 is not accumulated, so no port of the replica or the block shows the mutant. The
replica unit test (lp/tests/replica_tb.sv, ``make lp-replica-test``) runs the unit beside release 1.0's replica on 40
random builds and compares every output each cycle. It also holds each ring's older operand to the history entry
that the RTL says it equals. On the mutated copy (``make lp-replica-mutant``) it reads 0 port mismatches and 39
operand mismatches, one for each build after the first. The first build follows the reset, which clears the
history, so it cannot show the mutant.

Release run of e875b81
----------------------

A fresh clone of e875b81 beside the project's working folder, with an empty build folder, ran on 2026-12-25 on eight
threads, with CI running beside it. It ran ``make signoff SIGNOFF_FLAGS=--release`` (38 minutes, releases 1.4 and 1.3
built side by side in 4 minutes), then ``make handoff`` (1 minute), then ``signoff run signoff/lmu_1500_lp.toml
--release`` once more on the same build. The clone gave the working copy's layout (routed DEF md5 05fbea24, stamp
d05efd11f157). Release 1.3's database, the start of the frozen footprint check, rebuilt to its released DEF
(md5 1bb1e8bd).

What ``make signoff`` printed::

    pass layout           256 s  routed: setup wns 15.7 ps  tns 0.0 ps  hold wns 7.3 ps  tns 0.0 ps; ECO: no
                                 miss: the routed database passes unchanged
    pass views             44 s  LEF and Liberty of the final database in build/lmu_1500_lp/handoff
    pass signoff         1320 s  SIGNOFF PASS lmu_1500_lp: 31 passed; not applicable: antenna, levels, faults
    pass routed             4 s  check_routed: pass
    pass slack             15 s  check_slack: pass
    pass clock-report       1 s  clock plan: pass with pending misses (nominal_insertion, sram_window_basis)
                                 pass skew_table: doc/skew_table_lp.rst equals the table of this database
    pass hold-share         2 s  hold buffers 4446, 376.1 um2 of 11905.7 um2 standard-cell area, 3.16% (limit 6.0%)
    pass floorplan          2 s  PASS: 0 of the checks failed on build/lmu_1500_lp/floorplan.def PASS: 0 of the
                                 checks failed on build/lmu_1500_lp/place.def
    pass scan-shift         3 s  1204 cycles shifted, 0 chains failed SCAN SHIFT PASS
    pass xprop              8 s  xprop rtl: pass xprop synth: pass xprop route: pass
    pass equivalence       23 s  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
    pass proof             69 s  Verdict: EQUIVALENT: the low-power rtl, with its SRAM clock gates as chip enables,
                                 matches release 1.3's rtl
    pass gate-test          1 s  cycles 200000, gate open in 72721, macro clock edges 72721 and 72721, mismatches 0
                                 GATE PASS
    pass random-starts    101 s  6 runs passed
    pass power            410 s  power lp_edges: 112.50 mW over 106.84 us power status_workload: 287.84 mW over
                                 88.56 us power status_edges: 279.82 mW over 106.84 us pass power_runs: 3 runs
                                 with every figure
    pass lane-test          1 s  LANE PASS
    pass capture-test       1 s  CAPTURE PASS
    pass replica-test       1 s  REPLICA PASS
    pass replica-mutant     2 s  0 port mismatches, 39 older operand mismatches, so the test fails on survivor 6
    signoff: pass

From sign-off's run under the release bars::

    PASS  lock         3 of 3 items passed
    PASS  frozen       3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       18 of 18 items passed
    goals pass power_mw 121.97 (at most 259)
    goals pass ir_drop_pct 1.1883 (at most 2.7)
    goals pass die_area_um2 47128 (at most 47430)
    ir pass drop/VDD 1.1883 % (at most 3), 7.49 mV at clkbuf_8_0__f__015150_ (17.928, 24.03)
    ir pass drop/VSS 0.93619 % (at most 3), 5.9 mV at clkbuf_8_0__f__015150_ (17.928, 24.3)
    SIGNOFF PASS lmu_1500_lp: 31 passed; not applicable: antenna, levels, faults

========================================  ====================  ====================
figure                                    release 1.3           release 1.4.1
========================================  ====================  ====================
power on the workload at SS               287.96 mW             121.97 mW
static drop, VDD                          18.2 mV, 2.89%        7.49 mV, 1.19%
static drop, VSS                          17.4 mV, 2.76%        5.90 mV, 0.94%
setup slack at SS                         +25.1 ps              +17.5 ps
hold slack at FF                          +12.3 ps              +8.6 ps
die area                                  47,128 um2            47,128 um2
mutants, general draw                     28 of 30              28 of 30
========================================  ====================  ====================

``make handoff`` read back every view of the database with 38 pass lines and no FAIL, and the models lie within
0.69 ps of the flat block. The second ``signoff run signoff/lmu_1500_lp.toml --release`` on the same build took 22
minutes and ended the same way::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS lmu_1500_lp: 31 passed; not applicable: antenna, levels, faults

Releases 1.0 to 1.3 keep their make targets. No file that their builds read changed after d13ffba: the changes are
release 1.4's limits, its make rules, the replica test, the sign-off and CI scripts, the power summary, the pending
list and documents. Their byte-for-byte rebuild therefore stands as recorded for release 1.4
(runs/release_1.4.rst), and release 1.3's was repeated here.

CI
--

A fresh clone of e875b81 with an empty HOME ran ``.ci/run`` beside the release run. It passed 32 steps, none open and
none failed, in 17 minutes. These are release 1.4's 30 steps and the replica unit test with its run on the mutant.

Not run: the case of a capture bank clocked for 256 cycles in a row on the final database (design review, P5),
dynamic drop and glitch power.
