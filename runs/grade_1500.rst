1.5 GHz grade
=============

lmu_1500 is release 1.1's function with core_clk at 666.6 ps. This record keeps the trial that set its timing
plan (the specification, 1.5 GHz grade), the RTL changes that followed and the layout runs.

Trial
-----

Release 1.1's patched RTL was synthesized with the release settings and the constraints at 666.6 ps (the only
change to the functional constraints), then placed, clock-tree built, routed and put through the ECO stage with
release 1.0's flow and floorplan settings unchanged: scan flops, clock gates, 5% OCV, the uncertainties and an
ideal SRAM offset of 97 ps before the tree. The run was a scratch build outside the project's stamps, made on
2026-12-24.

=================================  ========  ==========  ============  =======
Step                               Cells     WNS (ps)    Hold (ps)     SLVT
=================================  ========  ==========  ============  =======
synthesized (with 42 macros)       68,998    -622 est.
placed                             68,956    +21.1                     12.2%
after the clock tree               73,536    +11.4       +7.7          9.1%
routed, ECO stage                  77,394    +6.4        +4.8          7.1%
=================================  ========  ==========  ============  =======

Placement slack is with ideal clocks and placement estimates, routed slack with extraction, both at SS in the
flow's own reading. Synthesis reports slack before any repair. The placed standard cells are 10,969 um2 at a
starting utilization of 64.2% on release 1.0's core.

The worst path of each class, at SS in the functional mode, and the number of endpoints within 50 ps:

==========================================  ===============  ===============  ==========================================
Class                                       Placed (ps)      Routed (ps)      Worst routed path
==========================================  ===============  ===============  ==========================================
lane multiply-accumulate                    +21.1 (39)       +7.1 (557)       product_first to sum_i, 30-bit accumulate
leading-edge magnitude, partial products    +22.0 (44)       +11.2 (117)      scaled_q to square_low_q
capture read and bank mux                   +83.8            +83.5            scan input to group_data
bin read into the cancellation loop         +37.3 (6)        +22.0 (24)       gain_index to gain_q
search compare and select                   +57.2            +20.8 (14)       min_peak_q to weak_limit_over
SRAM inputs                                 +66.5            +63.7            replica bank 1, address
host registers and crossings                over +100        +105.1           scan input to status_holding
ports                                       +80.4            +8.1 (68)        rpt_ready to rpt_data
replica gain rings                          +38.2 (1)        +6.4 (90)        slot to gain, ring accumulate
capture start and deadline compares         +22.1 (4)        +12.2 (11)       count to deadline_above_low
pair differences and arrival divider        +37.9 (1)        +11.1 (34)       step to pair_stamp
==========================================  ===============  ===============  ==========================================

The trial closes in the flow's reading, with little room. The clock report of the routed trial fails two of
release 1.0's own limits:

.. code-block:: text

   FAIL nominal_insertion: core_clk register mean 303.6 ps at SS (at most 300)
   FAIL sram_window_basis: this layout allows offsets from -100.0 to -61.8 ps at SS (input hold at FF and input
        setup at SS each keep 20 ps of slack); the window is -100 to -60
   pass sram_slack: worst SRAM input setup 63.7 ps at SS, input hold 36.5 ps at FF, output setup 227.3 ps at SS,
        output hold 133.3 ps at FF

Replica bank 1's address path, which kept 82.6 ps at 740.7 ps in release 1.0, keeps 63.7 ps here rather than the
8.6 ps that the shorter period alone would leave: the same seven-level decode and its AO32 driver take 325 ps
here against 387 ps in release 1.0, whose cells were sized for a period with slack to spare. Hold at FF (+4.8
ps) is below the grade's floor of 6 ps, and the core_clk registers arrive 303.6 ps after the root.

Review and plan fixes
---------------------

The plan was reviewed before the patch (doc/design_review.rst, 1.5 GHz grade, G1 to G9). The review showed that
the first magnitude fix left the failing 9 by 9 multiply in place (G1), that the trial itself lost up to 72 ps a
class from placement to routing (G2), that the report port could not be left to sizing (G3), that the lane's
held carry needs two bits and must be dropped at the first product of a group (G4), and that neither the
register mean of 303.6 ps (G6) nor the hold at FF of +4.8 ps (G7) had a fix. The specification's section 1.5 GHz
grade carries the fixed plan.

