Release 1.6.1
=============

Release 1.6.1 is release 1.6's RTL and database (routed DEF md5 7f48be8f) with a wider testbench, so that the
mutants check of sign-off passes whichever of its two draws a run takes. The locked testbench, its patch of release
1.3, the generator of the locked cases, the model and every limits file are unchanged, and so are the workload run
and the record.

Testbench
---------

The derivative's testbench is the locked one with release 1.3's patch and wide/bench.patch, which adds a follow-on
part to two runs. After its own cases, ``products`` and ``timebase`` start again from both resets and play cases of
the derivative's own generator (wide/tests/gen_cases.py, committed cases in wide/tests/cases). The other ten runs,
the workload among them, take the same path through the testbench as before, and the twelve runs keep their
arguments. The follow-on parts are judged by the checks that the testbench already has. tb/README.rst gives their
traffic.

=============  ======================================================================================================
part           traffic
=============  ======================================================================================================
``products``   two epochs of two jobs taken before either captures, so that they stand in both slots, capturing one
               channel one sample apart (every bus sample is even in one buffer and odd in the other). The small
               samples are drawn until the model moves the report of every site for each one-bit fault of the even
               or odd samples in either bank of the site, and until the slot 1 job's site 0 report moves when a
               group that starts on an odd index reads one macro in two cycles in a row. Offsets of 0 and 289
               bring every sample of every buffer into a search
``timebase``   sixteen epochs with jobs in both slots whose starts and deadlines lie just below and above the
               carries into bits 16, 32 and 48 of the count, and one with Ts of 65,515 cycles
=============  ======================================================================================================

The whole bench took 23.3 s of simulation in sign-off's function run below (17.9 s before), with the mutation runs
beside it on the same machine; its budget is 40 s. The products run grew from 63,116 to 129,302 core cycles and
timebase from 102,174 to 282,335. The workload still gives ``FIGURE correlation_cycles 3101`` and 29 lanes.

Survivors at the ports
----------------------

Sign-off's two draws (below) hold five survivors of the old testbench between them. Each was tried at the ports.

========  =========================================================  ============================================
survivor  mutant                                                     result
========  =========================================================  ============================================
6         ring 2's older operand not cleared in IDLE (replica)       no port can show it (below)
15        capture bank 8's clock gate on the inverted clock          caught, products follow-on
19        bit 32 of slot 1's start stuck at 1 in the start compare   caught, timebase follow-on
24        bit 17 of slot 1's holding register of site 3 stuck at 0   caught, products follow-on
29        the word swap taken on every held read (draw B only)       no port can show it (below)
========  =========================================================  ============================================

Survivor 15 clocks one capture macro on the falling edge, with the enable, address and data that the good design
takes at the next rising edge. A lone access then gives the same word. Two accesses of that macro in consecutive
cycles do not, because the second has replaced the macro's output before the group register samples the first.
The correlator makes such a pair wherever a group starts on an odd sample index, so the slot 1 job of the products
part now has site 0 samples whose report moves with the bins of those groups. Release 1.6's record called this
mutant invisible without delays; that held for a lone access only.

Sign-off's saved command of each mutant (mutants/runs/N.log.cmd) was run again on the new testbench, from the
function runs below that took each draw. Survivors 15, 19 and 24 fail with the same first line in both::

    15  MISMATCH [products follow-on] core cycle 96189 epoch 0.33042 t=64061000: job 1 report word 1:
        got 495400ca49230262 expected 495400ca4923025e (xor 000000000000003c)
    19  MISMATCH [timebase follow-on] core cycle 144266 epoch 5.6949 t=96080000: job 11 report word 0:
        got 000000002222000b expected 000000002223000b (xor 0000000000010000)
    24  MISMATCH [products follow-on] core cycle 96178 epoch 0.33031 t=64054000: job 1 report word 0:
        got 0000000b80000001 expected 0000003f00000001 (xor 0000003480000000)

``make wide-bench-mutants`` repeats this in the simulator on spoiled copies of the capture unit: both runs pass on
release 1.6's copy, and the run named for each of 15, 19 and 24 fails on its copy. It failed, as it must, when a copy
with survivor 29 was listed for ``products``. ``make wide-follow-on-cases`` compares the committed cases with a fresh
run of the generator, and failed on a case file with one digit changed.

