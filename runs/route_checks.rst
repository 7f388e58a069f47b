Checks of the final database, the ECO stage and the clock report
================================================================

Run in the second session on the final database (ECO stage) of the layout with the clock tree of run D
(runs/clock_tree.rst). Each check was also run once on a spoiled input and seen to fail.

``make check-routed`` (scripts/check_routed.tcl and the router's report)
------------------------------------------------------------------------

On the final database::

    pass constraints_match: 0 object queries of the functional constraints match nothing
    pass endpoints_constrained: 0 of 40179 endpoints have no required time
    pass macros_legal: 42 macros, 0 faults
    pass supplies_connected: 0 of 337420 supply pins are on no supply net of their kind
    pass nets_routed: 0 nets of two pins or more have no wire, 84029 have
    pass slvt_share: 4340 of 74293 standard cells are SLVT, 5.8% (at most 25.0%)
    pass shift_constraints_match: 0 object queries of the shift-mode constraints match nothing
    check_routed: pass
    pass router_clean: the router's report of the final routing lists no violation

Each spoiled input (``BREAK=...`` spoils the loaded design in memory; the router's report was replaced by a
non-empty one in a scratch build folder; the SLVT limit was set to 5% by ``SLVT_LIMIT_PCT``):

=========  ===========================================================================================  ======
Input      Result                                                                                       Exit
=========  ===========================================================================================  ======
sdc        FAIL constraints_match: {check_routed_spoiled.sdc: get_ports no_such_port}                   2
endpoint   FAIL endpoints_constrained: 1 of 40179 endpoints have no required time: {hrdata[0]}          2
macro      FAIL macros_legal: bank 0 of the bins is PLACED and overlaps bank 1 (moved by 1 nm)          2
supply     FAIL supplies_connected: 1 of 337420 supply pins are on no supply net: _075630_/VDD          2
wire       FAIL nets_routed: 1 nets of two pins or more have no wire: _000001_                          2
router     FAIL router_clean: eco_drc.rpt is missing or lists violations                                2
slvt       FAIL slvt_share: 4340 of 74293 standard cells are SLVT, 5.8% (at most 5.0%)                      2
=========  ===========================================================================================  ======

The first form of the constraint check looked for the calling file in the Tcl frame and missed the spoiled
query, because the reader evaluates a constraint file as text; it now counts every query made while a project
file is read and not from inside a procedure, and the spoiled input fails.

``make check-slack`` and ``make clock-report``
----------------------------------------------

Four sessions (SS and FF, func and shift) of scripts/clock_report.tcl; worst slack on the final database::

    pass lmu:slack:setup/func/SS: 11.0 ps       pass lmu:slack:hold/func/SS: 25.3 ps
    pass lmu:slack:setup/func/FF: 181.7 ps      pass lmu:slack:hold/func/FF: 7.1 ps
    pass lmu:slack:setup/shift/SS: 7209.6 ps    pass lmu:slack:hold/shift/SS: 25.3 ps
    pass lmu:slack:setup/shift/FF: 7564.0 ps    pass lmu:slack:hold/shift/FF: 7.1 ps

Spoiled inputs:

* skew_table.py with the SS report's register mean set to 320 ps: ``FAIL nominal_insertion`` and
  ``FAIL offset_span``, exit 1.
* skew_table.py on the real reports with an empty pending list: ``FAIL sram_offsets``, exit 1 (with
  signoff/pending it reports the miss as pending and exits 0).
* skew_table.py with the SS report cut after its fifth line: "no heading or no slack line; the report is cut
  short", exit 1.
* check_slack.py with the FF functional report's hold set to -3 ps: ``FAIL lmu:slack:hold/func/FF``, exit 1.

ECO stage (flow/eco.tcl)
------------------------

On this layout the stage found no miss (setup 11.0 ps, hold 7.1 ps over both modes at SS and FF) and passed the
routed database unchanged. Its repair branch was run once in a scratch build with the hold threshold raised to
10 ps: it added 781 cells, legalised them with every other cell locked, rerouted incrementally with no router
violation, and read hold 9.4 ps and setup 11.0 ps afterwards. That forced result is not the final layout.

CI
--

``.ci/run`` in a fresh clone of commit 576108a, with an empty HOME and an empty build folder, 2026-12-23:
``ci: 12 passed, 0 failed`` in 13 minutes 24 seconds (model, tables, cases, function, flow through the ECO
stage, routed, slack, clocks, equivalence, hold, floorplan, early). The regenerated skew table differed from the
committed one only in the commit named in its heading.

Third session: constraints after extraction, port references and the skew table
-------------------------------------------------------------------------------

The routing stage used to read its constraints once, before any wire existed, so its port budgets counted from
the register nearest the mean of the unwired tree (``_000000000004f173_p_Pin`` on the second session's layout)
while sign-off, which reads them after extraction, counted from another (``_00000000000579fa_p_Pin``). A probe on
the routed database showed that reading the constraints again replaces the port delays rather than adding to
them (one ``set_input_delay -max`` and one ``-min`` a port in the written SDC), and moved the arrival at
``u_passthrough.west_valid`` by 1.1 ps. The routing stage now reads both modes again after the global-route
estimate and after extraction, and the ECO stage after each extraction (``reread_constraints`` in
flow/setup.tcl). On the same placement the routed setup WNS went from +11.0 to +22.5 ps and hold from +7.1 to
+7.0 ps (both modes, SS and FF, flow report); the ECO stage still found no miss.

The constraint-match check judges the object queries that the constraint files make themselves. It does not
judge the queries made inside the sign-off helper's procedures, which find the registers of a clock and may
rightly find none for one corner. What those procedures return is now checked instead: every port delay that
the constraints set, written back out by the timer, must name a reference register (``port_budgets_referenced``
and ``shift_port_budgets_referenced``). With the tree marked as not built, so that the helper falls back to the
ideal clock (``BREAK=reference``)::

    FAIL port_budgets_referenced: 540 of 540 port delays of the functional constraints have no reference
         register: {haddr[0]} {haddr[0]} {haddr[10]} {haddr[10]} {haddr[11]}
    FAIL shift_port_budgets_referenced: 544 of 544 port delays of the shift-mode constraints have no
         reference register: core_rst_n core_rst_n {haddr[0]} {haddr[0]} {haddr[10]}

The first form of the shift-mode check failed on the real database too, because the functional constraints,
read first in the same session, hold scan_clk at 0 and leave the tester's reference register unclocked. The
check now lifts that case analysis before it reads the shift-mode constraints.

``make clock-report`` now writes the table into build/ and fails when it differs from the committed
doc/skew_table.rst; ``make skew-table`` renews the committed one. The table names its layout by the first 12
characters of the stamp of the flow's inputs (build/lmu/eco.sum), so that a rebuild of the same inputs gives the
same file. The derived SRAM window (specification, SRAM offset window) replaced the window of 85 to 95 ps.
Spoiled inputs on the scratch build of this layout:

* the FF report's input hold of replica bank 1 set to 15 ps: ``FAIL sram_window_basis: this layout allows
  offsets from -100.0 to -93.4 ps at SS``, exit 1;
* the SS arrival of capture bank 3 made 40 ps later: ``sram_offsets`` reports 1 SRAM outside the window
  (-43.1 ps), pending while the row stood and FAIL once it was removed.
