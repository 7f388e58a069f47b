Wide capture banks of the 1.5 GHz grade
=======================================

Release 1.6 (``lmu_1500_wide``) builds the capture buffers from 16 macros of 256x64 in place of release 1.5's 32
of 256x32, in release 1.5's outline and pins (specification, Wide capture banks). This record gives the plan's
estimates beside the figures of the final database, the floorplans and clock trees that were tried, and what failed
on the way. Figures are at SS on the workload unless a row says otherwise. Sign-off figures come from the
working-copy sign-off run of the final database (build stamp 91f5f253e359), power by part from
``scripts/power_breakdown.py`` on that run, and release 1.5's from its release record.

Plan and result
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - plan
     - release 1.6
   * - macros
     - 42 (34 of 256x32, 8 of 256x64)
     - 26
     - 26 (2 of 256x32, 24 of 256x64), 17,556 um2 as before
   * - synthesized cells with scan (um2)
     - 10,951.4
     - about 150 more for 512 registers
     - 11,319.5
   * - scan flops
     - 13,550
     - about 512 more
     - 14,068
   * - standard cells at the end (um2)
     - 11,763.7
     - not estimated
     - 12,134.9
   * - rows filled at placement
     - 67.9%
     - not estimated
     - 66.3% of 17,894 um2 of rows
   * - power (mW)
     - 121.42
     - 109.9
     - 108.74 (goal 112.0)
   * - static drop, VDD and VSS
     - 1.09% and 1.00%
     - judged on the layout
     - 0.98% and 0.92% (goal 2.7%)
   * - bank-read drop, one, three and four banks clocked in every cycle (VDD)
     - 1.92%, 2.34%, 2.41%
     - about 2.64% for four (review, D3)
     - 1.34%, 1.50%, 1.52%
   * - setup at SS, hold at FF (sign-off)
     - +14.1 ps, +12.2 ps
     - kept
     - +18.0 ps, +7.7 ps (hold floor 6 ps)
   * - capture clock gate enable, setup at SS
     - +77.4 ps (review, D2)
     - two or three stages less
     - +80.6 ps
   * - register mean, SRAM offsets (ps)
     - 282.3, -64.9 to -51.5
     - judged again
     - 277.0, -60.6 to -50.8
   * - hold buffers
     - 5,663 (3.79%)
     - within 6%
     - 4,399 (2.96%)
   * - cells added by the ECO stage
     - 1,386
     - not estimated
     - 0
   * - registers more than 60 um from a spare (worst)
     - 199 (71.4 um)
     - not estimated
     - 161 (66.8 um)
   * - 10 um bins above 85% (fullest)
     - 8 (88%)
     - not estimated
     - 0 (84%)

Power by part:

.. list-table::
   :header-rows: 1

   * - part (mW)
     - release 1.5
     - plan
     - release 1.6
   * - fixed power of the capture banks
     - 48.00
     - 40.00
     - 40.00
   * - capture macros, Liberty (clock pins and leakage)
     - 9.22
     - 4.66
     - 4.67
   * - capture logic and registers
     - 2.84
     - 3.84
     - 3.40
   * - clock tree
     - 6.02
     - 6.02
     - 5.56
   * - every other unit, hold buffers and spares
     - 55.33
     - 55.33
     - 55.11
   * - total
     - 121.42
     - 109.87
     - 108.74

The capture banks' clock pins drew 2.61 mW on the workload, against 5.10 mW in release 1.5 (both macros charge
1.345 pJ an edge), so the halved accesses came as planned. The added registers drew 0.56 mW
with their logic, less than the 1.0 mW allowed, and the tree lost 0.46 mW with 16 fewer SRAM branches.

The drop cases were run by a reviewer's own grid run on the final DEF, whose averaged figures equal sign-off's at
every terminal, with capture banks at 6.67 mW each (2.5 mW fixed, 4.04 mW of clock pin and 0.13 mW of leakage):
each bank alone, every three and every four banks side by side. The worst points lie on bank 6 (slot 0, site 3)
and bank 13 (slot 1, site 2) in the north row. A wide bank spreads its current over twice the width, so one bank
clocked in every cycle raises the drop by 0.36 points, against 0.82 in release 1.5.

