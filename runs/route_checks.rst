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
slvt       FAIL slvt_share: 4340 of 74293 standard cells are SLVT, 5.8% (at most 5.0%), with a 5% limit   2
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
