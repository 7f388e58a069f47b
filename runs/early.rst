Early sign-off on the placed design
==================================

``make early`` runs the sign-off command with ``--early`` on ``build/lmu/place.def`` and writes to
``build/signoff/lmu.early``. It judges the constraints of both modes at every corner with ideal clocks, and the
tap rule.

Cause and fix
-------------

The first runs found inputs without a delay in each mode::

    fail input_delay/func: 17 inputs have no set_input_delay: scan_clk, scan_in[0], scan_in[10], ...
    fail input_delay/shift: 4 inputs have no set_input_delay: core_clk, core_rst_n, hclk, pps

In functional mode scan_clk is now held at 0 by case analysis and the scan inputs get half a period of their
chain's clock, as the scan outputs already had. In shift mode core_clk and hclk are held at 0, and pps and
core_rst_n get the tester's budget like every other data input.

The configuration as it stands names no macro, so every check stops at the unknown SRAM cells
(``ODB-0092 unknown library cell referenced (fakeram_256x64)``). It also gives no budget for rpt_ready, for the
scan ports in functional mode, for the scan_clk uncertainty or for the ports in shift mode, which the ``sdc``
check fails. A copy of the configuration with the two macros and those entries added was used for the runs
below.

Results
-------

============================  ======  ===========  ===========  ==========  ========================
Run                           lock    placement    constrained  exceptions  sdc
============================  ======  ===========  ===========  ==========  ========================
configuration as committed    pass    error        error        error       error
macros named                  pass    pass         fail         pass        fail (port budgets)
SDC mended                    pass    pass         pass         pass        fail (port budgets)
port budgets added            pass    pass         pass         pass        pass
============================  ======  ===========  ===========  ==========  ========================

The first three rows were run on a small throw-away netlist with the block's ports and macros, before the RTL
was in. The last run, on the placed RTL, ended ``SIGNOFF PARTIAL`` with 13 exceptions over 1,787 endpoints and 51,168 endpoints timed.

Not checked
-----------

An early run judges no slack, no legal placement and no clock latency.