Floorplans
----------

Every floorplan keeps release 1.5's die, core and pins and differs only in the use of the 12.0 um per row that
the shorter macro rows free. Each was judged at placement (placed setup at SS with ideal clocks, the trial route's
overflow, and the floorplan check's row density, whose limit is 70%).

.. list-table::
   :header-rows: 1

   * - floorplan
     - rows filled at placement
     - placed setup (ps)
     - overflow
     - outcome
   * - gaps of 4.0 and 8.0 um between capture groups, under the north pins at 92.9 um and under core_clk
     - 70.4%
     - +22.0
     - none
     - failed the density check, dropped
   * - one gap of 6.0 um under core_clk
     - 68.4%
     - +23.0
     - none
     - placement only
   * - centred row, no gap (taken)
     - 66.3%
     - +23.2
     - none
     - routed clean, signed off

The gaps bought nothing that the pins need. The macros block M1 to M4 only, and the north pins reach the band on
M5 over them, as in release 1.5, so the freed length went to the row ends. Placement density with the two gaps,
then of the final floorplan (red is full):

.. image:: ../doc/images/wide_gaps_density.png
   :width: 600

.. image:: ../doc/images/wide_final_density.png
   :width: 600

Clock tree
----------

The first layout, with release 1.5's leaf clusters of 50, built its SRAM branches four buffers deep under the root
(the clock gate drives its macro directly), and the registers, which follow the latest SRAM by the ideal offset of
66 ps, came to a mean of 336.4 ps at the tree, above the 300 ps limit. It routed clean with setup +2.5 ps at the
report port's valid register, which the ECO stage could not raise. The mean follows the number of levels that the
builder takes above the SRAM gates, and the builder does not choose them evenly with the cluster size (release
1.5 saw the same), so trees were built on the final placement with leaf clusters of different size and span, and
the two with the lowest mean at the tree went through routing:

.. list-table::
   :header-rows: 1

   * - leaf clusters
     - register mean at the tree (ps)
     - routed
   * - 50 (release 1.5's)
     - 336.4
     - setup +2.5 ps
   * - 30, 40, 45, 55, 60, 64, 70
     - 326.9, 313.2, 322.9, 332.8, 317.6, 351.7, 360.3
     - no
   * - 40, 50, 60 with slews 0.8 of the aim
     - 334.7, 322.7, 323.8
     - no
   * - 40 with slews 1.0 of the aim
     - 309.3
     - no
   * - 50 within 30, 35, 45, 50 um
     - 308.1, 323.1, 346.1, 321.6
     - no
   * - 40 within 40 um
     - 338.9
     - no
   * - 50 within 40 um
     - 296.1
     - mean 282.6 ps, offsets -60.5 to -49.6 ps, setup +14.6 ps (+20.2 ps after the ECO stage)
   * - 60 within 40 um (taken)
     - 292.9
     - mean 277.0 ps, offsets -60.6 to -50.8 ps, setup +15.4 ps, nothing for the ECO stage

Clusters of up to 60 registers within 40 um end the SRAM branches a level higher (three buffers and the gate). The
routed means fall about 15 ps below the tree's estimate, as in release 1.5. The mean still depends on the builder's
levels, so a new placement must be judged again.

What failed on the way
----------------------

* The hand-off readback counted 42 SRAMs in the GDS, a number fixed in the script; it now takes the DEF's count.
* The first sign-off run of the final database ran before the views were committed, so its rebuilt check failed
  (29 checks passed, rebuilt and record failed). The views were then written by ``make wide-views``.
* The review's finding D1 stands as a difference from release 1.5: a capture that spans a change of test_mode
  differs in one sample of a site at most for each change (specification, Wide capture banks, Test mode). The
  locked test_mode case gives release 1.5's reports, and the capture compare test checks the rule.

Not run: TT sign-off as a goal (sign-off's corners check reads it: setup +107.0 ps, hold +15.5 ps), a second
placement seed, dynamic drop, and bin or replica banks clocked in every cycle in the drop.
