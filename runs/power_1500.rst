Power of the 1.5 GHz grade
==========================

Release 1.4 (lmu_1500_lp) re-implements the 1.5 GHz grade for power (specification, Low-power implementation).
This record gives the baseline of release 1.3, each fix with what it saved, what failed on the way, and the final
database beside release 1.3's. Figures at SS on the workload run unless named otherwise.

Baseline
--------

Release 1.3 draws 287.96 mW in its whole sign-off run (build stamp c36d7ba43872, runs/release_1.3.rst). The tables
are written by ``python3 scripts/power_breakdown.py`` from that run's power/instances.tsv and report.json and the
routed netlist; their sums equal the report's figures within 0.0001%. Each cell without a name of its own takes the
unit of the registers and macros that it drives; fixed is sign-off's active power of 1.5 or 2.5 mW for each macro.

::

    ============  ======  ========  =========  =======  =======  =======  =========  =======  ======  ========
    unit           cells  internal  switching  leakage    total  share %  registers     SRAM   fixed  sign-off
    ============  ======  ========  =========  =======  =======  =======  =========  =======  ======  ========
    capture         4471   130.728      1.458    4.184  136.369     64.0      1.316  133.425  48.000   184.369
    replica         5005     8.586      0.171    0.329    9.086      4.2      0.476    8.379   3.000    12.086
    lanes          32027    14.743      7.186    0.447   22.376      7.8     10.031    0.000   0.000    22.376
    correlator      5889     1.900      0.623    0.080    2.604      0.9      1.830    0.000   0.000     2.604
    bins             776    32.426      0.055    1.038   33.518     18.6      0.107   33.362  20.000    53.518
    leading edge   14058     0.594      0.107    0.227    0.928      0.3      0.599    0.000   0.000     0.928
    formatter       2408     1.030      0.000    0.029    1.059      0.4      1.047    0.000   0.000     1.059
    host            4137     0.587      0.055    0.032    0.674      0.2      0.595    0.000   0.000     0.674
    timebase         715     0.314      0.004    0.010    0.328      0.1      0.317    0.000   0.000     0.328
    pass-through     466     0.488      0.278    0.008    0.774      0.3      0.537    0.000   0.000     0.774
    job control     2696     1.233      0.002    0.024    1.259      0.4      1.252    0.000   0.000     1.259
    clock tree       841     2.719      4.757    0.026    7.502      2.6      0.000    0.000   0.000     7.502
    hold buffers    6556     0.329      0.108    0.009    0.446      0.2      0.000    0.000   0.000     0.446
    spares           288     0.032      0.000    0.001    0.033      0.0      0.033    0.000   0.000     0.033
    tap and fill   93020     0.000      0.000    0.000    0.000      0.0      0.000    0.000   0.000     0.000
    other             11     0.005      0.000    0.000    0.005      0.0      0.005    0.000   0.000     0.005
    ============  ======  ========  =========  =======  =======  =======  =========  =======  ======  ========
    total         173364   195.715     14.803    6.444  216.962    100.0     18.147  175.166  71.000   287.962
    ============  ======  ========  =========  =======  =======  =======  =========  =======  ======  ========

    registers and SRAM are the Liberty power of the unit's registers and macros (part of total); fixed is the macros' fixed active power of the sign-off configuration; sign-off = total + fixed; share is of the sign-off total.

::

    =============  ======  ========  =========  =======  =======  =======
    category        cells  internal  switching  leakage    total   report
    =============  ======  ========  =========  =======  =======  =======
    macro              42   169.661      0.091    5.414  175.166  175.166
    clock             846     2.732      4.763    0.028    7.524    7.524
    sequential      13572    16.279      1.534    0.333   18.147   18.147
    combinational   65884     7.042      8.415    0.668   16.125   16.125
    tap and fill    93020     0.000      0.000    0.000    0.000
    =============  ======  ========  =========  =======  =======  =======
    total          173364   195.715     14.803    6.444  216.962  216.962
    =============  ======  ========  =========  =======  =======  =======

::

    =====  =====  ========  =========  =======  =======
    Vt     cells  internal  switching  leakage    total
    =====  =====  ========  =========  =======  =======
    LVT    26159    20.476      7.948    0.452   28.875
    RVT    42519     2.236      3.144    0.052    5.432
    SLVT   11624     3.342      3.620    0.526    7.488
    macro     42   169.661      0.091    5.414  175.166
    =====  =====  ========  =========  =======  =======
    total  80344   195.715     14.803    6.444  216.962
    =====  =====  ========  =========  =======  =======

The SRAM clock pins take 169.64 mW of the macros' 169.66 mW of internal power: the macro's view charges 1.345 pJ
for each clock edge, and every macro's clock toggles in every cycle. The other macro pins take 0.03 mW.

Activity
~~~~~~~~

A development run of the locked testbench on release 1.3's RTL, with a register dump counted by a script that is not
part of the project, gave the share of the workload's 132,963 core_clk cycles in which each group loads a new value
and in which each macro's ce_in is high at its clock edge. The access shares agreed with sign-off's gate-level run
within 0.005 points for every macro.

