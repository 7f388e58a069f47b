Runs
====

Each row is one run of the flow that decided something; the record beside it gives the cause and the fix.
Timing is at SS with 5% OCV and the specification's uncertainties. Placement rows use placement estimates and
ideal clocks, routed rows extraction. Area is standard cells without taps and fillers.

=====================  ===============  =========  ==========  ========  ==========  =====  ===========
Record                 Stage reached    WNS (ps)   TNS (ps)    Hold      Overflow    DRC    Area (um2)
                                                               (ps)
=====================  ===============  =========  ==========  ========  ==========  =====  ===========
synthesis.rst          synthesis        -221 est.                                           8,574
placement.rst          placement        -86.6      -86.6       -3.9      none               9,745
placement.rst          placement        +23.9      0           -4.4      none               9,714
placement.rst          placement        +26.2      0           -12.3     none               9,721
clock_tree.rst         clock tree       +14.5      0           +10.2                        9,896
route.rst              routing failed                                    none               
route.rst              routed (24)      +22.6      0           -130.4    none        0      10,062
route.rst              routed (29)      +17.8      0           +4.7      none        0      11,155
signoff_first.rst      whole sign-off   +17.8      0           +6.1      none        0      11,139
signoff_final.rst      whole sign-off   +28.2      0           +5.9      none        0      11,187
signoff_final.rst      slack rerun      +19.4      0           +4.9      none        0      11,218
clock_tree.rst         routed, ECO      +11.0      0           +7.1      none        0      11,146
signoff_final.rst      whole sign-off   +16.6      0           +6.8      none        0      11,146
route_checks.rst       routed, ECO      +22.5      0           +7.0      none        0      11,150
closure.rst            whole sign-off   +28.3      0           +6.7      none        0      11,150
release_1.0.rst        whole sign-off   +28.3      0           +6.7      none        0      11,150
eco_offset.rst         first ECO patch  +6.5       0           -3.8      none        4,476
eco_offset.rst         ECO, routed      +18.9      0           +6.1      none        0      11,383
eco_offset.rst         whole sign-off   +24.4      0           +5.6      none        0      11,383
release_1.1.rst        whole sign-off   +24.4      0           +5.6      none        0      11,383
grade_1500.rst         trial, ECO       +6.4       0           +4.8      none        0      11,447
grade_1500.rst         layout 6, ECO    +20.2      0           +12.3     none        0      11,843
grade_1500.rst         whole sign-off   +22.0      0           +12.2     none        0      12,052
grade_1500.rst         whole sign-off   +25.1      0           +12.3     none        0      11,903
release_1.2.rst        whole sign-off   +25.1      0           +12.3     none        0      11,903
release_1.2.rst        whole sign-off   +25.1      0           +12.3     none        0      11,903
eco_status.rst         metal-only ECO   +19.9      0           +12.5     none        0      11,903
eco_status.rst         whole sign-off   +25.1      0           +12.3     none        0      11,903
release_1.3.rst        whole sign-off   +25.1      0           +12.3     none        0      11,903
power_1500.rst         trial, ECO       +21.6      0           +12.4     none        0      11,718
power_1500.rst         final, routed    +15.7      0           +8.5      none        0      11,906
power_1500.rst         whole sign-off   +17.5      0           +8.6      none        0      11,950
release_1.4.1.rst      whole sign-off   +17.5      0           +8.6      none        0      11,950
release_1.4.rst        whole sign-off   +17.5      0           +8.6      none        0      11,950
power_1500.rst         whole sign-off   +17.5      0           +8.6      none        0      11,950
release_1.4.1.rst      whole sign-off   +17.5      0           +8.6      none        0      11,950
area_1500.rst          first, ECO       +18.6      0           +8.3      none        0      11,934
area_1500.rst          77% trial, ECO   +6.4       0           +8.2      none        0      11,876
area_1500.rst          final, ECO       +14.9      0           +12.4     none        0      11,894
release_1.5.rst        whole sign-off   +14.1      0           +12.2     none        0      11,938
release_1.5.rst        whole sign-off   +14.1      0           +12.2     none        0      11,938
wide_1500.rst          first, routed    +2.5       0           +8.8      none        0      12,312
wide_1500.rst          final, ECO       +15.4      0           +8.4      none        0      12,135
release_1.6.rst        whole sign-off   +18.0      0           +7.7      none        0      12,179
release_1.6.1.rst      whole sign-off   +18.0      0           +7.7      none        0      12,179
=====================  ===============  =========  ==========  ========  ==========  =====  ===========

