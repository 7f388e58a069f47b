Wivenhoe-LMU integration
========================

``lmu`` is the GSM uplink time-difference-of-arrival engine of Wivenhoe-LMU,
hardened as one flat block in ASAP7. Its datapath and its SRAM macros (42, or 26
from release 1.6) run on core_clk at 1.5 GHz (666.6 ps) in releases 1.2 to 1.6 and 1.35 GHz (740.7 ps)
in releases 1.0 and 1.1, its AHB-Lite register side runs on hclk at 2.5 ns, and
every register lies on one of 16 scan chains. The block is handed to chip
integration as a routed layout with constraints for two modes (func and
shift), a skew table and the hold-buffer figure. Its function is given in the
specification and its ports and registers in the interface specification.

The sections Release 1.6, Release 1.5, Release 1.4, Release 1.3, 1.5 GHz grade
and Release 1.1 give the figures of releases 1.6, 1.5, 1.4, 1.3, 1.2 and 1.1. Every other figure in this document is release 1.0's
and comes from its final layout, build stamp f1ef89ebc3cc (the hash of the
flow's inputs, whose shared scripts have changed since, so that the same DEF now
carries another stamp), and from the closure run that built and checked it
(runs/closure.rst). Each section keeps the figures taken from the layout's
reports in one place, at its end, with the report that gives each of them.

Release 1.6
-----------

Release 1.6 is release 1.5's function with the capture buffers in 256x64
macros, and is the block to integrate. It drops into release 1.5's place: the
outline (287.172 x 145.800 um), every pin's layer, shape and position, the
ports, modes, constraints and budgets are release 1.5's. Its macros, cells,
wires, clock tree and timing models are new (specification, Wide capture
banks). Its views are built by ``make handoff`` into
build/lmu_1500_wide/handoff/, and its LEF and Liberty are committed in
views/lmu_1500_wide/. Everything in the section Release 1.5 holds for release
1.6 except what this section gives.

Release 1.6.1 changes only the testbench and its cases. Its RTL, database,
GDS and views are release 1.6's, and what this section gives holds for it.

Macros, 26 in two rows of 13 against the north and south core edges:

.. list-table::
   :header-rows: 1

   * - use
     - release 1.5
     - release 1.6
   * - capture banks
     - 32 fakeram7_256x32
     - 16 fakeram_256x64
   * - replica banks
     - 2 fakeram7_256x32
     - 2 fakeram7_256x32
   * - bin banks
     - 8 fakeram_256x64
     - 8 fakeram_256x64

The macro area (17,556 um2) and the band between the rows do not change. The
rows are 251.0 um long and centred in the core, 6 um shorter at each end than
release 1.5's, and the macros block M1 to M4 only, as before.

One behaviour differs from release 1.5, in test mode: a capture that spans a
change of test_mode differs in one sample of a site at most for each change,
the even sample of the pair that straddles it (interface specification, Test
mode). A report that depends on such a capture can differ from release 1.5's.
Everything else at the ports is release 1.5's, cycle for cycle.

Power and static drop at SS on the workload, from sign-off's whole run on the
final database (record Release 1.6). 70.50 mW of the power is the macros',
from their typical view, which serves both corners, and the drop spreads that
power over the grid:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - power, workload, estimate
     - 121.42 mW
     - 108.74 mW (63.0 mW of it the macros' fixed power)
   * - static drop, VDD, estimate
     - 6.90 mV, 1.09%
     - 6.18 mV, 0.98%, at a clock buffer in the band
   * - static drop, VSS, estimate
     - 6.32 mV, 1.00%
     - 5.81 mV, 0.92%, at a clock buffer in the band
   * - bank-read case, worst four capture banks clocked in every cycle, VDD, estimate
     - 2.41%
     - 1.52%

The bank-read case comes from the design review's grid run (design review,
Wide capture banks, D3), with each capture bank at 6.67 mW: one bank read
1.34%, three banks 1.50%.

Clock tree: the core_clk register mean is 277.0 ps at SS, and the port
registers' mean is 274.9 ps at SS and 162.0 ps at FF (doc/skew_table_wide.rst),
against release 1.5's 282.0 and 165.9 ps. hclk's registers arrive at 299.0 ps
at SS and 175.1 ps at FF. The SRAMs are clocked 50.8 to 60.6 ps ahead of the
registers at SS. core_clk's clock tree path in the Liberty views is 3.6 ps
shorter at SS (max_clock_tree_path, first entry) and 0.4 ps shorter on its short
side.

The first entry of each timing table (smallest input slew and load, rise and
fall) moves by these amounts from release 1.5's views to release 1.6's (``make
view-changes``):

.. list-table::
   :header-rows: 1

   * - ports
     - arcs
     - SS (ps)
     - FF (ps)
   * - rpt_data, rpt_last
     - clock-to-output
     - -16.8 to +12.0
     - -10.5 to +7.4
   * - rpt_valid
     - clock-to-output
     - -7.8 to -7.0
     - -6.6 to -6.3
   * - sout_*
     - clock-to-output
     - -43.9 to +42.4
     - -17.1 to +18.0
   * - hrdata, hreadyout, hresp
     - clock-to-output
     - -5.1 to +87.6
     - -2.9 to +41.1
   * - sin_*
     - setup / hold
     - -48.0 to +36.1 / -33.5 to +43.6
     - -18.0 to +11.7 / -12.8 to +15.6
   * - hwdata, haddr, hsize, hwrite
     - setup / hold
     - -191.1 to +212.5 / -100.5 to +47.4
     - -89.3 to +96.9 / -48.9 to +20.4
   * - hsel, htrans, hready
     - setup / hold
     - -30.2 to +16.3 / -32.1 to -9.6
     - -11.2 to +3.8 / -14.0 to -4.0
   * - hresetn, rpt_ready, pps, core_rst_n
     - setup / hold
     - -6.4 to +43.8 / -30.5 to +21.5
     - -3.2 to +21.7 / -16.0 to +9.0
   * - scan_in, scan_out
     - setup / hold
     - -14.9 to +44.4 / -40.7 to +12.5
     - -6.9 to +17.8 / -16.1 to +8.0

A top closed on release 1.5's views must be timed again on release 1.6's. The
budgets are unchanged.

Scan chains: 512 registers more (14,068 scan flops). The core_clk chains 0 to 6
and 8 to 13 hold 866 flops, chains 7 and 14 hold 867, and the hclk chain 15
holds 1,076. A tester program needs the new netlist's order and responses.

