Scan shift, four-state run and equivalence of the routed netlist
================================================================

The routed database of ``lmu`` (74,361 cells, 42 SRAM macros, LANES = 29) was written out as a netlist and
checked three ways: a scan shift through all 16 chains, a four-state simulation of the control outputs after
reset, and a proof of the routed netlist against the RTL. The routed database was newer than every RTL file, so
the layout was not rebuilt. All runs used four threads.

========================  ==========  =========  =============================================================
Make target               Result      Wall time  Run on
========================  ==========  =========  =============================================================
``scan-shift``            pass        4 s        routed netlist, 1,130 scan_clk cycles at 10 ns
``xprop``                 fail        10 s       RTL (fail), synthesized netlist (pass), routed netlist (fail)
``equivalence``           pass        46 s       routed netlist against the RTL, whole design in one job
========================  ==========  =========  =============================================================

Scan shift
----------

The testbench holds test_mode and scan_en at 1 and core_clk and hclk low, and shifts a random pattern into
every scan_in for the longest chain plus 128 cycles. For each chain it finds the one offset at which scan_out
repeats the pattern, and compares it with the chain length that placement reports. Every SDFH flop has only
QN, so a chain of odd length returns the complement. All 16 chains have their reported length and the
expected polarity, and the lengths add up to the 12,667 scan flops of the netlist.

==========  ========  =========  ========  ========
Chains      Clock     Length     Count     Inverted
==========  ========  =========  ========  ========
0 to 14     core_clk  777        5         yes
0 to 14     core_clk  778        10        no
15          hclk      1,002      1         no
==========  ========  =========  ========  ========

Bad input. In a copy of the routed netlist the SI pin of ``u_bins.engine_read_data[11]`` was joined to the
SI net of the flop before it, which takes ``u_bins.engine_read_data[6]`` out of its chain. The target failed::

    ERROR: tests/scan_shift_tb.sv:162: chain 11: 777 flops shift, the flow reports 778
    1130 cycles shifted, 1 chains failed

Four-state run
--------------

Both resets are asserted from power-up for their minimum lengths (24 core_clk cycles and 2 hclk cycles).
After that one job is submitted and filled on all four sites, rpt_ready toggles at random, the host makes an
ERROR transfer and reads STATUS, a pps edge arrives, and each reset is applied once more in mid-traffic. From
the release of each reset on, sout_valid, rpt_valid, rpt_last and scan_out are sampled at every core_clk
edge, and hreadyout, hresp and scan_out at every hclk edge. The run lasts 19,225 core_clk cycles and sends
one report of five words. The design's assertions are switched off until the core reset has passed its
synchroniser, because before that their disable condition is unknown.

==========================  ===================  ==========================================================
Design                      Unknown samples      Result
==========================  ===================  ==========================================================
RTL                         0                    fail: assertion ``count_steps`` after each core reset
synthesized netlist         0                    pass
routed netlist              24,889               fail: scan_out unknown in functional mode
==========================  ===================  ==========================================================

RTL. No control output is unknown, but the assertion ``count_steps`` in ``lmu_timebase`` fails in the first
cycle after each release of the core reset (20.35 ns and 14,032.25 ns)::

    ERROR: rtl/lmu_timebase.sv:84: [ProcAssertFail] concurrent assertion failed
           Time: 20350  Scope: xprop_tb.dut.u_timebase.count_steps

The synchronised reset falls at a clock edge, so the attempt that starts at that edge is not disabled, because
``disable iff`` reads the current value of the reset. The count did not step in that cycle, as the reset was
still sampled high. The simulator follows the standard here, while Verilator reads the sampled value and
passes, so the bench never showed it. A short test gave the same failure in the simulator and a pass in
Verilator. The fix belongs in the RTL: the antecedent must also require ``!reset`` (sampled), so that the
attempt in the release cycle is vacuous.

Routed netlist. The layout connects each scan_out to the QN of the last flop of its chain, so in functional
mode scan_out follows that register. The interface specification (Ports) states that scan_out is 0 in
functional mode. Chains 9 and 11 to 14 end on data registers without a reset, so those bits stay unknown for
the whole run::

    ERROR: tests/xprop_tb.sv:116: scan_out is 1xxxx1x111111111 at 21090, core_clk edge

============  ====================================
scan_out      last flop
============  ====================================
9             ``u_job_control.slot_burst[275]``
11            ``u_timebase.armed_value[31]``
12            ``u_leading_edge.stamp_low[86]``
13            ``u_leading_edge.difference[30]``
14            ``u_leading_edge.difference[14]``
============  ====================================

Either the stitching gates each scan_out with scan_en (an AND2 at the chain end, which the RTL's constant 0
matches in functional mode), or the interface specification must say that scan_out carries the last flop of
its chain. The synthesized netlist has no chains yet and passes.