Rows up to the first routing use 24 lanes. The two rows before the last three are the second session's layout
(clock tree of run D in clock_tree.rst): the project's clock report, one corner a session, and the sign-off
command's whole run. The last three rows are the final layout (build stamp f1ef89ebc3cc), routed with the
constraints read again after extraction: the flow's own report, and the closure run of ``make signoff`` from a
fresh clone, and the release run of release 1.0 (commit 1e29e7d). drc_seeds.rst records three further DRC draws on
its GDS. The last four rows are release 1.1, the ECO for search offsets on that database: the first patch, whose
router left 4,476 violations in the host's corner, the final ECO stages' own report, the whole sign-off run with
``--record`` in the working copy, and the release run of commit e951d14 from a fresh clone (runs/release_1.1.rst). The four rows after them are the 1.5 GHz grade, lmu_1500 at 666.6 ps (runs/grade_1500.rst): the trial of
release 1.1's RTL with release 1.0's flow, the sixth layout's own report, its whole sign-off, and the whole
sign-off of the final layout (layout 8) with ``--record``; the last two include the spare cells in the area.
The last two rows are the release runs of release 1.2 from fresh clones: its first cut (commit cc06746), whose own
equivalence proof stayed undecided, and the signed-off commit 0dcda03 (runs/release_1.2.rst). The two rows after them are
release 1.3, the metal-only ECO for REPORT_WAITING on release 1.2's database (runs/eco_status.rst): the
project's clock report on the ECO database (one corner a session), and the whole sign-off run with
``--record`` in the working copy. The area counts release 1.2's cells, spares included, since no cell changed.
The row after it is the release run of release 1.3 (commit 31826ff) from a fresh clone (runs/release_1.3.rst).
The next four rows are release 1.4, the low-power re-implementation (runs/power_1500.rst): the first trial layout
after its ECO stage, the final routed database in the flow's reading, the whole sign-off run with ``--record`` in
the working copy (SIGNOFF OPEN on the power run's name), and the release run of commit d13ffba from a fresh clone
(runs/release_1.4.rst), which ended SIGNOFF FAIL under the release bars on the same items. The last two rows are
release 1.4.1 on the same database: the whole sign-off run with ``--record`` in the working copy, once the locked
limits named the workload as the testbench does, SIGNOFF PASS at 121.97 mW and 1.19% of static drop
(runs/power_1500.rst, Sign-off's figures), and the release run of commit e875b81 from a fresh clone, SIGNOFF PASS
under the release bars (runs/release_1.4.1.rst). The last five rows are release 1.5, the compact outline
(runs/area_1500.rst): the first compact layout after its ECO stage, the 77% trial outline, the final database in
the flow's reading, the whole sign-off run with ``--record`` in the working copy, SIGNOFF PASS at 41,870 um2,
121.42 mW and 1.09% of static drop, and the release run of commit acdb018 from a fresh clone, SIGNOFF PASS under
the release bars (runs/release_1.5.rst). The three rows before the last are release 1.6, the wide capture banks
(runs/wide_1500.rst): the first layout with release 1.5's clock tree after routing, the final database in the
flow's reading, and the whole sign-off run with ``--record`` in the working copy, SIGNOFF PASS at 108.74 mW and
0.98% of static drop (runs/release_1.6.rst). The last row is release 1.6.1, release 1.6's database with a wider
testbench: the release run of commit 662aedf from a fresh clone, SIGNOFF PASS under the release bars with the
mutants check at 29 of 30 (runs/release_1.6.1.rst).
``floorplan_check.rst`` and
``early.rst`` record the floorplan check on a damaged layout and the early
sign-off runs.

Cell counts at 29 lanes
-----------------------

=================================  ========  ===========
Step                               Cells     Area (um2)
=================================  ========  ===========
synthesized (with 42 macros)       66,122    26,670 total
after scan insertion               66,080    10,394
placed                             70,179    10,724
after the clock tree               70,736    10,861
routed                             74,361    11,155
=================================  ========  ===========

The core is 299.86 x 147.96 um (548 rows) and the die 304.18 x 152.28 um, at 63.0% starting utilization. The
placed design reads setup WNS +25.8 ps and TNS 0 at SS, and SLVT is 7.0% of the placed cells.
