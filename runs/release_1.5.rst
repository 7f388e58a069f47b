Release 1.5
===========

Release 1.5 (``lmu_1500_compact``) is release 1.4's RTL implemented again in a die of 287.172 x 145.80 um (41,870
um2), a tenth less area than release 1.4's, with release 1.4's pin edges, layers and order at new positions
(specification, Compact outline; area record of the 1.5 GHz grade). The final database is build stamp
772894caa9de.

Working copy
------------

``make signoff SIGNOFF_FLAGS=--record`` on the working copy built releases 1.4 and 1.5 in 90 seconds, release 1.4's
routed DEF again byte for byte (md5 05fbea24), and the whole sign-off run passed in 20 minutes::

    pass layout            90 s  routed: setup wns 15.0 ps  tns 0.0 ps  hold wns 7.6 ps  tns 0.0 ps; ECO: after:
                                 setup wns 14.9 ps, hold wns 12.4 ps; 1386 cells added
    pass views              4 s  LEF and Liberty of the final database in build/lmu_1500_compact/handoff
    pass signoff         1182 s  SIGNOFF PASS lmu_1500_compact: 30 passed; not applicable: antenna, levels, faults,
                                 record
    pass routed             6 s  check_routed: pass
    pass slack              2 s  check_slack: pass
    pass clock-report       1 s  clock plan: pass pass skew_table: doc/skew_table_compact.rst equals the table of
                                 this database
    pass hold-share         3 s  hold buffers 5663, 451.1 um2 of 11893.7 um2 standard-cell area, 3.79% (limit 6.0%)
    pass floorplan          5 s  PASS: 0 of the checks failed on build/lmu_1500_compact/floorplan.def PASS: 0 of
                                 the checks failed on build/lmu_1500_compact/place.def
    pass scan-shift         4 s  1204 cycles shifted, 0 chains failed SCAN SHIFT PASS
    pass xprop             14 s  xprop rtl: pass xprop synth: pass xprop route: pass
    FAIL equivalence      311 s  ...

The proof of the routed netlist ran with ``golden_x: free``, under which the grade's reference, with its x in the
leading-edge unit, gets no answer, and was stopped after five minutes; releases 1.2 to 1.4 take ``dont_care`` with
the x findings checked, and release 1.5 now does too. The script then stopped on a quoting error in its new step
that compares the two copies of the sources. Both were mended, and the remaining steps were run one by one on the
same database: the proof (``make compact-equivalence``) ended EQUIVALENT (exit 0) in 25 seconds, the copies of
releases 1.4 and 1.5 compared equal, and the gate test, random starts, lane, capture and replica tests passed,
with the replica test failing on survivor 6 as it must. The comparison of the copies was seen to fail (exit 1) on
a copy with one changed file.

From sign-off's run::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       1 of 1 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    goals pass die_area_um2 41870 (at most 42400)
    goals pass power_mw 121.42 (at most 128)
    goals pass ir_drop_pct 1.0946 (at most 2.7)
    ir pass drop/VDD 1.0946 % (at most 3), 6.9 mV at rebuffer5055 (107.028, 100.17)
    ir pass drop/VSS 1.0027 % (at most 3), 6.32 mV at clkbuf_leaf_73__015164_ (107.568, 77.76)
    slack setup/func/SS 0.014095 ns (at least 0), rpt_ready to u_formatter.rpt_valid$_DFF_P_/D
    slack hold/func/FF 0.01216 ns (at least 0), u_host.load_staged[0]$_SDFFE_PP0P_/QN to u_host.load_staged[1]$_SDFFE_PP0P_/SI
    mutants all 93.333 % (at least 85), 28 of 30 caught
    SIGNOFF PASS lmu_1500_compact: 30 passed; not applicable: antenna, levels, faults, record

========================================  ====================  ====================
figure                                    release 1.4.1         release 1.5
========================================  ====================  ====================
die area                                  47,128 um2            41,870 um2
power on the workload at SS               121.97 mW             121.42 mW
of it clock / macros                      6.94 / 83.05 mW       6.13 / 83.05 mW
static drop, VDD                          7.49 mV, 1.19%        6.90 mV, 1.09%
static drop, VSS                          5.90 mV, 0.94%        6.32 mV, 1.00%
setup slack at SS                         +17.5 ps              +14.1 ps
hold slack at FF                          +8.6 ps               +12.2 ps
wire length                               553,577 um            531,309 um
core_clk register mean at SS              306.0 ps              282.3 ps
SRAM offsets at SS                        52.4 to 61.9 ps       51.5 to 64.9 ps
mutants, general draw                     28 of 30              28 of 30
========================================  ====================  ====================