Survivor 6 loads ring 2's older operand with the history entry in place of 0 at a build clock edge in IDLE. In the
same edge the current sample and the history are cleared, so the next edge multiplies the stale operand by a zero
sample and loads the operand again from the cleared history. The difference lasts one build clock period, never
reaches the pair registers, and no port can show it. A random testbench beside the good RTL at every port (23 runs,
69 million core cycles) saw the operand differ at 6,688 edges, never with a nonzero sample, and no output differ.
The replica unit test (``make lp-replica-mutant``) still fails on it through the register.

Survivor 29 differs from the good design only when the correlator requests the same slot, site and index in two
consecutive cycles. It never does: within a site the index steps by one, a new group falls back by 590, a new site
changes the site, and a new job reloads the requests only once no site is left to read. ``make
wide-read-order-proof`` proves this by k-induction on the correlator with its lanes stubbed, from a reset and with
the start rule as an assumption; without that assumption it finds a trace from the reset that breaks the order, as
it must. The check failed when the reset was no longer assumed, and when the run without the start rule was too
shallow to find its trace. The start rule follows from job control's interlock with resets of the specified
length. A core reset of 2 cycles during a correlation, below the specified minimum of 24, fails job control's
assertion corr_done_while_correlating on release 1.6's RTL, and the proof does not cover that case. A random
testbench beside the good RTL (27 runs, 81 million core cycles, test_mode changes with the clocks running, resets of
1 to 6 cycles) saw no repeated request and no output differ. The capture compare test still fails on the mutant
through its free reads.

Sign-off's draw
---------------

The mutants check draws 30 mutants over the design and 20 in control logic. Runs of release 1.6 took one of two
general draws. Draw A holds u_replica.current[7] stuck at 0 as mutant 26. Draw B has no such mutant, its mutants 26
to 28 are draw A's 27 to 29, and its mutant 29 is u_capture.read_swap stuck at 1. The control draws are the same.

Four ``signoff run signoff/lmu_1500_wide.toml --only mutants`` runs of commit 3327340, started together on one
build with three threads each, gave draw A three times and draw B once. What sign-off kept of them was compared:

================================  =================================================================================
file                              draw A against draw B
================================  =================================================================================
report.json, inputs               equal (every input's hash)
mutants/read_slang.ys             equal but for the run's output folder
mutants/rtl.json                  equal once the output folder's name is replaced (the elaborated design)
mutants/mutated.v                 differs: the instrumented design, with one mutant swapped
mutants/mutants.csv               differs in the general draw as above; the run named as catching some mutants
                                  differs too, since each mutant is caught by whichever run fails first
mutants/proofs                    draw B adds spread29, sign-off's analysis of the new survivor, which stopped
                                  after 4 s without a verdict
================================  =================================================================================

With the same inputs and the same elaborated design, runs started at the same moment drew differently, so the
draw depends on something in the sign-off command that is not among the project's inputs. Its help states that the
draw follows each expression's text. The command's launcher runs Python in isolated mode; its source was not read,
and the cause inside it was not found. Release 1.6's record gave three draws B in eight runs, this session's runs
two in eight so far.

The new testbench passes the check on both draws. Function runs of the working copy (``--only mutants``, four
threads each):

========  =====  =============  ===========  ==========
run       draw   general        survivors    control
========  =====  =============  ===========  ==========
1 to 3    A      26 of 30       6 15 19 24   20 of 20
4         B      25 of 30       6 15 19      20 of 20
                                24 29
5, 6      A      28 of 30       6 15         20 of 20
7         B      28 of 30       6 29         20 of 20
8         A      29 of 30       6            20 of 20
========  =====  =============  ===========  ==========

Runs 1 to 4 used release 1.6's testbench, runs 5 and 6 the follow-on parts before survivor 15's samples, and
runs 7 and 8 the testbench of this release. The row lmu_1500_wide:mutants:all leaves signoff/pending.

Working copy
------------

``signoff run signoff/lmu_1500_wide.toml --only lock,design,bench,coverage,gatesim`` on the working copy, beside runs
7 and 8::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 20 s
    PASS  bench        17 of 17 items passed, 50 s
    PASS  coverage     3 of 3 items passed, 51 s
    PASS  gatesim      24 of 24 items passed, 430 s

Coverage is 100% of lines and 99.6% of branches, as before. Every run passes on the synthesized and the routed
netlist from three random starts and from all ones. ``make wide-random-starts`` passes the six runs of release 1.4
and products and timebase from random starts.

Release run of 662aedf
----------------------

A fresh clone of 662aedf beside the project's working folder, with an empty build folder, ran on 2026-12-25 on
eight threads. ``make signoff SIGNOFF_FLAGS=--release`` took 34 minutes. The clone rebuilt release 1.6's routed DEF
(md5 7f48be8f) and release 1.5's (md5 aad5e605) byte for byte. What it printed::

    pass layout           166 s  routed: setup wns 15.4 ps  tns 0.0 ps  hold wns 8.4 ps  tns 0.0 ps; ECO: no miss:
                                 the routed database passes unchanged
    pass views             32 s  LEF and Liberty of the final database in build/lmu_1500_wide/handoff
    pass signoff         1186 s  SIGNOFF PASS lmu_1500_wide: 31 passed; not applicable: antenna, levels, faults
    pass routed             4 s  check_routed: pass
    pass slack             17 s  check_slack: pass
    pass clock-report       2 s  clock plan: pass pass skew_table: doc/skew_table_wide.rst equals the table of this
                                 database
    pass hold-share         1 s  hold buffers 4399, 359.1 um2 of 12134.9 um2 standard-cell area, 2.96% (limit 6.0%)
    pass floorplan          3 s  PASS: 0 of the checks failed on build/lmu_1500_wide/floorplan.def PASS: 0 of the
                                 checks failed on build/lmu_1500_wide/place.def
    pass scan-shift         3 s  1204 cycles shifted, 0 chains failed SCAN SHIFT PASS
    pass xprop             10 s  xprop rtl: pass xprop synth: pass xprop route: pass
    pass equivalence       34 s  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
    pass source             1 s  the sources equal release 1.4's patched copy outside lmu_capture.sv, lmu_tb.sv and
                                 the follow-on cases
    pass gate-test          2 s  cycles 200000, gate open in 72721, macro clock edges 72721 and 72721, mismatches 0
                                 GATE PASS
    pass random-starts    137 s  8 runs passed
    pass lane-test          0 s  LANE PASS
    pass capture-test       3 s  CAPTURE PASS
    pass capture-compare   33 s  CAPTURE COMPARE PASS on seeds 1 2
    pass compare-mutants  346 s  7 spoiled copies fail the capture compare test
    pass survivor-19        3 s  CAPTURE FAIL on survivor 19, as required
    pass bench-cases       41 s  make[1]: Leaving directory '/work/rel161'
    pass bench-mutants     26 s  make[1]: Leaving directory '/work/rel161'
    pass read-order         2 s  make[1]: Leaving directory '/work/rel161'
    pass replica-test       1 s  REPLICA PASS
    pass replica-mutant     1 s  0 port mismatches, 39 older operand mismatches, so the test fails on survivor 6
    signoff: pass

The three new steps printed the last line of make's output in place of their own; their logs end with the
committed follow-on cases equal to a fresh generator run, three spoiled copies failing the follow-on runs, and the
read order proved with its run without the start rule failing. The script now prints these lines. From sign-off's
run::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
            control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    PASS  gatesim      24 of 24 items passed
    PASS  record       18 of 18 items passed

The run took draw A; its one survivor is 6. The bench took 18.7 s of simulation (release 1.6: 17.9 s). Power
(108.74 mW), drop, setup (+18.0 ps at SS), hold (+7.7 ps at FF) and every other figure equal release 1.6's.

``make handoff`` then built and read back every view in 1.2 minutes, with 40 pass lines and no FAIL; the Liberty
models lie within 0.66 ps of the flat block.

Repeat runs under the release bars
----------------------------------

Two more ``signoff run signoff/lmu_1500_wide.toml --release`` runs on the same build, one after the other on an
otherwise idle machine, each gave SIGNOFF PASS lmu_1500_wide with 31 checks (22 and 20 minutes):

======  =====  ==============  =========  ========
run     draw   general         control    verdict
======  =====  ==============  =========  ========
first   A      29 of 30 (6)    20 of 20   PASS
second  A      29 of 30 (6)    20 of 20   PASS
third   A      29 of 30 (6)    20 of 20   PASS
======  =====  ==============  =========  ========

All three took draw A. Draw B on the same testbench gave 28 of 30 in the working copy's run 7 above, with survivors
6 and 29, so a run that takes it passes too.

CI
--

CI of 7083283 (the record commit above, whose only change to a script is the summary lines of make signoff) in a
fresh clone beside the working folder, with an empty HOME, passed in 21 minutes::

    ci: 43 passed, 0 open, 0 failed

Its function step of release 1.6.1 took draw A and passed the mutants check at 29 of 30, and the new steps (the
follow-on cases against their generator, the follow-on runs on spoiled copies, the read order proof) passed.
