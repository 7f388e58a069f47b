ECO for search offsets
======================

The ECO adds a search offset for each site (specification, ECO for search offsets) to the final database of
release 1.0 (build stamp f1ef89ebc3cc). ``make offset`` builds release 1.0 by its own rules, applies
eco/offset.patch to a copy of the RTL and testbench under build/lmu_offset/src, synthesizes the copy with
release 1.0's settings and runs the ECO stages in eco/. The figures below are those of the ECO database in the
working copy, from ``make signoff SIGNOFF_FLAGS=--record`` (SIGNOFF PASS, 30 checks, and every own script
passing) at build stamp 9833c04e1b14. A later change to the ECO's make include moved the stamp to b0fe72bdb92f with
a byte-identical routed DEF; runs/release_1.1.rst repeats the figures from a fresh clone.

What the patch changed
----------------------

Six RTL files and the testbench. The RTL adds 203 registers: the OFFSET01 and OFFSET23 staging registers (36)
and the descriptor slot's offsets (36) in ``lmu_host`` with ERROR bit 4, the two job records' offsets (72) in
``lmu_job_control``, the read offset (9) in ``lmu_correlator``, the engine's copy of the offsets (36), bit 14 of
each arrival (4) and bit 15 of the arrival difference (1) in ``lmu_leading_edge``, and the FIFO's bit 14 of each
arrival (8) in ``lmu_formatter``. Synthesis gives 67,786 cells against release 1.0's 66,122, most of the
difference being re-mapping elsewhere, which the ECO does not take.

The testbench patch stages the two offset registers with every job, gives the workload random offsets, adds
offsets 0, 1, 34, 289 and mixed ones to the edges run, the range check and read-back to the registers run, and a
round of jobs with every offset at 289 after captures in test mode, which reads samples 768 to 1,023 of every
capture bank of both slots. A run from a random start (``+verilator+seed+4``) is kept; the assertions of
``lmu_job_control`` wait for the reset to act. The four-state bench reads its shift length from the chain report.

Cones
-----

A random simulation of both synthesized netlists (4,096 vectors) found 248 endpoints whose function differs;
with the endpoints of the new registers and those that read one, 277 endpoints changed. Their cones hold 1,756
cells of the new netlist. Two endpoints that the simulation missed (the address-phase decode of the two new
register words) were found by the first equivalence run of the imported netlist against the patched one, and
the second round proved the two equal.

===============================================  ==========  ==========
figure                                           estimate    measured
===============================================  ==========  ==========
cells added (cones, new flops, scan links)       2,365       2,392
cells removed (old cones read by nothing else)   251         261
cells moved, resized                             0           0
nets rerouted                                    3,978       4,580
===============================================  ==========  ==========

Measured figures are sign-off's frozen check; the estimates and ceilings are in the specification (ECO for
search offsets, Targets). The repair stage's buffers and resized cells make up the difference in cells added.

Timing
------

==========================  ==================  ==================
                            release 1.0         ECO
==========================  ==================  ==================
flow, setup (SS)            +22.5 ps            +18.9 ps
flow, hold (FF)             +7.0 ps             +6.1 ps
sign-off, setup             +28.3 ps            +24.4 ps
sign-off, hold              +6.7 ps             +5.6 ps
core_clk register mean SS   296.4 ps            297.6 ps
register spread SS          17.5 ps             24.9 ps
SRAM offsets SS             -80.4 to -89.5 ps   -81.0 to -90.8 ps
hold-buffer share           2.84%               2.77%
==========================  ==================  ==================

What failed on the way
----------------------

* Cones compared by structure. A one-constant change in the leading-edge engine made 10,473 endpoints differ,
  because flat synthesis maps unchanged logic differently from run to run. The comparison is by function.
* The equivalence checker as the list of differences. It stops once it has found differences by simulation and
  leaves the other points unproved (27,000 undecided), lists sixteen of them by default, and gives no answer
  while a register has no partner. The random simulation makes the list, and the checker proves the result in
  rounds.
* The check netlist with its scan path. Scan links read synchroniser stages that the patched netlist lacks, and
  open scan inputs were refused, so the check netlist ties them low; the control rule is off, as in the
  equivalence target, for the buffers ahead of macro enables.
* The first patch. It loaded the descriptor slot on the new submit condition and widened the arrival vectors, so
  the slot's 371 registers and the FIFO's arrival bits changed their logic or their flattened names: 764
  endpoints, 2,789 cells, and 4,476 router violations where the new cells crowded the host's corner. The patch
  keeps release 1.0's slot load (a submit refused for its offsets loads the empty slot and raises no request)
  and gives bit 14 registers of their own: 277 endpoints, 1,756 cells and a clean route.
* Hold on scan links. A new flop between two chained flops left pps_last's scan input at -3.0 ps after routing,
  with no touched net to pad, and release 1.0's ECO stage then padded 701 start endpoints. Each link now passes
  a buffer of its own, and the repair keeps 15 ps of hold on placement estimates.
* Scan flops are wider than plain ones: 118 overlaps after the swap. The scan stage legalises the new cells again.
* The resizer legalised around the cells that it sized and moved 28 start cells by up to 0.1 um, which the
  frozen placement check failed. Start cells are locked for the whole repair stage.
* 25 new flops on one clock leaf delayed it by 3.7 ps and took pps_last's hold from 7.0 to 2.5 ps. A leaf takes
  three new sinks at most. The farther leaves and four new loads on a start register (``step[3]``, fanout 6 to
  10) then cost 13 ps of setup on ``pair_stamp``; setup repair to a 20 ps margin won it back (+22.1 ps).
* New cones read ports before their input buffers, which sign-off's electrical check failed on 37 ports
  (port_buffers). The import takes a port's net past its buffer and hold padding.
* The first release run from a fresh clone failed: the frozen table's start, release 1.0's final DEF, is built by
  ``make gds`` and ``make offset`` did not ask for it, and the committed Liberty views were stale. The checks on
  the ECO database ran release 1.0's targets with ``make -o`` on the ECO's database, which keeps make from
  rebuilding it, but ``-o`` does not reach the sub-makes of the hand-off targets: one of them rebuilt the ECO's
  folder by release 1.0's stage rules, and the views, built by the earlier abstracts target, were never renewed
  after the last layout change. Release 1.0's stage rules now do not exist for the ECO's folder at all,
  ``make offset`` builds release 1.0's GDS first, and everything derived from the ECO's database is removed when
  it is rebuilt.