Spare cells, none used: release 1.5's 24 groups in 12 columns and the two port
groups, 372 cells. 161 registers lie more than 60 um from the nearest NOR2,
AOI22, OAI22, XOR2 or core_clk spare flop (199 in release 1.5), the farthest at
66.8 um.

Figures of release 1.6, from the whole sign-off run with ``--record`` on the
final database (build stamp 91f5f253e359) and the project's reports on it:
setup +18.0 ps at SS and hold +7.7 ps at FF in both modes (estimates, as the
SRAM arcs at both corners come from the macros' typical view), 80,131 standard cells
of 12,134.9 um2, 4,399 hold buffers (2.96% of the cell area) and SLVT 1.2% of
the cells.

Release 1.5
-----------

Release 1.5 is release 1.4's RTL implemented again in a tenth less area, and was
the block to integrate before release 1.6. Its function, ports, modes, constraints and budgets are
release 1.4's; its outline, pin positions, cells, wires, clock tree and timing
models are new (specification, Compact outline). Its views are built by ``make
handoff`` into build/lmu_1500_compact/handoff/, and its LEF and Liberty are
committed in views/lmu_1500_compact/. Everything in the section Release 1.4
holds for release 1.5 except what this section gives.

Outline and pins:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - die
     - 305.154 x 154.440 um (47,128 um2)
     - 287.172 x 145.800 um (41,870 um2)
   * - core
     - 300.834 x 150.120 um, 2.16 um margin
     - 282.852 x 141.480 um, 2.16 um margin
   * - west pins (sin_*), 42 on M4
     - y 46.284 to 106.572 um
     - y 46.140 to 98.316 um
   * - east pins (sout_*, rpt_*), 109 on M4
     - y 46.572 to 109.164 um
     - y 46.380 to 100.524 um
   * - north pins, 126 on M5
     - x 11.052 to 294.108 um, core_clk at 152.556 um
     - x 10.380 to 276.780 um, core_clk in the middle of the edge

Every pin keeps release 1.4's edge, layer, shape (0.024 x 0.084 um) and order
along its edge, at least 0.096 um from the next. West and east pins keep their
height within the band between the macro rows, scaled from 63.96 to 55.32 um;
north pins keep their place across the die, scaled to the narrower die. The
exact positions are those of the committed LEF. A top placed for release 1.4
must move the block's pins and its own wires to them.

Power and static drop at SS on the workload, from sign-off's whole run on the
final database (runs/release_1.5.rst):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - power, workload
     - 121.97 mW
     - 121.42 mW
   * - static drop, VDD
     - 7.49 mV, 1.19%
     - 6.90 mV, 1.09%, at a repair buffer at the band's north edge
   * - static drop, VSS
     - 5.90 mV, 0.94%
     - 6.32 mV, 1.00%, at a clock buffer in the band

The drop is static, with each macro at its power averaged over the workload. A
capture bank that the correlator reads is clocked for 256 cycles in a row. On
release 1.5's final layout a grid run of the design review with capture banks
at release 1.3's ungated power read 1.92% on VDD for one bank, 2.34% for three
(the most that one cycle can open) and 2.41% on VDD and 2.26% on VSS for the
worst four, at capture bank 29 in the north row (design review, Compact
outline, A14).

Clock tree: the core_clk register mean is 282.3 ps at SS, and the port
registers' mean, which a neighbour's tree must match, is 282.0 ps at SS and
165.9 ps at FF (doc/skew_table_compact.rst), against release 1.4's 307.0 and
181.4 ps. hclk's registers arrive at 299.5 ps at SS and 175.7 ps at FF. The SRAMs
are clocked 51.5 to 64.9 ps ahead of the registers at SS. The Liberty views give
core_clk's clock tree path 25.0 ps shorter at SS (max_clock_tree_path, rise) and
27.0 ps shorter on its short side (min_clock_tree_path).

The first entry of each timing table (smallest input slew and load, rise) moves
by these amounts from release 1.4's views to release 1.5's (``make
view-changes``):

.. list-table::
   :header-rows: 1

   * - ports
     - arcs
     - SS (ps)
     - FF (ps)
   * - rpt_data, rpt_last
     - clock-to-output
     - -42.7 to -9.8
     - -26.1 to -7.5
   * - rpt_valid
     - clock-to-output
     - -13.8
     - -10.7
   * - sout_*
     - clock-to-output
     - -59.8 to +23.7
     - -37.3 to +7.3
   * - hrdata, hreadyout, hresp
     - clock-to-output
     - -36.1 to +8.6
     - -19.0 to +1.5
   * - sin_*
     - setup / hold
     - -36.6 to +49.6 / -46.0 to +31.0
     - -8.3 to +26.6 / -23.6 to +2.5
   * - hwdata, haddr, hsize, hwrite
     - setup / hold
     - -158.6 to +207.8 / -76.8 to +18.5
     - -73.7 to +95.8 / -40.2 to +5.6
   * - hsel, htrans, hready
     - setup / hold
     - +23.7 to +26.9 / -22.0 to -18.9
     - +11.0 to +14.2 / -11.5 to -8.6
   * - hresetn, rpt_ready, pps, core_rst_n
     - setup / hold
     - -0.4 to +29.5 / -30.0 to -4.4
     - -9.1 to +14.7 / -15.8 to -8.8
   * - scan_in
     - setup / hold
     - -31.0 to +62.9 / -61.7 to +21.8
     - -8.8 to +29.5 / -29.6 to +4.2

The first entry of an output's table stands at the pin's own capacitance, which
moved by up to 3.5 fF on the AHB outputs, so part of their change is the load
point (up to about 13 ps at SS). A top closed on release 1.4's views must be
timed again on release 1.5's. The budgets are unchanged.

Scan chains hold the same flops in a new order: chains 0, 2, 5, 7, 10 and 12 of
831 core_clk flops, the other nine core_clk chains of 832, and the hclk chain
15 of 1,076. A tester program needs the new netlist's order and responses.

Spare cells, none used: 24 groups in 12 columns spread over the band (23.6 um
apart) in two rows, with release 1.4's mix and a flop each (core_clk, or hclk in
the four groups nearest the host registers), and two groups beside the west and
east ports without a flop: 322 gates, 26 tie cells and 24 flops.

Figures of release 1.5, from the whole sign-off run with ``--record`` on the
final database (build stamp 772894caa9de) and the project's reports on it:
setup +14.1 ps at SS, hold +12.2 ps at FF in both modes, 79,768 functional cells
of 11,894 um2 (area breakdown), 5,663 hold buffers (3.79% of the cell area) and
SLVT 1.3% of the cells.

Release 1.4
-----------

