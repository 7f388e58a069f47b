Area of the 1.5 GHz grade
=========================

Release 1.5 (``lmu_1500_compact``) implements release 1.4's RTL again in a die of 287.172 x 145.80 um
(41,870 um2), 11.2% less than release 1.4's 305.154 x 154.44 um (47,128 um2), against the goal of 42,400 um2. The
topology, macro rows, channels and pin order are release 1.4's (specification, Compact outline). Figures are from
``make lp-area-breakdown`` and ``make compact-area-breakdown`` (scripts/area_breakdown.tcl) on each release's final
DEF, unless a row names another run.

Baseline
--------

Release 1.4's final database (build stamp d05efd11f157, routed DEF md5 05fbea24):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 305.154 x 154.440 um, 47,128.0 um2
   * - core
     - 300.834 x 150.120 um, 45,161.2 um2 (2.16 um margin)
   * - macros
     - 34 fakeram7_256x32 and 8 fakeram_256x64, 17,556.0 um2 (38.9% of the core), 21 in each row
   * - pin channels (hard blockages)
     - 16 of 5.0 um and 4 of 7.0 um, 43.08 um tall, 4,652.6 um2
   * - halos
     - 951.4 um2 (1.08 um toward the band, 2.54 um beside the row ends)
   * - soft blockages at the channel mouths
     - 20, 4.32 um deep, 466.6 um2
   * - cell rows
     - 22,001.2 um2

Standard cells by kind (a cell is a register if its master is sequential, clock tree if it drives a clock net,
a hold buffer if repair named it ``hold``, a repair buffer if repair named it otherwise, a port buffer if it
drives or is driven by a port alone):

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
     - share
   * - logic
     - 56,300
     - 6,039.4
     - 50.7%
   * - registers
     - 13,597
     - 4,956.1
     - 41.6%
   * - clock tree
     - 869
     - 158.4
     - 1.3%
   * - hold buffers
     - 4,446
     - 376.1
     - 3.2%
   * - other repair buffers
     - 4,102
     - 355.5
     - 3.0%
   * - port buffers
     - 254
     - 20.1
     - 0.2%
   * - functional cells
     - 79,568
     - 11,905.7
     - 100%
   * - spare cells
     - 372
     - 43.9
     -
   * - taps
     - 3,180
     - 92.7
     -
   * - fill and decap
     - 90,850
     - 9,958.9
     -

The netlist is flat, so only registers, clock gates and macros keep a unit in their name. Counted by the unit of
the registers that each cell drives, the correlator holds 48.8% of the cell area, the leading-edge engine 18.9%, the
replica unit 8.0%, the host 6.1% and the capture unit 5.9%.