Bad input. In a copy of the RTL the reset of ``fill`` in ``lmu_formatter`` was removed. The report FIFO then
never shows a word, rpt_valid stays unknown, and no report arrives::

    ERROR: tests/xprop_tb.sv:116: rpt_valid is x at 21090, core_clk edge
    60445 core_clk cycles, 0 report words, 0 reports, 60393 unknown control outputs

Removing the reset of rpt_valid and the skid flag alone did not fail, because the skid buffer loads known
values within a few cycles of reset, which is what the check should accept.

Equivalence
-----------

The reference is the RTL without scan_out, and the candidate is the routed netlist with the scan_out ports
removed. scan_en is held at 0, test_mode is left free, and core_clk, hclk and scan_clk are all listed as
clocks. The reference holds an x in the cases without a default, so an x of the reference may take any value.
Glitches on clocks and resets are not judged. The proof is guided by the inner stages of a second synthesis
run, whose netlist was compared with the flow's and is the same byte for byte.

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
    free (not paired one to one), assuming inputs held at constants: scan_en=0 ... boxes, compared at their
    pins alone: 42

=====================================  ============================  =================================
Job                                    Verdict (exit code)           Wall time
=====================================  ============================  =================================
without the stages                     INCONCLUSIVE (2)              13 min 10 s
with the stages                        EQUIVALENT (0)                29 s (46 s with the synthesis)
with the stages, damaged netlist       INCONCLUSIVE (2)              14 min 0 s
=====================================  ============================  =================================

The proof compared 142 output bits and 2,062 macro pins. The reference has 12,962 register bits and the
netlist 12,672. The 290 bits without a partner are registers whose values nothing reads, such as
``u_passthrough.west_count[63:32]``, which synthesis removed.

Without the stages the checker found no relation between the registers and stopped with no answer. The whole
design fits one job with the stages, so the proof is not split by unit.

Bad input. In a copy of the routed netlist the NAND2 ``_075882_`` was replaced by an AND2. The checker reported
16 points that differ, named ``u_host.desc_job_id[2]`` as a suspect, and ended with exit code 2, which the
target counts as a failure.

Not checked
-----------

The simulations have zero delay, so hold in shift mode is left to timing analysis. Capture cycles of scan
(scan_en low in test mode) were not simulated. The four-state run covers one job and does not aim at coverage.
The equivalence proof holds for scan_en at 0 only, and takes the SRAM macros at their pins.

Rerun on the final layout
-------------------------

After scan_out was gated by scan_en and given a port buffer (commit f1d278f), the three checks were run again on
the new routed netlist: ``scan-shift`` passed with all 16 chains at their reported lengths, ``xprop`` passed on
the RTL, the synthesized netlist and the routed netlist with no unknown control output in 19,225 core_clk
cycles, and ``equivalence`` ended EQUIVALENT (exit 0) with scan_en held at 0.

Hold-buffer share
-----------------

``make hold-share`` (scripts/hold_share.tcl) sums the area of the buffers that hold repair inserted, which the
repair names hold followed by a number, over the standard-cell area without fill, decap, taps and macros. On the
final layout of commit f1d278f::

    hold buffers 3748, 303.2 um2 of 11187.2 um2 standard-cell area, 2.71% (limit 6.0%)

With the limit set to 2% (HOLD_SHARE_LIMIT=2) the target failed with exit 1, as it must. The count rests on the
repair's naming; a hold buffer renamed by a later step would be missed.

Second session: the final layout
--------------------------------

Rerun on the netlist of the ECO stage's database of the layout with the clock tree of run D
(runs/clock_tree.rst), commit 295350b, four threads each:

========================  ==========  =========  =============================================================
Make target               Result      Wall time  Run on
========================  ==========  =========  =============================================================
``scan-shift``            pass        4 s        final netlist, 1,130 scan_clk cycles, 0 chains failed
``xprop``                 pass        17 s       RTL, synthesized and final netlists: 19,225 core_clk cycles,
                                                 one report of 5 words, 0 unknown control outputs each
``equivalence``           pass        66 s       final netlist against the RTL (exit code 0)
``hold-share``            pass        2 s        hold buffers 3,875, 316.9 of 11,146.1 um2, 2.84% (limit 6%)
``check-floorplan``       pass        5 s        floorplan and placed DEF, 16 chains of 777 to 1,002 flops
========================  ==========  =========  =============================================================

Four-state run with two jobs and a scan capture
-----------------------------------------------

The four-state run now submits two jobs on one channel. The second descriptor is written as soon as the first
has been taken, so both job slots are busy at once (STATUS SLOT_BUSY reads 3) and the report stream carries two
reports, which must arrive in submission order (job ids 0x5A and 0xA6). After both reports the resets are applied
again as before. Then core_clk and hclk stop low, test_mode rises and the chains are exercised at 10 ns:

#. a random pattern is shifted in for 1,024 scan_clk cycles, more than the longest chain (1,002 flops),
#. one capture edge is given with scan_en at 0,
#. the complement of the pattern is shifted in while the first capture is unloaded,
#. a second capture edge is given, and its result is unloaded.

With the complement every scan flop captures once from each value, so the core reset synchroniser is released
in one of the two captures wherever placement put it in the chains. On the final netlist the core reset was
inactive in the first capture and asserted in the second. The RTL and the synthesized netlist have no chains,
so there the same sequence runs the logic on scan_clk with every clock gate open and scan_out at 0.

Each output is classed by what the interface specification (Ports, Report stream, Registers) defines for it.
Data outputs are checked only in functional mode, because in test mode they carry chain contents, which the
unloads already show.

===================================  =======  ==================================================================
Output                               Class    Checked
===================================  =======  ==================================================================
sout_valid, rpt_valid, rpt_last      control  known at every core_clk edge after the core reset is released, and
                                              at every scan_clk edge from the first capture on
hreadyout, hresp                     control  known at every hclk edge after hresetn rises, and at every scan_clk
                                              edge from the first capture on
scan_out                             control  0 at every functional edge, known right after each capture and at
                                              every scan_clk edge of the unloads
sout_data, sout_site, sout_chan      data     known at every core_clk edge, because they follow the west bus,
                                              which the testbench drives
rpt_data                             data     known while rpt_valid is 1
hrdata                               data     known at the end of every read that completes with OKAY
===================================  =======  ==================================================================

The first load is not checked, because it shifts the functional state, including registers without a reset,
through the output flops.

The macros are held off in test mode, and the interface specification does not say what they return then. The
testbench forces the output of every macro model to 0 once test_mode is 1 (a bind on both models), so that an
unknown value after a capture comes from the logic alone. Without the force the final netlist failed with 168
unknown scan_out samples, because in each capture 128 bits of ``u_capture.group_data``, the registers that take
the capture banks' read data, loaded the unknown output that the bank models held.

Results on the final layout of commit 747c64c, four threads. The routed netlist is the one written from the ECO
stage's database, and a fresh write from that database is the same byte for byte.

::

    xprop rtl: pass
    31600 core_clk cycles, 3074 scan_clk cycles, 2 captures, 10 report words, 2 reports, 0 unknown control outputs, 0 unknown data outputs
    xprop synth: pass
    31600 core_clk cycles, 3074 scan_clk cycles, 2 captures, 10 report words, 2 reports, 0 unknown control outputs, 0 unknown data outputs
    xprop route: pass
    31600 core_clk cycles, 3074 scan_clk cycles, 2 captures, 10 report words, 2 reports, 0 unknown control outputs, 0 unknown data outputs

======================  ===========================  ============================  ==========
Design                  Before (one job, no scan)    Now                           Wall time
======================  ===========================  ============================  ==========
RTL                     pass, 19,225 cycles          pass, 31,600 + 3,074 cycles   2.4 s
synthesized netlist     pass, 19,225 cycles          pass, 31,600 + 3,074 cycles   8.2 s
routed netlist          pass, 19,225 cycles          pass, 31,600 + 3,074 cycles   9.6 s
======================  ===========================  ============================  ==========

The whole target took 22 s. Cycles are core_clk cycles, plus scan_clk cycles in test mode.

Bad inputs. In a copy of the final netlist, input A of the NOR2 ``_119450_``, which clears
``u_formatter.fill[0]`` from the core reset synchroniser, was tied to 0, and the copy was given to the target
as the routed netlist (``XPROP_DESIGNS=route xprop_sources_route=...``). The target failed with exit code 2::

    ERROR: tests/xprop_tb.sv:146: rpt_valid is X at 21090, core_clk edge
    525 core_clk cycles, 0 scan_clk cycles, 0 captures, 0 report words, 0 reports, 991 unknown control outputs, 9 unknown data outputs
    FATAL: tests/xprop_tb.sv:149: stopped at 1000 unknown outputs

The run stops at 1,000 unknown outputs, because the same copy took 7 minutes to reach the end of the run without
that limit. For the capture a copy of the testbench forced the D pin of ``u_formatter.rpt_valid`` in the final
netlist to x for the first capture edge only. The run failed with exit code 1 and 4 unknown control outputs.
rpt_valid was unknown right after the capture (33,654 ns), rpt_last when the value passed it on its chain, and
scan_out when it reached the end of the chain.

Not checked. The forced 0 on the held-off macros means that a macro output reaching a control register in test
mode is not judged. One pattern and its complement are applied, which does not aim at coverage, and the
simulations have zero delay, so hold in shift and capture is left to timing analysis. The load length of 1,024
cycles must stay above the longest chain, which ``make scan-shift`` reports, or the flops nearest scan_out keep
their functional state through the capture.