Release 1.4 is the 1.5 GHz grade re-implemented from the RTL for power, with
release 1.3's function, and was the block to integrate before release 1.5. Its outline, pins and
pin order are release 1.3's, so the top keeps its floorplan; its cells, wires,
clock tree and timing models are new (specification, Low-power
implementation). Its views are built by ``make handoff`` into
build/lmu_1500_lp/handoff/, and its LEF and Liberty are committed in
views/lmu_1500_lp/. Everything in the sections Release 1.3 and 1.5 GHz grade
holds for release 1.4 except what this section gives. Release 1.4.1 is release
1.4's database signed off, with sign-off's power and drop figures; its layout,
views and timing models are release 1.4's.

Each SRAM macro takes its clock through a clock gate (ICG) that opens in the
cycles of an access, while the core reset lasts and in scan shift. The gates
are part of the block; the top sees no new port or mode.

Power and static drop at SS on the workload come from sign-off's whole run on
the final database (runs/release_1.4.1.rst), which counts the fixed active
power of every macro (1.5 mW for each fakeram7_256x32, 2.5 mW for each
fakeram_256x64). Sign-off measures the workload only, so the figures of
``test=edges``, the next busiest run, come from the project's power script
(``make lp-power``, runs/power_1500.rst):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - power, workload (sign-off)
     - 287.96 mW
     - 121.97 mW
   * - power, edges (power script)
     - 279.82 mW
     - 112.50 mW
   * - static drop, VDD (sign-off)
     - 18.2 mV, 2.89%, at capture bank 15
     - 7.49 mV, 1.19%, at a clock buffer in the south-west corner
   * - static drop, VSS (sign-off)
     - 17.4 mV, 2.76%, at capture bank 13
     - 5.90 mV, 0.94%, at the same clock buffer

The drop is static, with each macro at its power averaged over the workload. A
capture bank that the correlator reads is clocked for 256 cycles in a row; on a
trial layout of release 1.4, four macros at release 1.3's ungated power raised
the VDD drop from 1.20% to 2.22% (design review, Low-power implementation,
P5). That case was not run on the final database.

Clock tree: the core_clk register mean is 306.0 ps at SS, 14 ps later than
release 1.3's 291.7 ps, and the port registers' mean, which a neighbour's tree
must match, is 307.0 ps at SS and 181.4 ps at FF (doc/skew_table_lp.rst), against
release 1.3's 290.7 and 172.9 ps.
The SRAMs are clocked 52.4 to 61.9 ps ahead of the registers at SS. The Liberty
views give the clock tree's path as 14.6 ps longer at SS (max_clock_tree_path)
and 27.1 ps longer on its short side (min_clock_tree_path).

The timing models differ from release 1.3's across the ports, because every
path is new. The first entry of each table (smallest input slew and load) moves
by these amounts from release 1.3's views to release 1.4's:

.. list-table::
   :header-rows: 1

   * - ports
     - arcs
     - SS (ps)
     - FF (ps)
   * - rpt_data, rpt_last
     - clock-to-output
     - +16.1 to +43.3
     - +7.9 to +21.5
   * - rpt_valid
     - clock-to-output
     - -3.0
     - +2.2
   * - sout_*
     - clock-to-output
     - -32.3 to +108.9
     - -15.3 to +55.4
   * - hrdata, hreadyout, hresp
     - clock-to-output
     - +10.0 to +53.7
     - +6.0 to +27.8
   * - sin_*
     - setup / hold
     - -71.4 to +25.2 / -18.0 to +69.2
     - -26.0 to +8.3 / -4.3 to +25.4
   * - hwdata, haddr, hsize, hwrite
     - setup / hold
     - -162.8 to +150.3 / -50.8 to +62.6
     - -75.0 to +64.5 / -24.6 to +30.6
   * - hsel, htrans, hready
     - setup / hold
     - +55.4 to +56.9 / +1.2 to +2.5
     - +14.2 to +16.2 / +0.7 to +2.8
   * - hresetn, rpt_ready, pps, core_rst_n
     - setup / hold
     - -12.6 to +29.9 / -40.5 to +16.0
     - -6.7 to +11.9 / -21.3 to +12.4

A top closed on release 1.3's views must be timed again on release 1.4's. The
AHB inputs keep their 1.1 ns budgets; the sample and report ports keep theirs
with the slacks of sign-off's slack check.

Scan chains are as in release 1.3: chains 0, 2, 4, 6, 8 and 10 of 831 core_clk
flops, the other nine core_clk chains of 832 and the hclk chain 15 of 1,076, and
no spare flop is linked. A tester program of release 1.3 therefore shifts
release 1.4 alike, but its expected responses are those of the new netlist.

Spare cells, none used: 24 groups along the datapath band, each with three
INVx2, two NAND2x1, two NOR2x1, two AOI22x1, two OAI22x1, one XOR2x1, one BUFx4,
a tie cell and an SDFHx1 (core_clk, or hclk in the four groups nearest the host
registers), and two groups beside the west and east ports with three INVx2, a
NAND2x1, a BUFx4 and a tie cell: 322 gates, 26 tie cells and 24 flops
(specification, Spare cells of the release).

Figures of release 1.4, from the whole sign-off run with ``--record`` on the
final database (build stamp d05efd11f157, routed DEF md5 05fbea24) and the
project's reports on it (runs/power_1500.rst): setup +17.5 ps at SS, hold +8.6 ps
at FF in both modes, 79,940 placed cells of 11,950 um2, 4,446 hold buffers
(3.16% of the cell area), SLVT 1.3% of the cells, and the clock tree of
doc/skew_table_lp.rst. Power and drop are those of sign-off's run of release
1.4.1 on the same database (runs/release_1.4.1.rst).

Release 1.3
-----------

Release 1.3 is release 1.2 with STATUS bit 16, REPORT_WAITING (interface
specification, STATUS), added by a metal-only ECO. Its cells, their places, its pins, outline and clock tree are
release 1.2's, and so are its base layers (specification, Metal-only ECO for
REPORT_WAITING). Its views are built by ``make handoff`` into
build/lmu_1500_status/handoff/, and its LEF and Liberty are committed in
views/lmu_1500_status/. Everything in the section 1.5 GHz grade holds for
release 1.3 except what this section gives.

The bit reads 1 when, at the core's last status refresh, rpt_valid was 1,
that is when a report word waited for the packer. A driver can tell a
stalled packer from a busy engine by reading it twice, 16 hclk cycles or more
apart.

Spare cells used, all joined by metal:

.. list-table::
   :header-rows: 1

   * - group
     - cell
     - function
   * - 23
     - spare_23_0 (INVx2)
     - rpt_valid inverted
   * - 21
     - spare_21_flop (SDFHx1, core_clk), spare_21_6 (AOI22x1)
     - ``status_holding[77]`` and its next state
   * - 17
     - spare_17_flop (SDFHx1, hclk)
     - ``copy_report_waiting``
   * - 17
     - spare_17_0, spare_17_1 (INVx2), spare_17_7 (OAI22x1)
     - the copy's enables inverted, and its next state
   * - 17
     - spare_17_4 (NOR2x1), spare_17_2 and spare_17_3 (NAND2x1)
     - read data bit 16

Spare cells left for later ECOs, every 25 um along the datapath band in two
rows (specification, Spare cells):

.. list-table::
   :header-rows: 1

   * - type
     - left
     - where
   * - SDFHx1 on core_clk
     - 19
     - every core group but 21
   * - SDFHx1 on hclk
     - 3
     - groups 16, 18 and 19, beside the host registers
   * - INVx2
     - 45
     - two in every group but 17 (none) and 23 (one)
   * - NAND2x1
     - 46
     - two in every group but 17 (none)
   * - NOR2x1
     - 47
     - two in every group but 17 (one)
   * - AOI22x1
     - 23
     - every group but 21
   * - OAI22x1
     - 23
     - every group but 17
   * - XOR2x1, BUFx4
     - 24 each
     - every group

Scan chains, from the ECO's chain report
(build/lmu_1500_status/reports/scan_chains.txt). The two used flops join core
chain 12 and the hclk chain 15, which each grow by one flop and so change the
polarity that they return:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - returns
   * - 0, 2, 4, 6, 8, 10
     - core_clk
     - 831
     - the complement
   * - 1, 3, 5, 7, 9, 11, 12, 13, 14
     - core_clk
     - 832
     - the value shifted in
   * - 15
     - hclk
     - 1,076
     - the value shifted in

A shift of 1,076 cycles fills every chain. A tester program made for release
1.2 reads chains 12 and 15 one cycle early and inverted, so release 1.3 needs
its own.

Layers whose shapes differ between the GDS of release 1.2 and that of release
1.3, from a layer-by-layer comparison of the two files (``make
status-gds-layers``; wiring and vias flattened and merged, standard cells and
macros by placement):