Open area by region (functional cells over the region's rows):

.. list-table::
   :header-rows: 1

   * - region
     - area (um2)
     - rows (um2)
     - functional cells (um2)
     - used
   * - each row end, west and east (four)
     - 814 to 816
     - 705 to 707
     - 292 to 335
     - 41 to 48%
   * - band between the rows, mouths included
     - 19,241.3
     - 19,177.0
     - 10,665.5
     - 55.6%
   * - channels
     - 4,652.6
     - none
     -
     -
   * - core
     - 45,161.2
     - 22,001.2
     - 11,905.7
     - 54.1%

Routing demand from a global route of the final placement (tracks left after blockages and the flow's 25%
adjustment): the band uses 31.3% of its horizontal and 23.1% of its vertical tracks, the row ends 9 to 22%, the
channels 4% and 13%, and the whole die 22.0% and 16.6%. M4 is the busiest layer at 27.8%. No gcell is over
capacity, and 124 are at 90% or more, most in line with the 7 um bin channel at x 243 to 251 um.

The fill and decap take 9,959 um2, about twice the 4,728 um2 that the outline had to lose, while every repair,
hold, port and spare cell together takes 796 um2. The area therefore came from the floorplan, not from the cells.

Floorplans
----------

Each floorplan below was judged at placement, and those that went on were judged again after routing. Placed
slack is at SS with ideal clocks, from the placement stage's report.

.. list-table::
   :header-rows: 1

   * - floorplan
     - die (um2)
     - starting utilization
     - band (um)
     - rows filled at placement
     - placed setup (ps)
     - overflow
     - outcome
   * - release 1.4
     - 47,128
     - 63.1%
     - 63.96
     - 52.3%
     - +23.5
     - none
     - baseline
   * - first compact layout
     - 41,870
     - 71.25%
     - 55.32
     - 68.0%
     - +22.6
     - none
     - routed clean, setup +18.6 ps and hold +8.3 ps after the ECO stage; failed the SRAM window and sign-off's
       slew check (below)
   * - 74%
     - 40,342
     - 74.0%
     - 53.16
     - not read
     - +25.6
     - none
     - placement only
   * - 77%
     - 38,812
     - 77.0%
     - 48.84
     - not read
     - +23.9
     - none
     - routed clean, but setup only +6.4 ps after the ECO stage
   * - final (pins and spares corrected)
     - 41,870
     - 71.25%
     - 55.32
     - 67.9%
     - +23.9
     - none
     - signed off

The 74% and 77% outlines were run to see how much room the band has. They place without overflow, but at 77%
the routed setup fell to +6.4 ps, against +15.6 ps at 71.25% with the same settings (the layout that first took
the SRAM setup uncertainty, below), so the plan's outline keeps its margin for repair and the tree. Placement
density of the first compact layout (red is full), then of the 74% and 77% trials:

.. image:: ../doc/images/area_first_density.png
   :width: 600

.. image:: ../doc/images/area_74_density.png
   :width: 600

.. image:: ../doc/images/area_77_density.png
   :width: 600

What failed on the way
----------------------

* SRAM window. The first layout allowed SRAM offsets only up to 60.7 ps on the setup side, against the window's
  90 ps, because hold buffers padded the replica banks' input paths (design review, Compact outline, A1). With 80 ps
  of setup and 35 ps of hold uncertainty at the SRAM clock pins for the repairs, the next layout allowed 37.6 to
  100 ps.
* Slew on the scan_en tree. Sign-off's first whole run on the first layout failed its electrical check: an
  inverter on the scan_en tree drove 21 fF, 361 ps of slew at SS against 320, on 10 pins (A2). The flow's timer
  showed no slew on the tree, which case analysis holds constant. The repairs after the tree and at global
  routing now lift that case analysis, and no pin is over the limit.
* Pins above the band. Four report pins landed up to 0.30 um above the band (A5), and the floorplan check now
  holds the band, which failed on that layout.
* Spare reach. The narrower core dropped a spare column (A6); the columns are now spread over the core.
* Register mean. With the pins and spares corrected, the same tree settings gave a register mean of 309.6 ps on
  the new placement, against 296.5 ps on the one before it. Each tree below was built on the same placement and
  taken through routing and the ECO stage:

.. list-table::
   :header-rows: 1

   * - tree
     - clock buffers
     - path depth
     - register mean (ps)
     - SRAM offsets (ps)
     - routed setup (ps)
   * - release 1.4's settings (leaf clusters of 30, 100 um between buffers)
     - 700
     - 8 to 10
     - 309.6
     - 53.3 to 64.1
     - +19.7
   * - leaf clusters of 40
     - 520
     - 8 to 11
     - 303.0
     - 50.3 to 63.1
     - +20.6
   * - leaf clusters of 50 (taken)
     - 415
     - 6 to 9
     - 282.3
     - 51.5 to 64.9
     - +14.9
   * - leaf clusters of 60
     - 618
     - 8 to 11
     - 330.1
     - 52.6 to 66.6
     - +14.8
   * - 150 um between buffers
     - 697
     - 9 to 11
     - 312.4
     - 46.4 to 60.0
     - +18.7
   * - ideal offset 60 ps
     - 742
     - 10 to 13
     - 333.3
     - 42.7 to 58.5, six outside the window
     - +20.1

The mean follows the depth of the tree, which the builder sets from its clusters, and does not move evenly with
the cluster size. The trees with clusters of 40 to 60 and the two others were built with four threads, the one
taken with eight as well, with the same result. A new placement can move the mean by 20 ps or more, so the
nominal insertion stays a figure to judge on every layout.

Final layout
------------

The final database (build stamp 772894caa9de) beside release 1.4's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - die (um2)
     - 47,128.0
     - 41,869.7
   * - core (um2)
     - 45,161.2
     - 40,017.9
   * - cell rows (um2)
     - 22,001.2
     - 16,857.9
   * - functional cells (um2)
     - 11,905.7
     - 11,893.7
   * - of them registers / logic
     - 4,956.1 / 6,039.4
     - 4,974.3 / 6,022.7
   * - clock tree (cells, um2)
     - 869, 158.4
     - 455, 103.6
   * - hold buffers (cells, um2)
     - 4,446, 376.1
     - 5,663, 451.1
   * - other repair buffers (cells, um2)
     - 4,102, 355.5
     - 3,678, 322.6
   * - spare cells (um2)
     - 43.9
     - 43.9
   * - fill and decap (um2)
     - 9,958.9
     - 4,838.1
   * - rows used by functional cells
     - 54.1%
     - 70.6%
   * - row ends used
     - 41 to 48%
     - 67 to 68%
   * - band used
     - 55.6%
     - 70.8%
   * - routing demand, band H / V
     - 31.3% / 23.1%
     - 37.5% / 27.7%
   * - routing demand in all, gcell tracks
     - 974,843
     - 933,754

The same function takes 12 um2 less cell area and 4% less routing, with more hold buffers and a smaller clock
tree. The band's fullest 10 um bins reach 88% (the reviewer's density scan, design review A4).

Not run: TT timing, dynamic drop, and a second placement seed of the final floorplan.
