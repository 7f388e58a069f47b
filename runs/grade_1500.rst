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