RTL changes
-----------

The grade's patch (grade/lmu_1500.patch) changes eight files of release 1.1's copy. Each change keeps the
register-level behaviour that the interface and the reference model see, and every testbench run passes on
each version.

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - lmu_lane
     - Each 30-bit accumulator in three 10-bit sections. The lower and middle sections hold their carry out (0
       to 3) in a 2-bit register, which the next section adds in the next cycle and drops in the cycle of a
       first product. The sum output adds the held carries, so it is exact when done is set. Six copies of the
       first-product flag, one per section and component. 9 registers more a lane
   * - lmu_leading_edge
     - The squares in 6-bit slices: six partial products registered, two carry-save levels to a sum and a
       carry row in a stage of their own, then the sum. magnitude_valid moves to stream_valid[7], and each
       pass ends one cycle later. The shared multiplier builds all 17 rows of the 33 by 17 product and
       compresses them to three rows in the partial stage; the product stage adds the three. The two stamps
       and arrivals of the next pair are registered a step ahead
   * - lmu_replica
     - The pair sums (ii + qq, qi - iq) in the product stage, a copy of the slot register in every ring, and
       each ring's older sample selected into a register one cycle ahead
   * - lmu_capture
     - The start and deadline compares in 16-bit pieces, combined in the existing next stage
   * - lmu_formatter
     - A two-entry output register pair. rpt_ready loads only the read pointer and the two valid bits
   * - lmu_timebase, lmu_host, lmu_replica
     - Every assertion waits until its clock's reset has been asserted once

Layouts
-------

Each layout ran the whole flow from synthesis with the grade's settings at the time. Slack is the flow's own
reading at SS (setup) and FF (hold), both modes; the register mean and the SRAM offsets come from the clock
report of the routed database.

.. list-table::
   :header-rows: 1

   * - layout
     - RTL and flow
     - placed
     - routed
     - after the ECO stage
     - register mean, SRAM offsets
     - hold buffers, SLVT
   * - 1
     - assertions only; hold margin 15 ps at the tree, at global routing and in the ECO stage
     - +21.4
     - +12.5 / +4.2
     - +12.5 / +14.4
     - not measured
     - 7.0% (fails 6%), 14.5%
   * - 2
     - lane, replica, capture and report port of the first round; hold margin 5 ps, ECO hold floor 8 ps
     - +24.1
     - +15.1 / +0.5
     - +15.1 / +12.3
     - not measured
     - not measured, 13.0%
   * - 3
     - every change of the first round; buffers 100 um apart
     - +17.7
     - +7.4 / -0.5
     - +7.4 / +12.4
     - 302.0 ps (fails 300), 84 to 90 ps
     - 3.95%, 10.9%
   * - 4
     - second round (lane sections, multiplier rows, pair registers, replica operands); leaf clusters of 30
     - +17.3
     - +10.0 / +0.3
     - +10.0 / +12.3
     - 299.8 ps, 76 to 90 ps
     - 3.78%, 8.9%
   * - 5
     - multiplier stages rebalanced; ECO setup floor 15 ps
     - +25.0
     - +9.9 / +3.4
     - +20.5 / +12.3
     - 322.0 ps (fails 300), 83 to 95 ps
     - 3.93%, 8.0%
   * - 6
     - ideal SRAM offset 90 ps, 40 ps hold uncertainty at the SRAM clock pins for hold repair
     - +17.7
     - +11.8 / +3.9
     - +20.2 / +12.3
     - 294.4 ps, 71 to 85 ps
     - 3.94%, 10.0%
   * - 7
     - the report pair's last flags reset (after the first whole sign-off); the netlist and outline changed
     - not read
     - +11.7 / +2.0
     - +20.5 / +12.1
     - 306.0 ps (fails 300), 75 to 87 ps
     - not measured
   * - 8
     - ideal SRAM offset 80 ps; the grade's SRAM window 45 to 90 ps
     - not read
     - +5.7 / +3.6
     - +19.9 / +12.5
     - 291.7 ps, 61 to 77 ps
     - 4.46%, not read

The worst routed path of each class, after the ECO stage:

==========================================  ========  ==========  ==========  ==========
Class                                       trial     layout 3    layout 4    layout 6
==========================================  ========  ==========  ==========  ==========
lane multiply-accumulate                    +7.1      +7.4        +12.8       +20.2
leading-edge magnitude, partial products    +11.2     +9.9        +10.0       +27.6
capture read and bank mux                   +83.5     +78.7       +95.0       +47.8
bin read into the cancellation loop         +22.0     +37.0       +35.1       +37.8
search compare and select                   +20.8     +28.9       +41.0       +43.0
SRAM inputs                                 +63.7     +56.6       +68.9       +64.4
host registers and crossings                +105.1    +54.2       +119.6      +61.3
ports                                       +8.1      +24.6       +16.6       +21.0
replica gain rings                          +6.4      +11.4       +17.8       +24.9
capture start and deadline compares         +12.2     +22.9       +14.3       +21.1
pair differences and arrival divider        +11.1     +10.9       +26.7       +22.3
==========================================  ========  ==========  ==========  ==========

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

* A hold margin of 15 ps throughout (layout 1) added 10,454 hold buffers, 7.0% of the cell area. The margins at
  the tree and at global routing went back to 5 ps, and the ECO stage now repairs hold below 8 ps to 10 ps.
* Sign-off's design check allows 12 testbench runs, and the first run list had 14 (11 runs and three random
  starts). The grade keeps 12: the random starts are the workload (seed 4), edges (seed 1), reset_core (seed 9)
  and reset_host (seed 12). Seeds 1, 9 and 12 fired lmu_timebase's carry_ahead assertion before reset on
  release 1.1's RTL, and pass on the grade's.
* The first round's multiplier kept the carry-propagate add in the partial stage, and the second round's moved
  the whole 17-row compression there (layout 4, +10.0 ps). The third round registers three rows and leaves the
  last carry-save level and the add to the product stage (layout 6, +27.6 ps).