================  ===========================================
group             share of cycles
================  ===========================================
capture banks     ce_in 1.35 to 5.77% (mean 3.88%)
bin banks         ce_in 1.58 to 1.75% (mean 1.66%)
replica banks     ce_in 11.69%
lane gate         open 93.35%
leading edge      gate open 12.47%
replica gates     gains 9.06% each, build 21.98%
registers         pass-through 92.7%, lanes 66.8%, capture 42.1%, correlator 31.6%, leading edge 1.9%,
                  formatter, job control and host under 1% (bit-weighted loads)
================  ===========================================

The workload keeps the engine busiest of the twelve runs (lanes 66.8%, engine 43.4% of bit loads), ahead of
``test=edges`` (30.8%), which is the second run of the power comparison below.

Fixes
-----

SRAM clock gates
~~~~~~~~~~~~~~~~

A clock gate ahead of each macro, open in an access, in the core reset and in shift (specification, SRAM clock
gates). Estimated saving 162.9 mW. On the first trial layout a development run of sign-off's power check with the
grade's limits, which judge the workload by its default run, read 123.45 mW and a static drop of 1.20% (not a
sign-off run of the release; the release's configuration cannot start its power run, below).

SLVT given back
~~~~~~~~~~~~~~~

Layout repair takes no SLVT cell. SLVT fell from 14.5% of the cells (11,624) to 1.3% (996), the SLVT that synthesis
chose and repair kept. Placed setup read +23.5 ps at SS against the grade's +17.7 ps.

Repair after routing
~~~~~~~~~~~~~~~~~~~~

===============================================  ==================  =============  ============  ===========
layout                                           hold buffers at     cells added    hold          routed
                                                 global routing      after routing  buffers       hold (ps)
===============================================  ==================  =============  ============  ===========
grade (release 1.2), route hold margin 5 ps      (not logged)        2,849          6,556         +3.6
first trial, margin 5 ps                         3,161               2,706          about 6,600   -2.6
margin 10 ps                                     4,445               2,128          6,765         +0.1
margin 16 ps                                     9,251               417            about 10,500  +6.2
margin 10 ps, hold view fitted to extraction     3,712               0              4,446         +8.5
===============================================  ==================  =============  ============  ===========

The estimate at global routing read the clock tree 16 ps late against extraction, so that paths from the ports read
up to 23 ps more hold before routing than after it, and the ECO stage padded them again. The kit's layer values
overstate the clock nets' wires (1.12 times the extracted capacitance), so the hold repair at global routing now
estimates on values fitted to the extracted clock nets of a routed layout, with the setup repair and the ECO stage
on the kit's. A margin of 16 ps also ended the repair after routing but took the hold buffers over the 6% share.
The remaining hold buffers are mostly on scan-in pins, and they draw little: 0.45 mW in release 1.3.

What failed
-----------

* The clock tree: the gate and buffer in every SRAM branch took the register mean to 305 to 318 ps in four layouts,
  above the nominal insertion of 300 ps (specification, Clock tree of the release). It stands in the pending list
  with the window's setup bound.
* The locked limits name the power run ``test=workload``, while release 1.3's testbench names its workload run
  ``test=workload,cases=cases``. Sign-off's power and ir checks stop on the name, so release 1.4 has no sign-off
  power figure; the project's power script stands in (below).
* The gate test's first version counted one open cycle too few at the start and failed on a good wrapper; its
  count now starts with the reset cycle before the first write.
* The disk filled up once during the clock tree trials, and two clock reports were run again.

Final database
--------------

The final database of release 1.4 (build stamp d05efd11f157, routed DEF md5 05fbea24; the runs below read the same
DEF under stamp 1104b2fc4846, before the release's clock settings moved into flow/lmu_1500_lp/clock.tcl) and
release 1.3's, each
measured by the project's power script (``make lp-power``: the routed netlist simulated for its net activity on the
run, extraction with the kit's rules, the timer's power report at SS, and the fixed macro power of the limits). On
release 1.3's workload the script reads 287.84 mW against sign-off's 287.96 mW, every part within 0.5%; the run is
four cycles longer because the testbench's random filler follows another sequence in the simulator. ``test=edges``
keeps the engine busiest after the workload (lanes busy 67.7% of its cycles, the leading edge 8.5%).

==========================  ==========  ==========  ==========  ==========
figure (mW)                 1.3         1.4         1.3         1.4
                            workload    workload    edges       edges
==========================  ==========  ==========  ==========  ==========
total                       287.84      121.95      279.82      112.50
internal                    195.65      30.86       190.56      24.35
switching                   14.74       14.06       11.78       11.11
leakage                     6.44        6.03        6.48        6.04
macros, with fixed power    246.13      83.04       246.11      81.22
fixed macro power           71.00       71.00       71.00       71.00
sequential                  18.09       18.16       14.81       14.85
combinational               16.09       13.80       12.33       10.49
clock                       7.52        6.94        6.57        5.93
run (ns)                    88555       88555       106838      106838
==========================  ==========  ==========  ==========  ==========

