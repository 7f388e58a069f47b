First synthesis at 24 lanes
===========================

The first synthesis of the full RTL (``LANES`` = 24) ran with the slow libraries of all three flavours, the
register policy that keeps every register of the RTL, and ``constraints/func.sdc``. The pass-through module was
not yet in the repository for the first two runs, so a four-stage register bank with its ports stood in for it
there. The last run below has the committed RTL.

Cause and fix
-------------

The first run reported the clock missed by 221 ps, and the synthesis relaxed the whole clock for it::

    FLOW-040 59222 cells, 11689 of them registers, area 25772.8; the clock of 741 ps is missed by 221 ps
    FLOW-046 the latest path runs from hresetn to u_host.u_host_reset_sync.stage[0]$_DFF_P_/D

hresetn is timed as an hclk input with 1.1 ns outside, and it also feeds the synchroniser that carries the host
reset into core_clk. The core_clk to hclk bound of one core period then applied to that port, with its 1.1 ns
input delay inside it. The SDC now bounds hresetn into core_clk by its hclk budget plus one core period.

The second run missed by 17 ps from ``u_formatter.rpt_last`` to the ``rpt_last`` port. Before the clock tree the
synthesis counts an output from the clock source, so the tree's depth was taken from the 370 ps report budget.
The port budgets of the specification count from the mean clock arrival at the registers, so the synthesis
script sets a clock latency of zero, and the tree no longer counts on port paths.

Results
-------

======================  ===========  ========  ==========  =================  =========
Run                     Cells        Flops     Area (um2)  Estimate vs clock  SLVT
======================  ===========  ========  ==========  =================  =========
hresetn unbounded       59,222       11,689    25,772.8    missed by 221 ps
port latency counted    59,544       11,689    25,778.4    missed by 17 ps
both fixed              59,369       11,689    25,770.8    met, 6 ps spare    9.2%
committed RTL           59,840       11,713    25,773.0    met, 1 ps spare    8.0%
======================  ===========  ========  ==========  =================  =========

The area includes the 42 macros by their Liberty area (17,199 um2). The standard cells of the last run take
8,574 um2 before scan and 9,428 um2 after the scan flops are swapped in, which is the area that sizes the core. SLVT is counted over
standard cells and stays well under the 25% limit.

Not checked
-----------

The synthesis estimate is not sign-off timing, and no equivalence run was made on this netlist.
