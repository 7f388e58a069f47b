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
