Metal-only ECO for REPORT_WAITING
=================================

The ECO adds STATUS bit 16, REPORT_WAITING, to the final database of release 1.2 (routed DEF md5 6165819a,
build stamp c6694f9890fc) by metal alone (specification, Metal-only ECO for REPORT_WAITING). ``make status``
builds release 1.2 by the grade's rules, checks that its routed DEF is the released one, applies
status/rtl.patch and status/bench.patch to a copy of the grade's sources, synthesizes the copy with the grade's
settings as the proof's reference, and runs status/eco.tcl on release 1.2's database. The stage takes about
15 s. Figures are from the working copy's ECO database, build stamp c36d7ba43872, and the whole sign-off run
of signoff/lmu_1500_status.toml on it with ``--record`` (SIGNOFF PASS, 30 checks, and every own script passing;
an earlier run failed on the crossings entry and the missing record, below); runs/release_1.3.rst repeats them
from a fresh clone.

Mapping
-------

Ten spare cells of three groups, found by query: the rpt_valid inverter in group 23 beside the port's own
inverter, the holding flop and its AOI22 in group 21, and the copy flop with two inverters, an OAI22, a NOR2 and
two NAND2 in group 17 beside the host registers. From the ECO's plan report
(build/lmu_1500_status/reports/eco_status_plan.txt)::

    core group 21 (spare_21_flop, clock u_core_clock_mux.u_mux)
    host group 17 (spare_17_flop, clock u_host_clock_mux.u_mux)
    inverter group 23 (spare_23_0)
    request edge             net6198        driver rebuffer6198                  17.2 um from spare_21_6
    report valid             net6423        driver _090518_                      19.8 um from spare_23_0
    copy load                _067916_       driver _124537_                      15.7 um from spare_17_0
    STATUS select            _052635_       driver _111726_                      11.1 um from spare_17_2
    core scan link u_capture.stamp\[67\]$_DFFE_PP_ -> u_capture.stamp\[331\]$_DFFE_PP_
    host scan link u_host.burst\[45\]$_SDFFE_PP0P_ -> u_host.burst\[108\]$_SDFFE_PP0P_

Sign-off's frozen check against release 1.2's DEF::

    PASS  frozen       14 of 14 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=26

=============================================  ==========  ==========  ==========
figure                                         estimate    ceiling     measured
=============================================  ==========  ==========  ==========
nets rerouted (16 joined or cut, 10 new)       26          52          26
cells added, removed, resized, moved           0           0           0
=============================================  ==========  ==========  ==========

The layer-by-layer comparison of the two GDS files (``make status-gds-layers``) finds M1, V1, M2, V2, M3, V3,
M4 and V4 changed, as planned, and every other layer the same; V4 differs in 2 places, cuts from new M4 wires
onto existing M5 wires whose shapes stay::

    M4          40/0   differs: wiring and vias differ in 35 places (3.927 um2)
    V4          45/0   differs: wiring and vias differ in 2 places (0.001 um2)
    layers that differ: 8 of 45
    pass masks: M1 M2 M3 M4 V1 V2 V3 V4  differ, as planned

Timing
------

==========================================  ==================  ==================
                                            release 1.2         release 1.3
==========================================  ==================  ==================
sign-off, setup                             +25.1 ps            +25.1 ps
sign-off, hold                              +12.3 ps            +12.3 ps
rpt_valid output slack at SS                +105.7 ps           +63.5 ps
request edge to the holding flop, SS        (spare, tied)       +193.3 ps
holding flop to copy flop (666.6 ps bound)  (spare, tied)       +460.7 ps
hold at FF, worst new path                  (spare, tied)       +14.0 ps (scan link)
power at SS                                 287.96 mW           287.96 mW
static drop                                 18.2 mV, 2.89%      18.2 mV, 2.89%
==========================================  ==================  ==================

The worst setup and hold paths are release 1.2's own. rpt_valid's output slack is the project's timer on each
database's extraction (``status/paths.tcl``; 31.7 ps with the first mapping, below). Power and drop are
estimates on the SRAMs' abstract models, as for release 1.2.

What failed on the way
----------------------

* The first mapping stored each register's complement (six spares: an AOI22 per flop, and a NAND2 and an OAI22
  for the read) and tapped rpt_valid straight from the port's inverter. It routed clean and met timing, but the
  port's output slack at SS fell to 31.7 ps, and the proof against the RTL ended without an answer after 565 s
  (316 registers without partner). The checker pairs registers by name and polarity through its hints; trials
  on copies of the netlist (tools/README.rst, Release 1.3's proof) showed that both the names and the stored
  polarity had to agree. The second mapping stores values, takes rpt_valid's complement from a spare inverter
  beside the port's inverter, and the proof names the two flops after their registers. The review of the
  first mapping (design review, Metal-only ECO for REPORT_WAITING) asked for both.
* Routing on every signal layer. With the touched nets' wires destroyed and routed afresh on M2 to M7, the ECO
  changed M5, M6 and M7 in 10, 7 and 3 nets. The router is now held to M2 to M4 and the nets that only gain a
  pin keep their wires, so only their new branches are routed.
* The first frozen table listed the layers that change. Sign-off freezes the layers that the entry lists, so
  it failed on all of them; the entry now lists M6 to M9 and V5 to V9.
* The crossing entry named the holding flop by its output net, which sign-off's crossings check does not
  accept for a register (``fail unlisted/func: spare_21_flop (core_clk) to spare_17_flop (hclk)``). The entry
  names the flop.
* Sign-off takes twelve testbench runs at most, and the new test with three random starts made sixteen. The
  list runs the new test from one random start in place of the workload's second run, and ``make
  status-random-starts`` runs the four left out from random two-state starts in the simulator. It fails on an
  RTL whose copy is not cleared by the core reset.
* The floorplan check failed on the ECO database: fill counted in the density, and the linked spare flops were
  not in its list of scan flops. It now leaves fill out of the density and counts linked spares.
* The first whole sign-off run's record check failed because runs/signoff.csv had no row for the configuration
  yet; the figures were recorded with ``--record``.

Not checked
-----------

DRC ran on sign-off's draw of 100 of the 496 windows. The review ran the kit's deck on the 15 windows that held
the first mapping's wiring, in both GDS files, and found the same markers in both; the final mapping was not
run that way. The proof runs with the control rule off, so glitches on clock and reset nets are not proven.