Release 1.4 draws 121.95 mW on the workload, 57.6% below release 1.3 and 137 mW below the goal of 259.0 mW, and
112.50 mW on ``test=edges`` (59.8% below). Almost all of the saving is the SRAMs' Liberty power, 175.13 mW on
release 1.3's workload and 12.04 mW on release 1.4's, as the gates pass 1.4 to 11.7% of the core clock's edges.
Combinational power falls 14% with the SLVT cells given back (996 against 11,624). The fixed macro power of 71.00 mW
is the same in both and is now most of the total.

The whole sign-off run of signoff/lmu_1500_lp.toml with ``--record`` on that database ended SIGNOFF OPEN: 27 checks
passed (the frozen footprint, slack, clocks, DRC, LVS, equivalence, mutants 28 of 30 with survivors 6 and 19 as in
release 1.3) and power, ir and their goals stand open on the workload's name. From the run::

    PASS  frozen       3 of 3 items passed
    OPEN  power        0 of 1 items passed
    OPEN  ir           0 of 1 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  goals        2 of 4 items passed
    SIGNOFF OPEN lmu_1500_lp (not signed off): 27 passed; open: power, ir, goals; not applicable: antenna, levels,
    faults, record

    figures: ... setup_slack_ns=0.017479 hold_slack_ns=0.00864 placed_cells=79940 cell_area_um2=11949.5 ...

The project's scripts on the same database, from ``make signoff``::

    pass routed           check_routed: pass (SLVT 996 of 79,568 standard cells, 1.3%, at most 12.0%)
    pass clock-report     clock plan: pass with pending misses (nominal_insertion, sram_window_basis)
    pass hold-share       hold buffers 4446, 376.1 um2 of 11905.7 um2 standard-cell area, 3.16% (limit 6.0%)
    pass equivalence      Verdict: EQUIVALENT (exit 0)
    pass proof            Verdict: EQUIVALENT: the low-power rtl, with its SRAM clock gates as chip enables,
                          matches release 1.3's rtl
    pass gate-test        cycles 200000, gate open in 72721, macro clock edges 72721 and 72721, mismatches 0
    pass random-starts    6 runs passed
    pass power            power lp_workload: 121.95 mW ... pass power_goal: lp_workload 121.95 mW, at most 259.0 mW
    signoff: open ( signoff ), each listed in signoff/pending; not signed off

Not measured: glitch power (the activity is zero-delay), the static drop of release 1.4 (sign-off's ir check cannot
start, and the project has no drop analysis of its own; measured for release 1.4.1, below), dynamic drop, corners
other than SS.

Sign-off's figures (release 1.4.1)
----------------------------------

Once the locked limits named the workload as the testbench does (``test=workload,cases=cases``), sign-off's power and
ir checks ran on the same database (routed DEF md5 05fbea24, build stamp d05efd11f157). The whole run of
signoff/lmu_1500_lp.toml with ``--record`` in the working copy of release 1.4.1 ended SIGNOFF PASS with 30 checks
passed, and its breakdown lies beside the power script's run of release 1.4 (``make lp-power`` at commit d13ffba, the
run in the table above):

==========================  ==========  ==========  ==========
figure (mW)                 sign-off    script      difference
==========================  ==========  ==========  ==========
total                       121.97      121.95      +0.01%
internal                    30.88       30.86       +0.06%
switching                   14.06       14.06       0.00%
leakage                     6.03        6.03        0.00%
macros, with fixed power    83.05       83.04       +0.01%
sequential                  18.18       18.16       +0.12%
combinational               13.79       13.80       -0.06%
clock                       6.94        6.94        0.00%
run (ns)                    88,553      88,555      -2.5 ns
==========================  ==========  ==========  ==========

No part differs by 1% or more, so extraction and activity counting agree on this database. The runs differ by 2.5
ns, under four core_clk cycles, because the testbench's random filler follows another sequence in each simulator.

The static drop, with each macro at its power averaged over the workload and the supplies over their 14 pin shapes
on M9 each, from sign-off's ir check::

    ir pass drop/VDD 1.1883 % (at most 3), 7.49 mV at clkbuf_8_0__f__015150_ (17.928, 24.03)
    ir pass drop/VSS 0.93619 % (at most 3), 5.9 mV at clkbuf_8_0__f__015150_ (17.928, 24.3)
    goals pass power_mw 121.97 (at most 259)
    goals pass ir_drop_pct 1.1883 (at most 2.7)

=======  ===============================================  ====================================================
rail     release 1.3                                      release 1.4
=======  ===============================================  ====================================================
VDD      18.2 mV, 2.89%, capture bank 15 (147.2, 131.1)   7.49 mV, 1.19%, clock buffer (17.9, 24.0)
VSS      17.4 mV, 2.76%, capture bank 13 (125.5, 131.5)   5.90 mV, 0.94%, the same buffer (17.9, 24.3)
=======  ===============================================  ====================================================

With the gates, the macros no longer set the worst drop. It now lies at a clock tree buffer in the south-west
corner, midway between two of the M9 supply stripes. The case of a capture bank clocked for 256 cycles in
a row (2.22% on the trial layout, design review P5) was not run on the final database. Dynamic drop and glitch power
remain unmeasured.
