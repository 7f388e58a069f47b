Sign-off of the final layout
============================

The second whole sign-off run (2026-12-23, ``--record``) was made on the layout of commit f1d278f, after the
fixes of the first run. Crossings, structure and the scan_out port buffers then passed, and 26 checks passed
in all. Two failed::

    FAIL  electrical   fail slew/func/SS: 12 pins over; worst u_correlator.u_lane_clock_gate.u_cell/SE
                       0.3445 ns (at most 0.32), u_passthrough.west_data[22]$_DFF_P_/SE 0.3377 ns
    FAIL  drc          fail rule/M4.S.2: 100 of 'Min. horizontal spacing between M4 : 40nm' at (94.05, 40.19) ...
                       note: the deck ran on 100 of the die's 496 windows

    figures: setup_slack_ns=0.028237 hold_slack_ns=0.005881 power_mw=264.66 cell_area_um2=11187
             ir_drop_pct=2.29 ir_drop_mv=14.46 correlation_cycles_at_24_lanes=3748.2

Cause and fix
-------------

The scan_en net reaches all 12,667 scan flops and the clock gates' test enables. The AND gates and buffers
that now close each chain added load to it after the last repair of the first run's layout, and twelve SE pins
ended about 8% over the 320 ps slew limit. Each repair_design of the flow now keeps a 10% slew margin. The
layout was rebuilt (75,007 cells, router violations 0) and its slack, electrical, clocks and placement checks
were run again with ``--record``:

    PASS  placement    4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    figures: cell_area_um2=11218 setup_slack_ns=0.019448 hold_slack_ns=0.004873

The hold-buffer share of this layout is 3.23% (4,373 buffers, 362.3 of 11,218.0 um2).

=======================  ==========  ==========  ==============
Layout                   Setup (ps)  Hold (ps)   Slew misses
=======================  ==========  ==========  ==============
commit f1d278f           +28.2       +5.9        12 SE pins
with 10% slew margin     +19.4       +4.9        none
=======================  ==========  ==========  ==============

Not run
-------

The other checks were not run again on the rebuilt layout, because only the repair's slew margin changed.
The M4.S.2 markers lie at pins near the top of macros in the south row, seen in the 100 windows that the deck
sampled; their cause was not traced, and the item stays pending. The whole run's DRC covers a fifth of the die
only, so markers elsewhere are not excluded.

Second session: the final layout
--------------------------------

The layout was rebuilt with the clock tree of run D (runs/clock_tree.rst) and the ECO stage, and the GDS now
streams the SRAMs as black boxes (the M4.S.2 markers had been the SRAM abstract's own signal pins 24 nm from
its supply pins, drawn into the GDS from the LEF). Two whole runs were made on it, commit 295350b's flow:

* the first (-j 8) passed 28 checks and failed only ``record``: the wire length, 525,981 um, lay outside 2%
  of the first session's 538,808 um;
* the second (``--record``, -j 10) wrote the figures to runs/signoff.csv and ended::

    PASS  slack        36 of 36 items passed, 419 s
    PASS  clocks       13 of 13 items passed, 1082 s
    PASS  electrical   13 of 13 items passed, 412 s
    PASS  routing      5 of 5 items passed, 1272 s
    PASS  ir           2 of 2 items passed, 1739 s
    PASS  mutants      2 of 2 items passed, 1758 s
            note: survivor 13 (all): rtl/lmu_sram_256x32.sv:13: '~test_mode' stuck at 1 in 'enable & ~test_mode'
    PASS  drc          3 of 3 items passed, 1849 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
            note: the deck ran on 100 of the die's 496 windows; --seed draws others
    figures: synth_cells=66080 cell_area_um2=11146 wire_length_um=5.2598e+05 power_mw=264.14
             setup_slack_ns=0.0166 hold_slack_ns=0.006834 correlation_cycles_at_24_lanes=3748.2
    SIGNOFF PASS lmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Other figures of the first run: IR drop 14.5 mV (2.30%) at SS, clock slew 35.0 ps, clock skew 30.9 ps, port
skew 22.1 ps, sign-off's clock arrival of core_clk at SS 300.3 ps, 56,714 markers in the 13 rules that stock
blocks break too. The DRC deck ran on 100 of the 496 windows of the die, as the command draws them; the other
windows were not checked. The SRAM offsets, which the command does not judge, are missed (doc/skew_table.rst,
signoff/pending).