.. list-table::
   :header-rows: 1

   * - layers
     - between the two GDS files
   * - M1, V1, M2, V2, M3, V3, M4
     - differ (the new wires and their cuts, and the cuts' landings on M1)
   * - V4
     - differs in 2 places (cuts from new M4 wires onto existing M5 wires)
   * - M5 to M9, V5 to V9, and every base layer
     - the same

The masks to change are therefore M1 to M4 and V1 to V4. Sign-off's frozen
check holds M6 to M9 and V5 to V9 unchanged, with base layers, pins, pin order,
outline and clock tree.

The tap of rpt_valid adds 20.2 um of wire and one inverter input to the net
ahead of the port's buffer, so rpt_valid's clock-to-output in the Liberty views
grows. The first entry of its tables (smallest input slew and load) reads:

.. list-table::
   :header-rows: 1

   * - rpt_valid, rise / fall
     - release 1.2
     - release 1.3
   * - SS
     - 375.5 / 375.7 ps
     - 412.8 / 405.3 ps
   * - FF
     - 216.6 / 217.5 ps
     - 231.6 / 231.8 ps

A top closed on release 1.2's models loses that margin on the location
packer's input. The new read path of bit 16 also lengthens some hclk input
setups, read the same way from the two releases' views: hwdata[16] by up to
56.5 ps at SS (142.4 to 198.9 ps) and 25.4 ps at FF, because a read right behind
a write returns the written value through that path, and haddr by up to 10.1
ps at SS and 14.9 ps at FF. Every other arc's first entry moves by less than
10 ps.

Figures of release 1.3, from the whole sign-off run with ``--record``
(runs/eco_status.rst) and the project's reports on the ECO database: setup
+25.1 ps and hold +12.3 ps (release 1.2's own paths), 287.96 mW and 18.2 mV of
static drop (2.89%) at SS, rpt_valid's output slack at SS +63.5 ps (+105.7 ps
in release 1.2), and the clock tree's figures of release 1.2
(doc/skew_table_status.rst).

1.5 GHz grade
-------------

Release 1.2 is the 1.5 GHz grade, ``lmu_1500``, which release 1.3 changes by metal only. Its function, ports, registers,
hclk, scan_clk and budgets are release 1.1's, with core_clk at 666.6 ps. It is a new implementation from the
RTL (specification, 1.5 GHz grade), so its outline, pin positions, clock tree and figures are its own. The pins
keep release 1.1's order on every edge, placed by the same script on the larger outline. Its views are built by
``make handoff-release-1.2`` into build/lmu_1500/handoff/, and its LEF and Liberty are committed in views/lmu_1500/. The
figures below are those of the database of build stamp c6694f9890fc, from the release run (runs/release_1.2.rst).

Its RTL adds registers in five units, all on core_clk behind the clock gates that their neighbours use:

.. list-table::
   :header-rows: 1

   * - unit
     - registers added
   * - ``lmu_lane`` (accumulator sections, held carries, first-product flags)
     - 9 a lane, 261 in all, behind the lanes' clock gate
   * - ``lmu_leading_edge`` (magnitude stage, multiplier rows, pair registers)
     - behind the engine's clock gate
   * - ``lmu_replica`` (pair sums, slot copies, older samples)
     - behind the build gate
   * - ``lmu_capture`` (compare pieces)
     - on core_clk
   * - ``lmu_formatter`` (output pair)
     - on core_clk

The synthesized netlist has 13,548 scan flops. Scan chains, from the grade's chain report
(build/lmu_1500/reports/scan_chains.txt):

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 0, 2, 4, 6, 8, 10, 12
     - core_clk
     - 831
   * - 1, 3, 5, 7, 9, 11, 13, 14
     - core_clk
     - 832
   * - 15
     - hclk
     - 1,075

A shift of 1,075 cycles fills every chain. A chain of odd length returns the complement.

Spare cells. 24 groups stand in two rows across the datapath band (specification, 1.5 GHz grade, Spare cells),
every 25 um from x = 14.7 um, at y = 66 and 88 um. Groups 16 to 19 (x = 214.7 and 239.7 um) hold the hclk flops. Each group holds two INVx2, two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1,
one XOR2x1 and one BUFx4 (RVT), a TIELOx1 whose output ties every input of the group, and one scan flop
(SDFHx1, LVT) with D, SI and SE tied low, clocked from the tree. The cells are named ``spare_<group>_<index>``,
``spare_<group>_tie`` and ``spare_<group>_flop``; the gates and tie cells are dont_touch and drive nothing,
and the flops are on no chain. They are left out of every cell count of the project, and sign-off counts them
as cells.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (the grade)
     - release 1.1
   * - core_clk period
     - 666.6 ps
     - 740.7 ps
   * - worst setup slack, sign-off, SS
     - +25.1 ps
     - +24.4 ps
   * - worst hold slack, sign-off, FF
     - +12.3 ps
     - +5.6 ps
   * - core_clk register mean at SS, every register / port registers
     - 291.7 ps / 290.7 ps
     - 297.6 ps / 301.1 ps
   * - core_clk register spread at SS
     - 13.3 ps
     - 24.9 ps
   * - SRAM offsets at SS
     - 61.1 to 76.8 ps early (window 45 to 90 ps)
     - 81.0 to 90.8 ps early
   * - hold buffers
     - 4.46% of standard-cell area (6,556 buffers)
     - 2.77% of standard-cell area
   * - SLVT share of routed cells
     - 14.5%
     - 6.2%
   * - routed cells, standard-cell area
     - 80,302 placed (288 of them spares), 11,903.3 um2 with the spares
     - 76,413, 11,382.6 um2
   * - core, die
     - 300.83 x 150.12 um, 305.15 x 154.44 um
     - 299.86 x 147.96 um, 304.18 x 152.28 um
   * - power at SS on the workload run, estimate
     - 288.0 mW, of which 246.2 mW SRAMs
     - 264.6 mW
   * - static drop at SS, estimate
     - 18.2 mV, 2.89%
     - 14.5 mV, 2.30%

Power and static drop are estimates, as for release 1.1. A neighbour's tree must match the port registers' mean
of the grade (290.7 ps at SS). The grade keeps at least 6 ps of hold at FF in both modes for the 4 to 6 ps by
which flat timing at a top reads worse.

Release 1.1
-----------

Release 1.1 adds a search offset for each site
(interface specification, registers OFFSET01 and OFFSET23, ERROR bit 4, and
15-bit arrivals in report word 1) as a functional ECO on release 1.0's final
layout. The ECO keeps release 1.0's pins and their order, the outline, the
place of every cell it did not remove, and the clock tree with its SRAM
schedule, as sign-off's frozen check shows (runs/eco_offset.rst). Sections
below give release 1.0's figures where release 1.1 keeps them, and this section
gives those that changed. The figures are those of the ECO database of build
stamp b0fe72bdb92f (runs/release_1.1.rst).

Its views are built by ``make offset-handoff`` into build/lmu_offset/handoff/
and its LEF and Liberty are committed in views/lmu_offset/. The LEF abstract
differs from release 1.0's only in the obstructions that the new wires add,
since the pins are the same.

.. list-table:: New registers
   :header-rows: 1

   * - unit
     - clock
     - registers
   * - ``lmu_host`` (staging, descriptor slot, ERROR bit 4)
     - hclk
     - 73
   * - ``lmu_job_control`` (two job records)
     - core_clk
     - 72
   * - ``lmu_correlator`` (read offset)
     - core_clk
     - 9
   * - ``lmu_formatter`` (arrival bit 14 in the FIFO)
     - core_clk
     - 8
   * - ``lmu_leading_edge`` (offsets, arrival bit 14, difference bit 15)
     - core_clk behind the engine's clock gate
     - 41

Scan chains of release 1.1, from the ECO's chain report
(build/lmu_offset/reports/scan_chains.txt): the new flops joined chains of
their own clock next to their nearest chained flop, so chains 8, 9, 10, 11, 13
and 15 grew. A chain of odd length returns the complement.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 0, 3, 6, 12
     - core_clk
     - 777
   * - 1, 2, 4, 5, 7, 14
     - core_clk
     - 778
   * - 8, 9, 10, 11, 13
     - core_clk
     - 784, 780, 851, 814, 790
   * - 15
     - hclk
     - 1,075

A shift of 1,075 cycles fills every chain. Other figures of release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.0
   * - worst setup slack, sign-off, SS
     - +24.4 ps
     - +28.3 ps
   * - worst hold slack, sign-off, FF
     - +5.6 ps
     - +6.7 ps
   * - core_clk register mean at SS, every register / port registers
     - 297.6 ps / 301.1 ps (sign-off's figure)
     - 296.4 ps / 300.0 ps
   * - core_clk register spread at SS
     - 24.9 ps
     - 17.5 ps
   * - SRAM offsets at SS
     - 81.0 to 90.8 ps early
     - 80.4 to 89.5 ps early
   * - hold buffers
     - 2.77% of standard-cell area
     - 2.84%
   * - placed cells, standard-cell area
     - 76,413, 11,382.6 um2
     - 74,282 routed, 11,150.0 um2
   * - power at SS on the workload run, estimate
     - 264.6 mW, of which 229.2 mW SRAMs and 35.4 mW standard cells
     - 264.2 mW
   * - static drop at SS, estimate
     - 14.5 mV, 2.30%
     - 14.5 mV, 2.30%

Power and static drop rest on the SRAMs' abstract models. The sign-off command
adds the specification's 1.5 mW for each 256x32 macro and 2.5 mW for each
256x64 macro (71 mW in all) to what the macros' Liberty views give, every macro
counted as active, so the SRAM share is an allocation and both figures are
estimates. A neighbour's tree must match the port registers' mean of release
1.1 (301.1 ps at SS), and the hold margin that the block leaves at the top is
5.6 ps against the 4 to 6 ps by which flat timing at a top reads worse.

Placement
---------

The die is a rectangle of about 2:1, long from west to east, with its origin at
the south-west corner. The core is inset by 2.16 um on every side. It was sized
from a starting utilization of 63%. The area of the standard cells with their
scan flops and of the macros, over 0.63, gives the core area, which is rounded
to the nearest even number of 0.27 um rows that puts the pins of the north
macro row on M4 tracks, and to whole 0.054 um sites.

The macros stand in two rows of 21 against the north and south core edges, with
the datapath in the band between them. Inside the block the band keeps 1.08 um
clear of each macro row, and the pin channels between back-to-back macro pairs
(5 um for a fakeram7_256x32 pair, 7 um for a fakeram_256x64 pair) hold hard
placement blockages, with soft blockages 4.32 um deep where they open into the
band. These keep-outs are part of the routed DEF and concern the chip only if
the block is reopened.

Signals are routed on M2 to M7, and M8 and M9 carry the supply straps alone.
The LEF abstract obstructs M1 to M7 over the block and leaves M8 and M9 to the
supply pins, so the chip's own mesh can cross the block on those layers. Signal
pins lie on the die edge, on M4 at the west and east edges and on M5 at the
north edge, and keep 2.16 um from every corner. The south edge has no pins. The
west sample bus enters opposite the east sample bus and the report stream,
within the height of the band. The AHB-Lite pins lie over the bin banks, where
the host logic sits, and the reset, 1PPS and test-control pins lie within 20 um
of the die's centre line, beside core_clk. Each scan_in and its scan_out stand
together, one pair for each sixteenth of the core width.

Supply
~~~~~~

The block has one supply, VDD, and one ground, VSS. Their pins are the straps
of the block's mesh on M8 (east to west) and M9 (north to south), 1.6 um wide
at a pitch of 21.6 um for each net, with each VSS strap 1.0 um below or to the
west of its VDD strap. The mesh below them has M1 and M2 rails under the rows,
and straps on M5 (0.12 um every 5.4 um), M6 (0.288 um every 5.4 um) and M7
(0.544 um every 10.8 um). The SRAMs' own supply pins are on M4 and are reached
by the M5 straps that cross them.

The chip's grid must connect to every M9 strap of both nets, because the block's
drop was measured with each of them held at the supply. A chip mesh on M8 and M9
at the same pitch and offsets joins the straps along their whole length.

The specification's limit on static drop is 3% of the 0.63 V supply per rail at
SS, 18.9 mV. The block's figure below is its own share, with the M9 straps as
ideal sources and every macro counted as active, at the power of the workload
run at SS. The chip's drop from its supplies to the straps adds to it.

Figures
~~~~~~~

Figures of the final layout. Outline, from the floorplan
stage (``make floorplan``) and the routed DEF:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 304.182 x 152.280 um (46,320.8 um2)
   * - core
     - 299.862 x 147.960 um, 548 rows
   * - standard cells with scan flops, at the floorplan
     - 10,394.4 um2
   * - macros (42)
     - 17,556.0 um2
   * - starting utilization
     - 63.0%
   * - band between the macro rows
     - 45.24 to 107.04 um from the south die edge (61.80 um)

Signal pins, from the routed DEF. Positions run along the edge from the die's
south-west corner (y on the west and east edges, x on the north edge). Pins on
M4 are 0.084 um deep and 0.024 um wide, and pins on M5 0.024 um wide and
0.084 um deep.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - layer
     - position (um)
   * - west sample bus
     - ``sin_data``, ``sin_site``, ``sin_chan``, ``sin_valid`` (42)
     - west
     - M4
     - 46.764 to 104.940
   * - east sample bus
     - ``sout_data``, ``sout_site``, ``sout_chan``, ``sout_valid`` (42)
     - east
     - M4
     - 46.668 to 104.652
   * - report stream
     - ``rpt_data``, ``rpt_last``, ``rpt_valid``, ``rpt_ready`` (67)
     - east
     - M4
     - 68.460 to 106.956
   * - core clock
     - ``core_clk``
     - north
     - M5
     - 152.076
   * - reset, 1PPS, test control
     - ``core_rst_n``, ``pps``, ``scan_clk``, ``scan_en``, ``test_mode``
     - north
     - M5
     - 171.660 to 172.044
   * - AHB-Lite
     - ``hclk``, ``hresetn`` and the slave's inputs and outputs (88)
     - north
     - M5
     - 209.772 to 248.076
   * - scan
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - north
     - M5
     - 11.052 to 293.148

Supply pins, from the routed DEF. The first strap is given by its lower or left
edge.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - first strap
     - extent (um)
   * - VDD
     - M9
     - 14
     - x = 5.960
     - y = 2.151 to 150.129
   * - VSS
     - M9
     - 14
     - x = 3.360
     - y = 2.151 to 150.129
   * - VDD
     - M8
     - 7
     - y = 5.960
     - x = 2.160 to 302.022
   * - VSS
     - M8
     - 7
     - y = 3.360
     - x = 2.160 to 302.022

Static drop and power, from the whole sign-off run (checks ``ir`` and
``power``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - static drop on VDD at SS
     - 14.5 mV (2.30%), worst at u_capture.g_bank[14]
   * - static drop on VSS at SS
     - 12.2 mV (1.94%), worst at u_capture.g_bank[12]
   * - power at SS on the workload run (``test=workload``)
     - 264.2 mW

Clocks
------

The block has three clocks. core_clk clocks the datapath and every SRAM, hclk
the register side of the AHB-Lite slave, and scan_clk both trees in shift mode.
Each functional clock passes a clock mux that selects scan_clk while test_mode
is 1, and each tree is driven by its mux alone.

Insertion is measured by ``make clock-report`` on the routed database, one
corner and one mode a session, with the wires extracted by the kit's rules and
the derates of the mode's constraints (0.95 early, 1.05 late). A register's
arrival runs from the clock port to its clock pin. Early is the earliest
register's early arrival and late the latest register's late arrival. Mean is
the mean over the registers of each register's arrival midway between its early
and late arrivals. SRAMs are left out of all three. The port registers are
those that an input port reaches or that reach an output port.

Every SRAM is clocked ahead of the core_clk registers. Each SRAM's offset
(its arrival less the register mean at the same corner), with the slack at its
input pins and of its read paths at SS and FF, is in the skew table, which is
generated from the routed database (``make skew-table``). The offsets are
internal to the block and ask nothing of the chip.

hclk's tree is delayed at its root toward the core_clk register mean, so that
both trees carry scan_clk alike in shift mode. That delay is no offset against
core_clk. The two clocks are asynchronous, and every crossing between them is
bounded inside the block without clock latency, so the chip needs no balance
between core_clk and hclk.

A neighbour's tree must match the port registers' mean of its clock at both
corners. A neighbour register that exchanges data with lmu is then clocked that
long after the clock reaches lmu's pin. The port budgets count from the
register nearest the mean of all registers, and the block's own timing already
covers the difference between the two means. Where a neighbour's registers are
clocked d ps later than that, its paths from lmu's outputs gain d ps of setup
and lose d ps of hold, and its paths into lmu's inputs lose d ps of setup and
gain d ps of hold. An earlier clock does the reverse. On the AHB-Lite side the
same holds for hclk, and at the tester ports for scan_clk.

Figures
~~~~~~~

Figures of the final layout. Insertion in ps, from
``make clock-report``:

.. list-table::
   :header-rows: 1

   * - clock (mode)
     - registers (port registers)
     - corner
     - early
     - mean
     - late
     - port registers' mean
   * - core_clk (func)
     - 11,665 (169)
     - SS
     - 265.5
     - 296.4
     - 328.9
     - 297.9
   * - core_clk (func)
     -
     - FF
     - 157.5
     - 177.1
     - 195.0
     - 177.8
   * - hclk (func)
     - 1,002 (993)
     - SS
     - 297.2
     - 321.1
     - 345.6
     - 321.1
   * - hclk (func)
     -
     - FF
     - 175.0
     - 188.9
     - 202.8
     - 188.9
   * - scan_clk (shift)
     - 12,667 (1,177)
     - SS
     - 292.7
     - 326.6
     - 374.7
     - 345.6
   * - scan_clk (shift)
     -
     - FF
     - 169.9
     - 191.0
     - 216.6
     - 200.4

Other clock figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - core_clk register spread at SS
     - 17.5 ps (289.0 to 306.5 ps midway)
     - ``make clock-report``
   * - insertion with offsets at SS
     - 305.1 ps
     - ``make clock-report``
   * - SRAM offsets at SS (window 60 to 100 ps early)
     - -80.4 to -89.5 ps
     - ``make clock-report``
   * - SRAM offsets at FF
     - -46.7 to -55.0 ps
     - ``make clock-report``
   * - delay at the hclk root
     - 7 buffers
     - ``make cts``
   * - core_clk port registers' mean at SS, sign-off's own extraction
     - 300.0 ps over 166 port registers, none more than 5.2 ps from it
     - sign-off check ``clocks``

Interfaces
----------

The port budgets below are maxima, and every minimum input and output delay is
0. Every input is driven by a BUFx4_ASAP7_75t_L and every output drives 4 fF.
Setup uncertainty is 22 ps on core_clk and 75 ps on hclk and scan_clk, hold
uncertainty 10 ps on each, and the SRAM arcs carry derates of 0.90 and 1.10.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input delay (ps)
     - output delay (ps)
   * - ``sin_data``, ``sin_site``, ``sin_chan``, ``sin_valid``
     - func
     - core_clk
     - 330
     -
   * - ``sout_data``, ``sout_site``, ``sout_chan``, ``sout_valid``
     - func
     - core_clk
     -
     - 300
   * - ``rpt_data``, ``rpt_last``, ``rpt_valid``
     - func
     - core_clk
     -
     - 370
   * - ``rpt_ready``
     - func
     - core_clk
     - 370
     -
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``
     - func
     - hclk
     - 1,100
     -
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - func
     - hclk
     -
     - 1,100
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - func
     - core_clk
     - 370.35
     - 370.35
   * - ``scan_in[15]``, ``scan_out[15]``
     - func
     - hclk
     - 1,250
     - 1,250
   * - every data input and every output
     - shift
     - scan_clk
     - 2,000
     - 2,000

Each budget counts from the clock pin of one register of its clock, the one
whose arrival lies nearest the clock's register mean at every corner of the
timing session. The constraints find it with the sign-off procedure
``at_mean_arrival`` once the tree is built, so it follows the layout and the
session. The plain SDC of the hand-off names it. In func mode the scan ports
take half a period of their chain's clock on each side. In shift mode the
tester takes a fifth of the 10 ns period on each side, at every input except the
three clock ports, test_mode and scan_en, and at every output.

pps and core_rst_n are asynchronous. Each enters a three-flop synchroniser on
core_clk, and the wire to its first stage is held within one core_clk period.
hresetn reaches the core_clk domain only as a flag through a synchroniser. No
input port reaches an output port without passing a register, in either mode,
apart from scan_en, which gates every scan_out.

The west sample bus carries a sample in every cycle in which sin_valid is 1 and
has no backpressure. The east bus repeats the data, site, channel and valid
exactly 4 cycles later, whether or not a job captures the sample (interface
specification, Sample buses).

On the report stream a word moves in a cycle in which rpt_valid and rpt_ready
are both 1. rpt_ready is registered at the east edge behind a two-entry skid
buffer, so neither rpt_valid nor rpt_data depends on rpt_ready in the same
cycle. The location packer may hold rpt_ready low for any number of cycles, and
a word stays on the port until it is taken. A report is five words with
rpt_last on the fifth, and reports come in the order in which their descriptors
were accepted (interface specification, Report stream).

The AHB-Lite slave decodes haddr[11:0] and takes word transfers only. It
completes a transfer with zero wait states and an OKAY response, and gives a
two-cycle ERROR response to a size other than a word, a misaligned or unlisted
address, and a submit while the core is in reset, which is decided in the
address phase. hrdata comes from a register (interface specification,
Registers). The AHB system must release hresetn in step with hclk, because
hresetn is timed as an input of hclk.

pps counts on its rising edge. The edge is seen in the cycle that begins at the
third rising core_clk edge after pps rises, and the count of that cycle is
stamped (specification, Timebase). A pps that is high across a core reset gives
no edge. pps must stay high, and low before it rises, for at least two periods
of the core's clock (scan_clk while test_mode is 1).

Resets
------

The logic uses synchronous resets, because ASAP7's scan flip-flops have none,
so each clock must run while its reset is asserted. Each reset acts on its
own domain and reaches the other as a synchronised flag. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - while asserted
     - after release
   * - ``core_rst_n``, asynchronous, active low
     - 24 core_clk cycles
     - sout_valid and rpt_valid are 0, and samples are neither captured nor
       passed east. Jobs in flight and queued reports are dropped. The AHB-Lite
       slave still answers, a submit gets an ERROR response once the reset has
       reached hclk, and STATUS bit 1 is set.
     - The count is 0 in the cycle that begins at the third rising core_clk
       edge after core_rst_n rises. Jobs are taken again, and the register
       file has kept its contents.
   * - ``hresetn``, active low, released in step with hclk
     - 2 hclk cycles
     - hreadyout is 1 and hresp is 0 from the first hclk edge with hresetn
       low. The host registers, slots, error bits and status copy return to
       their reset values. The core runs on, and a job that it has taken is
       reported on the stream.
     - The status and load handshakes restart, and STATUS reads 0 in its
       copied bits until the next refresh.

sout_data, sout_site and sout_chan follow the west bus in every cycle, also
during a core reset, and in the first cycle of a core reset sout_valid still
shows the sample that entered four cycles before (interface specification,
Sample buses). A descriptor or load value that the core has not acknowledged
is dropped by either reset. The core reset sets ERROR bit 3 for it, and the host
reset, which clears the error bits, sets none. The
outcome in each phase of a handshake is tabled in the interface specification
(Resets). When both resets are asserted together, both domains return to their
reset state, and because the host reset clears the error bits, no error bit is
left set.

Test
----

test_mode changes only between bus transfers and while core_clk, hclk and
scan_clk are all low (interface specification, Test mode). While it is 1, both
clock muxes select scan_clk and every SRAM is deselected. scan_en belongs to the scan_clk domain. While it is 1, every
scan flop takes its scan input and every clock gate is opened through its test
enable. In
functional mode both are 0, the tester holds scan_clk low, and every scan_out is
0, because each chain leaves through an AND gate with scan_en and a port
buffer. In shift mode the tester holds core_clk and hclk low and runs scan_clk
at 10 ns.

Chain k runs from scan_in[k] to scan_out[k]. Each chain lies within one clock
domain, so no lockup latches are needed, and the first stages of the
synchronisers are kept off the chain ends. The scan flops have an inverted
output only, so a chain of odd length returns the complement of what was
shifted in. The constraints time shift alone among the test modes, and capture
cycles with scan_en at 0 under scan_clk are not a mode of their own.

Each SRAM's chip enable is gated with test_mode in its wrapper, so while
test_mode is 1 no SRAM is read or written, and the contents written before test
mode are kept through scan shift. The SRAM arrays are not reached by scan, and
the block contains no memory self-test.

Figures
~~~~~~~

Figures of the final layout. Chains, from the placement
stage's chain report (``make place``):

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - returns
   * - 0, 3, 6, 9, 12
     - core_clk
     - 777
     - complement
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14
     - core_clk
     - 778
     - true
   * - 15
     - hclk
     - 1,002
     - true

The 16 chains hold 12,667 flops, and 9 synchroniser first stages are kept off
the chain ends.

SRAM black boxes
----------------

The kit ships no layout for its SRAM macros, so the hand-off GDS streams each of
them as an empty cell of the macro's own name: fakeram7_256x32 for the 32
capture banks and the 2 replica banks, and fakeram_256x64 for the 8 bin banks.
The GDS is written by ``make gds``, which reads the routed DEF with KLayout and
replaces the abstracts of the standard cells with their layout. The empty cells
are placed as in the DEF.

Chip integration merges the memory vendor's layout in their place. A cell of the
same name in the vendor's GDS replaces the empty one and so takes the position
and orientation of every instance. The vendor's layout must therefore agree with
the kit abstract that the block was placed with, in outline (8.360 x 42.000 um
for fakeram7_256x32 and 16.720 x 42.000 um for fakeram_256x64), origin, signal
pins and supply pins, all of which are on M4. Sign-off's DRC and LVS of the GDS
took each black box as the pins of its LEF. ASAP7 has no LVS deck, so the GDS
was traced for connectivity only. The DRC deck runs on 100 of the die's 496
windows a draw; the whole sign-off run and three further draws found no judged
marker, and at least 116 windows were in none of the four draws
(runs/drc_seeds.rst). DRC and LVS of the whole merged layout are therefore left
to the chip.

Hold buffers, Vt mix and open items
-----------------------------------

The hold-buffer figure is the area of the buffers that hold repair inserted
(named ``hold`` and a number) over the standard-cell area without fill, decap,
taps and macros, on the final netlist. The specification's limit is 6%. The Vt
mix counts every standard cell except fill, decap and taps, and the
specification's limit is 25% SLVT.

Open items stand in the sign-off pending list, one row each. One row stands:

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - ``mutant_test_mode_sram``
     - Sign-off's mutant 13 (29 of 30 caught) removes the test-mode hold-off
       of one capture bank's enable. That bank holds samples 768 to 1,023 of
       its site, which no correlation reads (the sweep reads samples 0 to
       734), so no port shows the fault. The same fault on every bank whose
       contents are read is caught by the test_mode run of the testbench.

Figures
~~~~~~~

Figures of the final layout:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - hold buffers
     - 3,865 buffers, 316.1 of 11,150.0 um2, 2.84%
     - ``make hold-share``
   * - routed standard cells
     - 74,282
     - routing stage report (``make route``)
   * - LVT
     - 25,998 (35.0%)
     - routing stage report
   * - RVT
     - 43,681 (58.8%)
     - routing stage report
   * - SLVT
     - 4,603 (6.2%)
     - routing stage report

Hand-off views
--------------

``make handoff`` builds the views into build/lmu/handoff/. The LEF abstract and
the Liberty models are also committed under views/.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - merged layout, with the SRAMs as empty cells of their own name
   * - routed DEF
     - placement, wiring, pins and supply straps
   * - LEF abstract
     - outline, signal and supply pins, obstructions on M1 to M7
   * - Liberty
     - timing model of the block at SS and at FF
   * - netlists
     - one with the physical cells (fill, decap, taps) and one without
   * - SPEF
     - extracted wires, one for each corner
   * - routed database
     - the layout tool's own database (OpenROAD reads the routed DEF instead)
   * - SDC
     - plain constraints for func and for shift
   * - skew table
     - SRAM offsets and slacks at SS and FF
   * - hold-buffer figure
     - the hold-buffer share of the final netlist

Each Liberty model is written in a timing session of its own, with only that
corner's cell libraries loaded and from the functional constraints without
their driving-cell lines, so the FF model carries the fast corner's delays and
no driving cell's delay. With both corners loaded the fast model would take the
slow clock-to-output and hide hold misses at the top. The committed models
show it: the first row of sout_valid's clock-to-output table reads 250.9 to
362.8 ps at FF against 442.5 to 682.7 ps at SS for release 1.2 (views/lmu_1500),
221.4 to 348.5 against 382.4 to 683.3 ps for release 1.1 and 220.6 to 347.7
against 381.1 to 682.0 ps for release 1.0.

The Liberty models were timed against the flat block in a one-instance wrapper
with the block's own constraints, and every port group's worst slack agreed
within 1.0 ps at SS and FF (largest difference 0.73 ps). Two properties of the
models matter at the chip:

* The flat block takes up to 17 ps at SS of clock reconvergence credit on its
  output paths, which a model cannot carry, so the models' output slacks are
  that much pessimistic.
* The bounds on pps, core_rst_n and hresetn into core_clk ignore clock latency
  in the block's constraints, while the models' setup arcs subtract the capture
  register's clock latency. A top that constrains these inputs with
  ``-ignore_clock_latency`` against the models reads them about 257 ps at SS
  optimistic; it must shorten each bound by that latency.
