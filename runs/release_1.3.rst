Release 1.3
===========

Release 1.3 is release 1.2 with STATUS bit 16, REPORT_WAITING, added by a metal-only ECO (runs/eco_status.rst),
at commit 31826ff (tag v1.3).

Release run of 31826ff
----------------------

A fresh clone of 31826ff beside the project's working folder, with an empty build folder, ran on 2026-12-24, on
eight threads, while CI ran beside it: ``make signoff SIGNOFF_FLAGS=--release`` (27 minutes, release 1.2 built
from its frozen files first), ``make handoff`` (1 minute), ``signoff run signoff/lmu_1500_status.toml
--release`` once more on the same build (17 minutes), then ``make gds`` and ``make offset`` (3 minutes). The
ECO started from release 1.2's routed DEF as released (md5 6165819a), and the clone gave the working copy's
layout (build stamp c36d7ba43872, routed DEF md5 1bb1e8bd). Releases 1.0 and 1.1 rebuilt to their released
routed DEFs byte for byte (md5 6194b142 and ef72c969), as did release 1.2.

What ``make signoff`` printed::

    pass layout         201 s  ECO: core group 21 (spare_21_flop, clock u_core_clock_mux.u_mux) host group 17
                               (spare_17_flop, clock u_host_clock_mux.u_mux)
    pass views           45 s  LEF and Liberty of the final database in build/lmu_1500_status/handoff
    pass signoff       1178 s  SIGNOFF PASS lmu_1500_status: 31 passed; not applicable: antenna, levels, faults
    pass routed           7 s  check_routed: pass
    pass slack           18 s  check_slack: pass
    pass clock-report     4 s  clock plan: pass pass skew_table: doc/skew_table_status.rst equals the table of
                               this database
    pass hold-share       5 s  hold buffers 6556, 529.3 um2 of 11868.7 um2 standard-cell area, 4.46% (limit
                               6.0%)
    pass floorplan        1 s  PASS: 0 of the checks failed on build/lmu_1500_status/eco.def
    pass scan-shift       6 s  1204 cycles shifted, 0 chains failed SCAN SHIFT PASS
    pass xprop            9 s  xprop rtl: pass xprop synth: pass xprop route: pass
    pass equivalence     27 s  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...;
                               golden_x: dont_care ...; control_rule: off ...
    pass paths            8 s  pass paths: every new path meets setup and hold
    pass masks           84 s  pass masks: M1 M2 M3 M4 V1 V2 V3 V4  differ, as planned
    pass random-starts   33 s  4 runs passed
    pass lane-test        0 s  LANE PASS
    pass capture-test     1 s  CAPTURE PASS
    signoff: pass

The second sign-off run under the release bars passed every check, the lock and the record among them::

    PASS  lock         2 of 2 items passed
    PASS  frozen       14 of 14 items passed
    PASS  crossings    10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       18 of 18 items passed
    figures: ... power_mw=287.96 period_ns=0.6666 setup_slack_ns=0.025091 hold_slack_ns=0.012292 ...
    SIGNOFF PASS lmu_1500_status: 31 passed; not applicable: antenna, levels, faults

``make handoff`` read back every view of the ECO database with 40 pass lines and no FAIL; the models lie within
0.64 ps of the flat block. The figures equal the working copy's (runs/eco_status.rst): setup +25.1 ps, hold
+12.3 ps, 287.96 mW, 18.2 mV of static drop (2.89%), nets rerouted 26, no cell added, removed, resized or moved.
Mutant survivors are release 1.2's, numbers 6 and 19.

CI
--

In a fresh clone of 31826ff with an empty HOME, beside the release run, ``.ci/run`` ended with 49 steps
passed, none open and none failed, in 29 minutes 47 seconds.

Not checked
-----------

DRC ran on sign-off's draw of 100 of the 496 windows. Glitches on clock and reset nets are not proven. Power and
drop rest on the SRAMs' abstract models. CI leaves out the mutants of releases 1.0 to 1.2, the whole sign-off
runs and the rebuild of releases 1.0 to 1.2 to their released DEFs, which this run made.