The survivors are 6 and 19, as in release 1.4.1, with the same failing tests (the replica unit test and the grade's
capture test), which run on release 1.4's copy of the sources, equal to this one.

Release run of acdb018
----------------------

A fresh clone of acdb018 beside the project's working folder, with an empty build folder, ran on 2026-12-25 on eight
threads. ``make signoff SIGNOFF_FLAGS=--release`` took 24 minutes, releases 1.4 and 1.5 built side by side in 139
seconds. The clone gave the working copy's layout (build stamp 772894caa9de, routed DEF md5 aad5e605) and rebuilt
release 1.4's routed DEF, the start of the frozen pin order check, byte for byte (md5 05fbea24). What it printed::

    pass layout           139 s  routed: setup wns 15.0 ps  tns 0.0 ps  hold wns 7.6 ps  tns 0.0 ps; ECO: after:
                                 setup wns 14.9 ps, hold wns 12.4 ps; 1386 cells added
    pass views             29 s  LEF and Liberty of the final database in build/lmu_1500_compact/handoff
    pass signoff         1069 s  SIGNOFF PASS lmu_1500_compact: 31 passed; not applicable: antenna, levels, faults
    pass routed             4 s  check_routed: pass
    pass slack             18 s  check_slack: pass
    pass clock-report       2 s  clock plan: pass pass skew_table: doc/skew_table_compact.rst equals the table of
                                 this database
    pass hold-share         1 s  hold buffers 5663, 451.1 um2 of 11893.7 um2 standard-cell area, 3.79% (limit 6.0%)
    pass floorplan          3 s  PASS: 0 of the checks failed on build/lmu_1500_compact/floorplan.def PASS: 0 of
                                 the checks failed on build/lmu_1500_compact/place.def
    pass scan-shift         4 s  1204 cycles shifted, 0 chains failed SCAN SHIFT PASS
    pass xprop              7 s  xprop rtl: pass xprop synth: pass xprop route: pass
    pass equivalence       29 s  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
    pass source             0 s  the sources equal the patched copy of release 1.4
    pass gate-test          1 s  cycles 200000, gate open in 72721, macro clock edges 72721 and 72721, mismatches 0
                                 GATE PASS
    pass random-starts    103 s  6 runs passed
    pass lane-test          0 s  LANE PASS
    pass capture-test       2 s  CAPTURE PASS
    pass replica-test       1 s  REPLICA PASS
    pass replica-mutant     2 s  0 port mismatches, 39 older operand mismatches, so the test fails on survivor 6
    signoff: pass

Under the release bars the record is compared as well (``PASS record 18 of 18 items passed``), and the figures
equal the working copy's.

``make handoff`` then built and read back every view of release 1.5's database in 1.5 minutes, with 40 pass lines
and no FAIL; the Liberty models lie within 0.65 ps of the flat block. The second ``signoff run
signoff/lmu_1500_compact.toml --release`` on the same build took 16 minutes and ended the same way::

    PASS  frozen       1 of 1 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS lmu_1500_compact: 31 passed; not applicable: antenna, levels, faults

Older releases
--------------

Release 1.5 changed files that the older releases' builds read: the shared floorplan, tree, routing and spare
scripts (flow/floorplan.tcl, flow/cts.tcl, flow/route.tcl, flow/spares.tcl, flow/setup.tcl), each change behind a
setting that is off for them, the floorplan check and the proof's make rules. In the working copy at acdb018 every
older release was therefore built again from its stage rules (``make gds``, ``make offset``, ``make grade``,
``make status`` and, within ``make signoff``, release 1.4), and each routed DEF repeated its release byte for byte:

=========  ==================  ==========
release    configuration       DEF md5
=========  ==================  ==========
1.0        lmu                 6194b142
1.1        lmu_offset          ef72c969
1.2        lmu_1500            6165819a
1.3        lmu_1500_status     1bb1e8bd
1.4        lmu_1500_lp         05fbea24
=========  ==================  ==========

The release clone rebuilt release 1.4 itself; releases 1.0 to 1.3 were rebuilt in the working copy only.

CI
--

A fresh clone of acdb018 with an empty HOME ran ``.ci/run`` beside the release run. It passed 35 steps, none open and
none failed, in 16 minutes: the function of releases 1.0 to 1.3, release 1.4's function, unit tests and RTL proof,
and release 1.5's copy check, function with the mutants (28 of 30, survivors 6 and 19), flow through the ECO stage,
routed checks, early run, proof, hand-off and rebuilt views.

The case of capture banks clocked for 256 cycles in a row was run on the final DEF by the design review's own
grid run, not by sign-off: 2.41% on VDD at worst, for four banks at ungated power (design review, A14).

Not run: dynamic drop and glitch power, ungated bin and replica banks, TT timing, and a second placement seed of the
final floorplan.
