Release 1.1
===========

Release 1.1 is commit e951d14. In a fresh clone of it with an empty build folder, on 2026-12-24,
``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran on eight threads (26 minutes 47 seconds
for both). The first built release 1.0's database (routed DEF byte for byte release 1.0's, build stamp
f1ef89ebc3cc), the patched copy and the ECO (build stamp b0fe72bdb92f), ran the whole sign-off of
signoff/lmu_offset.toml under the release bars and then the project's own scripts on the ECO database.

What the run printed::

    pass layout         262 s  import round 2: the imported netlist is equal to the patched one; ECO: no miss:
                               the routed database passes unchanged
    pass frozen-table     1 s  pass frozen_table: signoff/lmu_offset_frozen.toml equals the table of this ECO
    pass views           30 s  LEF and Liberty of the final database in build/lmu_offset/handoff
    pass signoff       1164 s  SIGNOFF PASS lmu_offset: 30 passed; not applicable: lock, antenna, levels, faults
    pass routed           5 s  check_routed: pass
    pass slack           21 s  check_slack: pass
    pass clock-report     1 s  clock plan: pass pass skew_table: doc/skew_table_offset.rst equals the table of
                               this database
    pass hold-share       2 s  hold buffers 3860, 315.7 um2 of 11382.6 um2 standard-cell area, 2.77% (limit 6.0%)
    pass floorplan        2 s  PASS: 0 of the checks failed on build/lmu_offset/eco_repair.def
    pass scan-shift       3 s  1203 cycles shifted, 0 chains failed SCAN SHIFT PASS
    pass xprop            8 s  xprop rtl: pass xprop synth: pass xprop route: pass
    pass equivalence     30 s  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one
                               to one), assuming inputs held at constants: scan_en=0; ... control_rule: off
                               (glitches on clocks and resets are not looked for); boxes, compared at their pins
                               alone: 42
    signoff: pass

Lines of the sign-off report::

    PASS  frozen       6 of 6 items passed, 197 s
    PASS  mutants      2 of 2 items passed, 1157 s
    PASS  drc          3 of 3 items passed, 1157 s
            note: the deck ran on 100 of the die's 496 windows; --seed draws others
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lmu_offset: 30 passed; not applicable: lock, antenna, levels, faults

``make handoff`` then built the views of the ECO database and read each back: 40 pass lines, no FAIL, the
committed LEF and Liberty equal to the rebuilt ones, and the models' port slacks within 0.71 ps of the flat
block's.

==========================================  ========================
figure                                      release run
==========================================  ========================
setup slack, SS, both modes                 +24.4 ps
hold slack, FF, both modes                  +5.6 ps
frozen: cells added, removed                2,392, 261
frozen: cells moved, resized                0, 0
frozen: nets rerouted                       4,580
mutants, general / control                  30 of 30, 20 of 20
lines, branches covered                     100%, 99.6%
static drop at SS (estimate)                14.5 mV, 2.30%
power at SS, workload (estimate)            264.6 mW (229.2 SRAMs, 35.4 standard cells)
placed cells, standard-cell area            76,413, 11,382.6 um2
core_clk arrival, sign-off's figure         301.1 ps
==========================================  ========================

Mutant 13 of release 1.1's general draw is the one that survived in release 1.0: ``'~test_mode' stuck at 1 in
'enable & ~test_mode', in the logic of u_capture.g_bank[27].u_sram.read_data``, caught by ``test=test_mode``.

The lock check reads as not applicable in a clone outside the working folder; it passed in the working copy's
run with ``--record`` (runs/eco_offset.rst), which gave the same figures. The DRC deck ran on the run's draw of 100
windows only. CI passed in a fresh clone of the same commit with an empty HOME: ``ci: 22 passed, 0 failed`` in
16 minutes 55 seconds.

Release 1.0's own sign-off stays runnable: ``make signoff-release-1.0`` in the working copy at commit 62f0679, on
release 1.0's database (build stamp f1ef89ebc3cc), ended ``SIGNOFF PASS lmu: 30 passed; not applicable: frozen,
antenna, levels, faults`` and every own script passed (scan shift 1,130 cycles, four-state run, equivalence).