* A setup margin of 15 ps in the repairs at placement, after the tree and at global routing (a scratch layout
  of layout 4's RTL) read +26.2 ps placed but +8.4 ps routed, with SLVT at 16.7%. Routing loses the margin, so
  the grade repairs setup on the routed database instead (ECO setup floor 15 ps, margin 20 ps).
* The register mean moved between 299.8 and 341 ps (clock tree estimates) from one placement to the next under
  the same settings. Buffer distance, leaf cluster size, buffer list, slew aim and skew bound each moved it by
  up to 20 ps in either direction on different placements, and copying the clock gates made it later. The
  registers arrive about the offset after the SRAM that the tree reaches last. An ideal offset of 90 ps in
  place of 97 gave 307.7, 308.6 and 316.6 ps on layouts 4, 3 and 5's placements, against 320.3, 306.6 and
  341.0 ps, the smallest worst case of the settings tried. The hold uncertainty at the SRAM pins keeps the
  window's early bound (50.5 ps on layout 6) clear of the smaller offsets.
* Layout 7, after a change of two registers, placed differently and read 306.0 ps. On its placement the tree's
  own estimate of the register mean was 329.2, 326.4, 310.2 and 293.7 ps at ideal offsets of 90, 85, 80 and 75
  ps, with the SRAMs' earliest arrival falling from 244.7 to 222.5 ps with them. Layout 8 took 80 ps and read
  291.7 ps. Its offsets (61.1 to 76.8 ps) left release 1.1's window of 60 to 100 ps with 1 ps, and the
  window's basis failed on the early side:

  .. code-block:: text

     FAIL sram_window_basis: this layout allows offsets from -97.8 to -32.8 ps at SS (input hold at FF and
          input setup at SS each keep 20 ps of slack); the window is -100 to -60

  The hold uncertainty at the SRAM pins moved the least early offset to 32.8 ps, and the added hold buffers
  took the most early one below 100 ps. The grade's window is set from these bounds at 45 to 90 ps
  (specification, SRAM offset window at 666.6 ps).

First whole sign-off
~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` on layout 6 in the working copy (commit 31a7557) gave SIGNOFF PASS for
lmu_1500 with 29 checks passed, and every own script passed but the four-state run and the equivalence proof:

.. code-block:: text

   pass signoff       1350 s  SIGNOFF PASS lmu_1500: 29 passed; not applicable: frozen, antenna, levels, faults, record
   FAIL xprop            4 s  xprop rtl: FAIL (build/lmu_1500/checks/xprop_rtl.log) xprop synth: FAIL ...
   ERROR: build/lmu_1500/src/tests/xprop_tb.sv:147: rpt_last is X at 27010, core_clk edge
   FAIL equivalence    705 s  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Its figures: setup +22.0 ps, hold +12.2 ps, 287.3 mW, die 47,428.2 um2. The report port's output pair loads
its last flags only when the FIFO side fills an entry, so rpt_last stayed unknown from reset until the first
report, where release 1.1's output register loaded the FIFO's flag in every idle cycle. The interface gives
rpt_last a meaning only with rpt_valid, and the testbench passed, but the project requires every control output
to be known after reset. The two last flags are now reset. This is the one RTL change after the freeze.

Final layout
~~~~~~~~~~~~

Layout 8 is the final layout (build stamp c6694f9890fc). ``make signoff SIGNOFF_FLAGS=--record`` in the working
copy (commit 1b3551f with the final settings uncommitted, committed in a9362c3) gave:

.. code-block:: text

   pass signoff        990 s  SIGNOFF PASS lmu_1500: 29 passed; not applicable: frozen, antenna, levels, faults, record
   pass clock-report     2 s  clock plan: pass pass skew_table: doc/skew_table_1500.rst equals the table of this database
   pass hold-share       3 s  hold buffers 6556, 529.3 um2 of 11868.7 um2 standard-cell area, 4.46% (limit 6.0%)
   pass xprop            9 s  xprop rtl: pass xprop synth: pass xprop route: pass
   FAIL equivalence    661 s  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
   pass lane-test        0 s  LANE PASS
   pass capture-test     1 s  CAPTURE PASS

Setup +25.1 ps at SS, hold +12.3 ps at FF in both modes, 288.0 mW (246.2 mW counted to the SRAMs), static drop
18.2 mV (2.89%), die 47,128 um2, SLVT 14.5% of the routed cells, 80,302 placed cells. Sign-off's mutant run
caught 28 of 30 (93.3%); survivor 6 sets the replica's early operand select's IDLE term to 0, which changes only
an operand that is then multiplied by a cleared sample, and survivor 19 is caught by ``make
grade-capture-test``, the grade's own test of the capture compares (seen to fail on that mutant and on two
others).

The project's own equivalence proof did not decide on the grade. The same job decided on releases 1.0 and 1.1 in their release runs.
The verdicts of the four settings tried, each on the grade's database or its synthesized netlist:

=======================================================  ==============  =====================================
Job                                                      Netlist         Verdict
=======================================================  ==============  =====================================
release's job: free registers, mode replace              routed          INCONCLUSIVE, no relation found
release's job                                            synthesized     INCONCLUSIVE, no relation found
registers paired one to one                              routed          INCONCLUSIVE, 24,992 without partner
resets named (core_rst_n, hresetn, 30 cycles)            routed          INCONCLUSIVE, no relation found
resets named, registers chosen after reset               routed          INCONCLUSIVE, no relation found
=======================================================  ==============  =====================================

The item stood in signoff/pending as ``grade_equivalence`` for release 1.2's first cut (commit cc06746), and
``make signoff`` and CI counted it as open.

The cause, found in the next session: the grade's reference holds an x that the first cut's job did not allow.
The leading-edge unit loads ``pair_valid <= pairs_valid[pair]`` at the last step of its pair state with ``pair``
at 6, past the end of the six valid bits; the RTL gives x there, the netlist some value, and the register is
overwritten at the first step of the next job before it is read. The reference writer lists it (``x Index``, a
read past an end), and the jobs above all asked the netlist to agree with every value of that x. The proof job of
the grade now lets the reference's x take the value that serves, and takes that setting only while the
reference's x findings are exactly the three that were read; the proof of the final netlist then passes in 13 s,
and fails on a spoiled output (not equivalent), a spoiled inner gate (no answer) and a changed list of findings
(refused before the proof). The runs and the settings are in tools/README.rst (The 1.5 GHz grade's proof). The
database is unchanged; the row is removed, and the release run of the new commit is in runs/release_1.2.rst.
