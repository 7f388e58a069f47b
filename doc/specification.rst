Wivenhoe-LMU specification
==========================

Wivenhoe-LMU measures the uplink time difference of arrival of one GSM burst at
four remote sites. For each job it captures a window of the burst's channel from
every site, correlates each window with a replica of the burst, finds the leading
edge of each correlation and reports the arrivals and the six site-pair
differences. The block is one flat level, ``lmu``, in ASAP7 at a core clock of
1.35 GHz (740.7 ps), with 42 SRAM macros.

The ports, registers, report format and reset behaviour are given in the
interface specification (doc/interface.rst). This document gives the function,
the numeric definitions that the reference model and the RTL share bit for bit,
the units, the floorplan and the clocking.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES``
     - 29 (accepted: 12, 14, 15, 16, 18, 21, 24, 29)
     - complex correlator lanes, in ``lmu_pkg``
   * - ``WINDOW``
     - 1,024
     - samples captured per site and job
   * - ``REPLICA_SAMPLES``
     - 592
     - replica samples (148 symbols at 4 samples per symbol)
   * - ``LAGS``
     - 144
     - correlation lags and bins, 0 to 143
   * - ``GAIN_TAPS``
     - 17
     - autocorrelation gains g(0) to g(16)

A site takes G = ceil(144 / LANES) lag groups. Only lane counts that lower G are
accepted, because the others cost area without throughput. A site's sweep takes
591 G + 144 cycles whatever the lane count within G, so 29 to 32 lanes all need
five groups and 3,099 cycles a site, against 3,690 at 24 lanes (six groups).
LANES is 29, the largest accepted count within the range of 12 to 32, because
30 to 32 lanes add cells without shortening the sweep.

Data flow
---------

Samples enter on the west sample bus, one per cycle at most, tagged with a site
and a channel. Every sample leaves on the east sample bus exactly four cycles
later. A copy goes to the capture unit, which writes the samples of each active
job's channel into that job's capture buffer. The replica unit turns the job's
148 burst bits into a 592-sample replica and its autocorrelation gains. Once a
job's capture and replica are complete, the correlator correlates each site's
window with the replica and writes 144 complex bins per site into a bin buffer.
The leading-edge engine then works on the bins site by site, computes the four
arrivals and the six differences, and hands a report to the formatter, which
sends it on the report stream.

Job slots and buffers
~~~~~~~~~~~~~~~~~~~~~

A window lasts 1,024 sample periods (945 us), longer than a timeslot (577 us),
so two jobs can capture at the same time. There are two job slots. Slot s owns
capture buffer s, replica bank s and a job record (channel, job id, start time,
deadline, Ts, thr, min_peak, burst bits, search offsets, window stamps and site
flags).

Jobs are accepted in the order in which descriptors arrive, and every later
step keeps that order. A descriptor is taken from the host interface when a
slot is free. The replica unit builds one replica at a time, oldest job first,
in 2,919 cycles, so jobs follow each other no more often than every 2,919
cycles; jobs whose sites are all missing follow each other every 2,921 cycles.
The correlator takes the oldest job in flight once its capture and replica are
both complete and a bin buffer is free. It waits for that job even when a
younger job's capture has ended first, so reports keep the acceptance order. When the correlator finishes a job, the job
passes to the leading-edge engine as soon as the engine is idle: the job record,
the window stamps, site flags, per-site shifts and gains g(0) to g(16) are copied
into the engine, and the slot is released in the same cycle. The bin buffer is
released when the engine has handed the report to the formatter.

A macro has one user at a time. The job controller never gives a capture buffer
to the correlator while it is being written, and never gives a bin buffer to the
correlator while the leading-edge engine holds it.

Timebase
~~~~~~~~

The timebase holds a 64-bit count of core_clk cycles. The count is zero in the
first cycle after the core reset is released and increases by one every cycle.
core_rst_n passes a three-flop synchroniser, so when core_rst_n rises between
two clock edges, the count is n in the cycle that begins at the (n + 3)th rising
edge after it.

pps is sampled by a three-flop synchroniser, and an edge register follows its
output. While the core reset is active the edge register follows the
synchroniser and no edge is detected, so pps held high across a reset gives no
edge. Its rising edge is detected in the
cycle in which the third flop holds 1 and did not in the cycle before, that is
the cycle that begins at the third rising edge after pps rises. In that cycle
the count is copied to the pps stamp. If a load value is armed, the count takes
the load value at the end of that cycle, so it reads the load value in the next
cycle, and the arm is cleared. Otherwise the count increases as usual.

A load value reaches the core by its own handshake, which the core completes at
once whatever the state of the job slots. A second load that arrives before the
pps replaces the armed value. A load that arrives in the cycle in which an edge
is detected is armed for the next edge.

A load that takes effect ends every job that has stamped at least one window
and has not finished its capture. A sample on the west bus in the edge cycle
still carries the old count and is captured before the load acts, and a stamp
it makes counts. A job whose capture has already ended is not affected. Such a job captures nothing more, is
correlated on no site, and is reported with all four missing flags set, its
late flags clear and the load flag set. A job that has stamped nothing yet goes
on, and compares its start time and deadline with the loaded count.

Capture
~~~~~~~

The sample time of a sample is the count in the cycle in which the sample is on
the west bus with sin_valid high. A job in slot s captures, for each site, the
first 1,024 samples of its channel that reach the west bus after the core has
taken the job's descriptor and whose sample time is at or after the job's start
time and before its deadline. Sample n of site i goes to bank n / 256 of
site i in capture buffer s, at word n mod 256. When both slots capture the same
channel, one sample is written to both buffers in the same cycle.

The window stamp ts(i) of a site is the sample time of its first captured
sample. When a deadline and a load fall in the same cycle, the deadline ends
the capture normally. A site is late when (ts(i) - start) x 65,536 > Ts, with Ts in the
descriptor's fixed-point format. Capture of a job ends when every site holds
1,024 samples, or in the first cycle whose count is at or after the deadline. A
site with fewer than 1,024 samples at that point is missing. A missing site
that captured no sample has a window stamp of zero and is not late. A site
with some samples but fewer than 1,024 can be both late and missing. The start time and deadline
are compared with the count as unsigned 64-bit numbers.

Replica
~~~~~~~

The replica is a GMSK re-modulation (BT = 0.3, four samples per symbol) of the
burst bits b(0) to b(147), where b(k) is bit k mod 32 of burst word k / 32.

1. Differential encoding: d(k) = b(k) xor b(k-1) with b(-1) = 1, and
   a(k) = 1 - 2 d(k). Outside 0 to 147, a(k) = +1.
2. Phase, in units of 2 pi / 1,024, for sample n = 4m + j (m = 0 to 147, j = 0
   to 3)::

      P(n) = ( 256 * sum(a(k), k = -1 .. m-2)
             + a(m-1) * T(j, +1) + a(m) * T(j, 0) + a(m+1) * T(j, -1) ) mod 1024

   The table T(j, delta) = round(512 G(u(j) + delta)) with u(j) = (j + 0.5)/4 -
   0.5, where G(u) is the integral of the Gaussian frequency pulse from minus
   infinity to u symbol periods, normalised so that G rises from 0 to 1/2, and
   the pulse is the rectangle of one symbol filtered by a Gaussian of BT = 0.3,
   centred on 0, cut to plus or minus 1.5 symbols and scaled again so that its
   integral stays 1/2 (G(u) = 0 below -1.5 and 1/2 above 1.5). round() rounds half away from zero. The values are:

   .. list-table::
      :header-rows: 1

      * - j
        - T(j, +1)
        - T(j, 0)
        - T(j, -1)
      * - 0
        - 226
        - 62
        - 1
      * - 1
        - 244
        - 104
        - 4
      * - 2
        - 252
        - 152
        - 12
      * - 3
        - 255
        - 194
        - 30

   (The table is generated by model/gen_tables.py, which prints it in this
   layout, and is checked against the RTL's constants by the bench.)
3. Sample value: with P6 = ((P(n) + 8) / 16) mod 64 (integer division),
   I(n) = round(7 cos(2 pi P6 / 64)) and Q(n) = round(7 sin(2 pi P6 / 64)), each
   a 4-bit signed number from -7 to 7.
4. Packing: word w of the replica bank (0 to 147) holds samples 4w to 4w + 3.
   Sample 4w + j has I in bits 8j + 7 to 8j + 4 and Q in bits 8j + 3 to 8j.
5. Autocorrelation, for d = 0 to 16::

      RI(d) = sum over n = 0 .. 591-d of  I(n+d) I(n) + Q(n+d) Q(n)
      RQ(d) = sum over n = 0 .. 591-d of  Q(n+d) I(n) - I(n+d) Q(n)

6. Gains: gI(d) = trunc(16,384 RI(d) / RI(0)) and gQ(d) = trunc(16,384 RQ(d) /
   RI(0)), truncated toward zero, as 16-bit signed numbers. Every sample has a
   squared modulus of at least 41, so RI(0) is at least 592 x 41 and never
   zero, and g(0) = (16,384, 0).

Correlation
~~~~~~~~~~~

Capture samples x(n) are complex with 16-bit signed I (sin_data bits 31 to 16)
and Q (bits 15 to 0). Each site i has a search offset o(i) from the descriptor,
0 to 289 samples, so that its search can be placed where that site's burst is
expected. For each site that is not missing and each lag L from 0 to 143::

   C(L) = sum over n = 0 .. 591 of  x(o(i) + n + L) conj(r(n))
   CI(L) = sum  xI rI + xQ rQ
   CQ(L) = sum  xQ rI - xI rQ

The sums stay below 2^29 in magnitude (592 x 2 x 32,768 x 7), so 30-bit
accumulators are exact, and bins are written sign-extended to 32 bits. The lanes work on a
group of ``LANES`` consecutive lags L0 to L0 + LANES - 1. The capture samples
x(o(i) + L0) to x(o(i) + L0 + 590 + LANES) are read one per cycle and broadcast
to every lane, while the replica samples move along a delay line of one register
per lane, so that lane k meets x(o(i) + n + L0 + k) together with r(n). A search
reads 735 samples, so the largest offset, 289, reads the window's last sample
(1,023). The offset changes only which samples are read, so the cycle counts
below hold for every offset. Release 1.0 has no offsets and behaves as release 1.1 with
every offset 0. Release 1.1 adds them by an ECO (see ECO for search offsets). A full group takes 591 +
LANES sample cycles. The last group holds r = 144 - (G - 1) LANES real lags and
takes 591 + r cycles. Its other lanes neither accumulate nor write, so no bin
past 143 is written. When a lane finishes a group, its result moves to a result
register and the results are written to the site's bin bank, one per cycle,
while the next group accumulates.

Bin L of a site is word L of the site's bin bank, with CI in bits 63 to 32 and
CQ in bits 31 to 0. Missing sites are skipped.

While the bins are written, the correlator forms for each site the bitwise OR,
over all 144 bins, of (CI xor (CI >>> 31)) and (CQ xor (CQ >>> 31)), where >>>
is an arithmetic shift. With n the position of that OR's highest one plus one
(zero when the OR is zero), the site's shift is s = max(0, n - 17).

At 24 lanes a site takes 6 groups of 615 cycles, 3,690 cycles, plus 2 cycles
of pipeline fill and 11 cycles once a job, so a job of n sites that are not
missing takes n (591 G + 144) + 13 cycles, against the specification's limit of 4,000 cycles, which scales as 4,000 x
24 / LANES.

Leading edge
~~~~~~~~~~~~

The engine works on one site at a time, sites 0 to 3, and skips missing sites.

Magnitude. For a bin with components CI and CQ::

   m = sat18(CI >>> s)^2 + sat18(CQ >>> s)^2

where sat18 clamps to -131,072 to 131,071. Before cancellation the clamp never
acts. m is an unsigned number of at most 36 bits.

Threshold. With thr the 16-bit fraction from the descriptor, the threshold is
held as TF = thr x m(Lp), and a bin reaches the threshold when m x 65,536 >= TF.

Windows. w0 = max(0, Lp - 16) and w1 = min(143, Lp + 16).

1. Peak pass: reads bins 0 to 143 and finds Lp, the lowest bin of largest
   magnitude. The site is weak when m(Lp) x 4^s < min_peak x 65,536, or when
   m(Lp) is zero. The passes below still run for a weak site.
2. Edge pass: reads uncancelled bins max(0, Lp - 17) to Lp in order. kp is the
   lowest bin in w0 to Lp such that every bin from kp to Lp reaches the
   threshold (Lp itself always does). A sidelobe that reaches the threshold but
   is separated from the main lobe by a bin that does not is therefore not kp.
3. Cancellation pass: for every L from w0 to w1, with d = L - Lp and G = g(d) for
   d >= 0 or conj(g(-d)) for d < 0::

      PI = (CI(Lp) gI - CQ(Lp) gQ) >>> 14
      PQ = (CI(Lp) gQ + CQ(Lp) gI) >>> 14
      C'(L) = sat32(C(L) - P)

   where C(Lp) is the uncancelled peak and sat32 clamps each component to a
   32-bit signed number. C'(L) is written back to word L. Bin Lp becomes zero.
   Each bin's read, cancellation and write-back take 4 cycles, against the
   specification's limit of 6. Reads and writes share the bank's one port in
   alternate cycles.
4. Early pass: reads bins 0 to kp - 1 in order, after cancellation, and finds
   the first bin k that reaches the threshold. If none does, k = kp. The compare
   and select against the running result takes one cycle.
5. Interpolation: for k > 0, m1 and m2 are the magnitudes of bins k - 1 and k as
   read by the pass that gave k (the edge pass's uncancelled values when k = kp,
   the early pass's values otherwise). With num = TF - 65,536 m1 and den =
   65,536 (m2 - m1)::

      q = 0                              when num <= 0 or m2 <= m1
      q = min(63, floor(64 num / den))   otherwise
      a = 64 (o(i) + k - 1) + q

   a is the arrival in 1/64 sample, counted from the first sample of the
   window, from 0 to 27,647 (15 bits). The divider takes 6 steps. For k = 0 the
   crossing is at the first lag of the search, the arrival is 64 o(i) and the
   site is flagged at the window edge.
   Note that for k > 0 bin k - 1 never reaches the threshold and bin k does, so
   num and den are both positive whenever thr is not zero. The first line of q
   only guards thr = 0, which a submit never passes.

Only the 33 bins around the peak are cancelled. The replica's autocorrelation
has sidelobes beyond 16 samples that reach up to about 0.08 of the peak for
random bursts, so thr should be set above the largest far sidelobe of the
burst (0.1, or 6,554, for random bursts), or a single strong path can report an
early crossing on its own far sidelobe.

Site flags are late and missing from capture, weak and edge from the engine. A
missing site has a = 0 and neither weak nor edge.

Pair differences. For the pairs (0,1), (0,2), (0,3), (1,2), (1,3) and (2,3), in
that order::

   D(i,j) = (ts(i) - ts(j)) + ((a(i) - a(j)) Ts + 2^21) >>> 22

in core_clk cycles, as the low 32 bits of the two's complement sum, with Ts the
sample period in cycles as an unsigned fixed-point number with 16 fraction bits
(1,246.154 cycles at 13/12 MHz is written as 81,667,938). The multiplication is
exact and only the final sum is rounded. a(i) - a(j) lies within plus or minus
27,647, a 16-bit signed number, so the product needs at most 48 bits. A pair is
valid when neither site has a flag. An invalid pair reports D = 0.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``lmu``
     - top: clock muxes, reset synchroniser, wiring
   * - ``lmu_host``
     - AHB-Lite slave, registers, descriptor slot, load slot, status copy, the
       three handshakes with the core domain
   * - ``lmu_timebase``
     - count, pps synchroniser, stamp, armed load
   * - ``lmu_passthrough``
     - west input register and the four-stage sample bus to the east edge
   * - ``lmu_capture``
     - capture of both slots, window stamps, late and missing flags, the 32
       capture banks and their two-level read mux
   * - ``lmu_replica``
     - GMSK re-modulation, autocorrelation, gains, the two replica banks
   * - ``lmu_correlator``, ``lmu_lane``
     - lag groups, broadcast tree, replica delay line, result hand-over, shifts
   * - ``lmu_bins``
     - the eight bin banks and their ports for the correlator and the engine
   * - ``lmu_leading_edge``
     - peak, edge, cancellation and early passes, interpolation, differences
   * - ``lmu_formatter``
     - report FIFO and the rpt_ready skid buffer
   * - ``lmu_job_control``
     - slot and buffer assignment, job order, hand-over
   * - ``lmu_sram_256x32``, ``lmu_sram_256x64``
     - macro wrappers; enables held off while test_mode is 1
   * - ``lmu_clock_gate``, ``lmu_clock_mux``, ``lmu_sync``
     - clock gate, test clock mux and synchroniser cells

Read latencies seen by the correlator and the engine are fixed: a capture
sample arrives 3 cycles after its read request (macro, 4:1 mux register beside
the site's four banks, 8:1 mux register at the root of the broadcast tree), a
replica word 2 cycles after its request, and a bin 2 cycles after its request.

Clocks, resets and test
-----------------------

core_clk clocks the datapath and every macro. hclk clocks the register side of
``lmu_host`` only. Each passes a clock mux that selects scan_clk while test_mode
is 1. Units that idle between jobs (replica, correlator lanes, leading-edge
engine) sit behind a clock gate whose test enable is scan_en.

The logic uses synchronous resets, because ASAP7's scan flip-flops have none,
so each clock must run during its reset. Data registers whose contents are
qualified by a reset valid bit have no reset. core_rst_n is synchronised by
three flip-flops. hresetn is released in step with hclk by the AHB system and
resets ``lmu_host`` directly.

Three handshakes cross between the clocks, each a four-phase request and
acknowledge through two-flop synchronisers with the data held stable while the
request is high: the descriptor (hclk to core), the load value (hclk to core)
and the status (core to hclk). Each domain's reset reaches the other as a
synchronised flag. The outcomes of resets are given in the interface
specification.

Test: full scan with 16 chains, each within one clock domain (15 on core_clk,
one on hclk), so no lockup latches are needed. In shift mode test_mode and
scan_en are 1, both clock muxes give scan_clk, and clock gates pass the clock
through their test enable. SRAM enables are held off while test_mode is 1.

Floorplan
---------

The outline is 2:1, long from west to east, with the core set by a starting
utilization of 63% (synthesized standard cells with scan flops, and the
macros, over the core area). The macros stand in two rows against the north and
south core edges, with the datapath in the band between them. Back-to-back pairs
abut on their pinless sides and share one pin channel, sized from the pin count
(about 5 um for a 256x32 pair and 7 um for a 256x64 pair). The south row holds
the capture banks of sites 0 and 1 and replica bank 0, then the bin banks of
sites 0 and 1 at the east end; the north row holds sites 2 and 3, replica bank 1
and their bin banks. The lanes sit in the band under the capture field, so every
bank lies within about 100 um of the broadcast root at the band's centre. The
pass-through registers are placed in the band by the placer, which spreads each
stage over much of its width. Pins are on M4 on the west and east edges and on M5 on the north
edge. Signals use M1 to M7.

The measured outline, cell counts and utilization are recorded in runs/.

Clock tree
----------

All figures are at SS on the routed database, with extracted wires, and are
measured by the project's clock report (``make clock-report``), one corner and
one mode a session. An arrival is a clock pin's, midway between the early and
late derated arrivals.

* Nominal insertion: the mean arrival of every core_clk register, at most
  300 ps.
* Unscheduled skew: the spread of the core_clk register arrivals, at most
  60 ps.
* Offsets: every SRAM, replica banks included, is clocked 60 to 100 ps ahead of
  the register mean. No register has a late offset; a late offset, for a loop
  register that needs one, would be at most 380 ps less the nominal insertion
  less 30 ps. Every offset lies within 100 ps of the nominal insertion.
* Insertion with offsets: the nominal insertion, the latest late offset and half
  the unscheduled skew add up to at most 380 ps.
* Skew table: each offset with the SRAM it serves, the worst setup and hold
  slack at the SRAM's input pins and of its read paths at SS and FF. It is
  generated from the routed database into doc/skew_table.rst and is not edited
  by hand.

The nominal insertion is taken over every register of the tree, because the
offsets and the unscheduled skew count from it. Sign-off's clock check reports
the mean arrival of the port registers alone (the registers that an input port
reaches or that reach an output port). These stand at the edges of the block,
far from the root at the band's centre, and arrive a few ps later than the
mean. The clock report gives both means at SS and FF, and the integration notes
give the port registers' figure, which a neighbour's tree must match.

hclk is delayed at its root to the core_clk register mean, so that in shift
mode, where both trees carry scan_clk, paths between the two domains hold
without padding. That delay is no offset against core_clk: every crossing
between the two clocks is bounded without clock latency.

SRAM offset window
~~~~~~~~~~~~~~~~~~

The window was set at 85 to 95 ps before layout, from an assumed shrink of the
offsets at FF. It is derived here from the routed skew table. An SRAM's offset
at FF is 0.57 to 0.62 of its offset at SS, since its branch is built of
buffers. Clocking an SRAM d ps later at SS therefore costs its input hold at FF
about 0.6 d, and clocking it d ps earlier costs its input setup at SS d. The
read paths gain from an early clock and keep at least 130 ps of hold at FF, so
they set neither bound.

* The least early offset is the one at which every SRAM's input hold at FF
  keeps 20 ps of slack with no hold buffer added. Replica bank 1 binds: at an
  offset of 85.1 ps it holds 37.2 ps at FF, which allows 57 ps. The bound is
  60 ps.
* The most early offset is the one at which every SRAM's input setup at SS
  keeps 20 ps. The same bank binds (82.6 ps of input setup), which allows
  148 ps, beyond the requirement's 100 ps from the nominal insertion. The bound
  is 100 ps.

The 20 ps margins cover the 4 to 6 ps by which hold inside a block reads worse
in flat timing at the top, and the change of the offsets from one layout to the
next. The clock report holds every offset to the window and recomputes both
bounds from the table of each layout, failing when the window no longer lies
within them. The offsets come out at 80 to 90 ps, near the middle of the window,
because the tree builder is given an ideal offset of 97 ps, the largest that it
builds without a further tree level, and the routed SRAM branches arrive 8 to
17 ps later than the ideal. The figures are those of the final layout
(runs/clock_tree.rst, offset window).

ECO for search offsets
----------------------

Release 1.1 adds the search offsets to the routed database of release 1.0 as a
functional ECO. Release 1.0's RTL, testbench and scripts are not changed, and
make still builds its database from them. The RTL and testbench change is a
patch in eco/, which make applies to a copy under build/lmu_offset/, and the
ECO works on release 1.0's final database by a script of plain stages.

RTL change
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - ``lmu_host``
     - OFFSET01 and OFFSET23 staging registers (four 9-bit fields, reset by
       hresetn), the range check in the submit, ERROR bit 4, and four 9-bit
       offsets in the descriptor slot, which cross with the rest of the
       descriptor. The slot loads as in release 1.0, on a submit to an empty
       slot with a non-zero thr, so a submit refused for its offsets loads the
       slot but raises no request, and the old slot registers keep their logic
   * - ``lmu_job_control``
     - four offsets in each slot's job record, given to the correlator for the
       job that it correlates and to the engine at the hand-over
   * - ``lmu_correlator``
     - the offset of the site being read is loaded into a register of its own
       with the site, and the capture read index register takes the lag
       group's index plus that offset, so the adder stands ahead of the
       register and the macro address and enable paths keep their logic
   * - ``lmu_leading_edge``
     - a copy of the offsets taken at the hand-over, 15-bit arrivals and
       16-bit arrival differences. Bit 14 of each arrival is a register of its
       own, so the 14 bits of release 1.0 keep their register names
   * - ``lmu_formatter``
     - 15-bit arrival fields in report word 1, with bit 14 of each field above
       the FIFO entry's other bits, which keep their places

With every offset 0 the patched block gives release 1.0's reports bit for bit.
The patch adds 203 registers (73 on hclk, 130 on core_clk, 41 of these behind
the engine's clock gate). Where the function allows, it keeps release 1.0's
register names and enables, because every register whose logic changes takes
its whole fan-in cone into the ECO.

Stages
~~~~~~

1. Synthesis of the patched RTL with release 1.0's settings.
2. Import: a random simulation of the two synthesized netlists (4,096
   vectors) lists every endpoint whose function differs (register data pins,
   output ports, macro input pins and clock gate enables), with the endpoints
   that read a new register and those of the new registers.
   The fan-in cones of those endpoints, down to registers, ports, macro outputs
   and clock gates, are copied from the new netlist into the database
   (register names match). Walking back from the nets that the moved endpoints
   left, logic cells without a load are removed. Physical cells (taps, fill,
   decaps) have no output and are never touched. An equivalence run then
   compares the imported netlist with the patched one, register by register
   with scan held off. A point that still differs joins the list and the
   import starts again from release 1.0's database, until the run proves the
   two equal.
3. Placement: each new cell is placed at the centre of the cells that it
   connects and legalised with every start cell fixed.
4. Scan: new flip-flops become scan flip-flops and join a chain of their own
   clock next to the nearest chained flop, each link through a buffer of its
   own, so that hold repair can pad the link without touching a start net.
5. Clock: each new flip-flop is hung on the nearest leaf net of its own clock
   or clock gate that clocks registers alone, three new sinks a leaf at most.
   A net that clocks an SRAM is never used, because the SRAMs are clocked 60
   to 100 ps early.
6. Repair: setup and hold repair of the new and changed paths, start cells
   fixed, to margins of 20 ps (setup) and 15 ps (hold) on placement estimates.
7. Routing: incremental global and detailed routing of the changed nets, fill,
   then release 1.0's own ECO stage for any miss left after extraction, and
   the GDS.

Every stage saves its database under build/lmu_offset/, and a stage is rerun
when its inputs' content changes. The ECO database has a sign-off
configuration of its own (signoff/lmu_offset.toml) with release 1.0's limits,
a frozen table that holds it to release 1.0's pins, outline, placement and
clock tree, and the targets below.

Targets
~~~~~~~

The ECO's own targets are twice the estimates that the import's plan gives from
the synthesis difference: 1,756 cone cells and 203 new registers, each new
flip-flop with two scan link buffers, 251 old cells that only the changed
endpoints read, and 1,613 existing nets that get a new pin. Every new cell
drives a net of its own.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - ceiling
   * - cells added
     - 2,365
     - 4,730
   * - cells removed
     - 251
     - 502
   * - nets rerouted
     - 3,978
     - 7,956

Every limit of release 1.0 holds on the ECO database as well: setup and hold in
both modes at SS and FF, static drop, routing layers, die area, the hold-buffer
and SLVT shares, the clock tree's insertion, skew and SRAM offset window, and a
committed skew table equal to the database's (doc/skew_table_offset.rst).

RTL freeze
----------

The RTL is frozen from the commit that adds this section on. At that point the
synthesized netlist holds 66,080 cells with scan flops (10,394 um2 of standard
cells), the routed block 74,568 cells (11,187 um2), the core is 299.86 x 147.96
um and the die 304.18 x 152.28 um. A later change to the RTL needs a reason from
a report, a review or a failing test, recorded in runs/.

The plan estimated about 85,000 placed cells. At 29 lanes the block has about
70,000 placed cells and 74,000 routed (runs/lanes.rst and the final sign-off
run in runs/). The estimate was not reached by any accepted lane count, and
nothing was added to reach it.

1.5 GHz grade
-------------

lmu_1500 is release 1.1's function with core_clk at 666.6 ps (1.5 GHz), so that a
site's correlation takes 10% less time. It is a new implementation from RTL:
synthesis at the new period, its own floorplan and outline, placement, clock tree,
routing and sign-off configuration (signoff/lmu_1500.toml, with the grade's
limits). Its sources are release 1.1's patched copy with the grade's RTL patch
(grade/lmu_1500.patch) applied on top, in build/lmu_1500/src. Function, ports,
registers, hclk, scan_clk and every other target are those of release 1.1.

Stage budget
~~~~~~~~~~~~

At SS a register-to-register stage of 666.6 ps loses 22 ps to the setup
uncertainty, about 95 ps to the clock-to-output of a scan flop driving a fanout
of eight, 15 ps to setup and about 30 ps to the 5% derates on a 600 ps path,
which leaves about 505 ps of logic and wire. From placement to routing the trial
(runs/grade_1500.rst, trial) lost between 0 and 72 ps a class: the clock tree's
real arrivals and the routed wires cost the replica rings 32 ps, the search 36 ps
and the report port 72 ps. Hold repair at the grade's floor adds delay on short
paths that share cells with long ones. A class is therefore planned to show, at
placement, its trial loss plus 15 ps, and at least 15 ps after routing in the
flow's reading, with SLVT at most 12% of the routed cells. Sizing and SLVT close
the last picoseconds of a class that meets this plan, never a class that misses
it.

Classes
~~~~~~~

The trial's worst path of each class at SS, placed and routed, and the grade's
fix. Latency is in core_clk cycles as the rest of the block sees it.

.. list-table::
   :header-rows: 1

   * - class
     - trial (ps)
     - fix
     - latency
   * - lane multiply-accumulate
     - +21.1 / +7.1
     - Each 30-bit accumulator is split into a 15-bit lower and a 15-bit upper
       half. The lower half adds four terms, so its carry out (0 to 3) is held
       in a 2-bit register and added into the upper half in the next cycle.
       The loop then holds a 15-bit carry chain. The lane accumulates in every
       cycle, idle ones included, so in the cycle of product_first the upper
       half takes no held carry. The lane's sum output adds the held carry to
       the upper half, so the sum is exact in the cycle that done is set
     - unchanged
   * - leading-edge magnitude and partial products
     - +22.0 / +11.2
     - The 9 by 9 multipliers of the squares are the failing stage. Each
       scaled component is cut into three 6-bit slices, whose six 6 by 6
       partial products are registered. The next stage compresses them to a
       sum and a carry row, and the existing sum stage adds the two rows. The
       magnitude pipeline so takes one more stage, and magnitude_valid moves
       from stream_valid[6] to stream_valid[7]. The shared multiplier splits
       its 17-bit operand into three slices of 6, 6 and 5 bits, whose partial
       products are added in the existing product stage
     - magnitude 1 cycle later in each pass that reads it; products unchanged
   * - capture read and bank mux
     - +83.8 / +83.5
     - none
     - unchanged
   * - bin read into the cancellation loop
     - +37.3 / +22.0
     - none; a bin's read, cancellation and write-back stay at 4 cycles
       (limit 6)
     - unchanged
   * - search compare and select
     - +57.2 / +20.8
     - none; the earliest-crossing compare and select stays in one cycle
     - unchanged
   * - SRAM inputs
     - +66.5 / +63.7
     - none in RTL; see SRAM offset window below
     - unchanged
   * - host registers and crossings
     - over +100 / +105.1
     - none; every crossing is bounded by one core_clk period, now 666.6 ps
     - unchanged
   * - ports
     - +80.4 / +8.1
     - rpt_ready loads the output and skid registers of the report stream
       (68 flops) within its 296.6 ps, and hold padding on the same pins
       lengthens that path. The output stage becomes a two-entry register
       pair that the FIFO side fills by a write pointer. rpt_data and rpt_last
       are the entry that a read pointer selects, and rpt_ready loads only the
       read pointer and the two valid bits. The handshake is unchanged
     - unchanged
   * - replica gain rings
     - +38.2 / +6.4
     - The pair sums (ii + qq and qi - iq) move into the product stage, and
       every ring gets its own copy of the slot register, so a ring's
       accumulate is a two-operand 16-bit add behind a two-way slot mux
     - unchanged
   * - capture start and deadline compares
     - +22.1 / +12.2
     - The registered compares of the timebase count against each slot's start
       and deadline are split from 32-bit into 16-bit pieces. The existing
       next stage combines the pieces
     - unchanged
   * - pair differences and arrival divider
     - +37.9 / +11.1
     - The pair's two sites are decoded into registers one step ahead, so the
       stamp subtraction starts from registers
     - unchanged

The pass-through stays exactly 4 cycles, and the read latencies that the
correlator and engine see from the capture, replica and bin banks are unchanged.
A site's sweep still takes 591 G + 144 cycles, 3,099 at 29 lanes and 3,690 at
24, plus 2 cycles of pipeline fill and 11 cycles once a job, so a job of n
sites that are not missing takes n (591 G + 144) + 13 cycles, and the throughput
goal holds at 24 lanes as before. LANES stays 29: the trial shows no reason to change it, since the lane
class is closed by the accumulator split at any lane count. The engine's peak,
edge and early passes each end one cycle later, so a site's leading-edge work
takes 3 more cycles and a report leaves 12 cycles later at most. Every RTL
assertion waits until its module's reset has been asserted once, because
lmu_timebase's carry_ahead assertion fired before reset in 22 of 60 random
starts.

SRAM offset window at 666.6 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window keeps the release's derivation: the least early offset keeps 20 ps
of input hold at FF, the most early one 20 ps of input setup at SS, and both
are capped at 100 ps from the nominal insertion. The shorter period takes 74 ps
from every input setup slack at equal cells. At release 1.1's cells, replica
bank 1's address (81.1 ps at an offset of 86.4 ps at 740.7 ps) would keep 7 ps,
so the most early offset would be 73 ps and the window 57 to 73 ps, below
release 1.1's offsets of 81 to 91 ps and the tree builder's ideal offset of 97
ps. The grade restores the window in three steps.

* The SRAM input paths are sized for the new period, which release 1.1 never
  needed. In the trial the same seven-level decode and its driver take 325 ps
  instead of 387 ps and keep 63.7 ps at an offset of about 90 ps.
* The hold repairs after the tree and at global routing take a hold uncertainty
  of 40 ps at the SRAM clock pins in place of the clock's 10 ps, so that the
  SRAM inputs keep about 30 ps more hold at FF, at the cost of a few hundred
  hold buffers on paths whose setup keeps 50 ps or more. The least early offset
  fell from 61.8 to 66.8 ps on the trial and the first layouts to 32.8 ps on
  the final one.
* The tree builder is given an ideal offset of 80 ps instead of 97 (Clock tree
  of the grade).

On the final layout the least early offset is 32.8 ps and the most early one
97.8 ps, and the routed offsets lie at 61 to 77 ps. The grade's window is 45
to 90 ps, which keeps about 10 ps from each bound and from the offsets. The
clock report checks every layout against it. Registers beside the macro inputs
were not needed, and would have added a cycle to every bank's read latency,
which the correlator's and engine's fixed schedules do not allow without a
redesign of their address paths.

Clock tree of the grade
~~~~~~~~~~~~~~~~~~~~~~~

The core_clk registers arrive about the offset after the SRAM that the tree
reaches last, because the tree builder builds the offset as early arrival at
every SRAM. In the trial they arrived 303.6 ps after the root at SS, above the
nominal insertion of 300 ps. The grade's tree builder may place its buffers up
to 100 um apart instead of 80, fills its leaf clusters to 30 sinks, and is given
an ideal SRAM offset of 80 ps. On one placement the register mean on the tree's
own estimates was 329.2, 326.4, 310.2 and 293.7 ps at ideal offsets of 90, 85,
80 and 75 ps. On the routed layouts it went from 302.0 ps (buffers 100 um
apart), 299.8 and 322.0 ps (clusters of 30) and 294.4 and 306.0 ps (ideal
offset 90 ps) to 291.7 ps at 80 ps (runs/grade_1500.rst). The other limits of
the section Clock tree hold for the grade unchanged.

Hold
~~~~

Hold inside a block reads 4 to 6 ps worse in flat timing at a top, so the grade
keeps at least 6 ps of hold slack at FF in both modes at sign-off, within the
6% hold-buffer share. The flow's hold repair keeps release 1.1's margin of 5 ps
at the clock tree and at global routing, because a margin of 15 ps there took
the grade's first layout to 10,454 hold buffers, 7.0% of the cell area. The ECO
stage on the routed database then repairs hold again wherever it is below 8 ps
at FF, to a margin of 10 ps. In the trial 214 endpoints in each mode were below
10 ps. The project's slack check fails the grade below 6 ps at FF in either
mode.

Floorplan of the grade
~~~~~~~~~~~~~~~~~~~~~~

The grade keeps release 1.1's topology: the SRAM rows against the north and
south edges, the datapath band between them with the lanes under the capture
field, a core of 2:1 long from west to east at 63% starting utilization of the
grade's own netlist with its scan flops and the 42 SRAMs, and the same pin
order on each edge, placed by the same script.

Spare cells
~~~~~~~~~~~

Spare cells serve metal-only ECOs: a wrong or missing gate on a control path, a
missing qualifier or a one-cycle delay, each a few gates and at most two flops.
A group holds two INVx2, two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1, one
XOR2x1 and one BUFx4, one core_clk scan flop (SDFHx1) and a tie cell. Groups
stand every 25 um along the datapath band in two rows, so every logic cell is
within about 25 um of a group. That gives 24 groups, 4 of them nearest the host
registers with an hclk flop in place of the core_clk one: 240 gates, 24 tie
cells, 20 core_clk flops and 4 hclk flops, 288 cells or about 0.35% of the
placed cells. The spares are created after global placement by a script that
finds the band between the macro rows by query. Their inputs, the flops' scan
pins included, are tied low, and the gates and tie cells are dont_touch. The
flops are left free, so that the tree builder clocks them, and stay off the
chains, so that a metal-only ECO can link one into a chain. Spare cells are
named ``spare_*`` and are counted apart from the functional cells in every cell
figure of the project.

RTL freeze of the grade
~~~~~~~~~~~~~~~~~~~~~~~

The grade's RTL is frozen from the commit that adds this section on. Its
synthesized netlist holds 70,986 cells with 13,548 scan flops (11,078 um2 of
standard cells with scan), and the floorplan at 63% gives a core of 302.78 x
150.12 um (556 rows) and a die of 307.10 x 154.44 um, 47,428 um2. The grade's
sign-off configuration bounds the die area at 47,430 um2. On the layout that
froze it, the placed design read +17.7 ps of setup at SS with scan flops, clock
gates, OCV and the uncertainties in (runs/grade_1500.rst).

One change followed the freeze: the report pair's two last flags took a reset,
because the four-state run found rpt_last unknown after reset (runs/grade_1500.rst,
first whole sign-off). Its netlist holds 69,014 cells by sign-off's count, and
the core is 300.83 x 150.12 um and the die 305.15 x 154.44 um (47,128 um2),
within the bound.

Metal-only ECO for REPORT_WAITING
---------------------------------

Release 1.3 adds STATUS bit 16, REPORT_WAITING (interface specification, STATUS), to
release 1.2 by a metal-only ECO. Release 1.2's cells, places and base layers
stay exactly as released, and every new gate and flop is a spare cell of the
grade (Spare cells). The RTL and testbench change is a pair of patches in
status/, which make applies to a copy of the grade's sources under
build/lmu_1500_status/src. The patched RTL, synthesized with the grade's
settings, is the reference for equivalence. The ECO is one scripted stage
(status/eco.tcl) on release 1.2's final database, which make rebuilds from
the grade's frozen files as before.

RTL change
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - ``lmu_host``
     - a new input ``status_report_waiting``, taken as bit 77 of the holding
       register, so every other holding bit keeps its index; a new hclk
       register ``copy_report_waiting``, cleared and loaded with the other
       copies; STATUS reads it as bit 16
   * - ``lmu``
     - ``status_report_waiting`` is rpt_valid

The core loads the bit with the rest of the holding register as it raises the
status request, and the host copies it under the qualified crossing that the
other copied bits use. No other register or read changes.

Gate-level function
~~~~~~~~~~~~~~~~~~~

SDFHx1 has only QN. Each spare flop stores its register's value, as the
synthesized netlist does, so QN carries the complement and the logic reads the
complement throughout.

.. list-table::
   :header-rows: 1

   * - register
     - next state (D)
   * - ``status_holding[77]`` (core_clk)
     - AOI22(edge, !rpt_valid, !edge, QN), where edge is the AND of the
       status request's complement and its next state, which the other
       holding bits use as their load enable
   * - ``copy_report_waiting`` (hclk)
     - OAI22(!load, QN of the holding flop, !hold, QN), where load and hold
       are the other copies' enables (refresh or neither, each with hresetn
       high and the core reset flag low). In either reset both are 0 and D is
       0

Read data bit 16 is a register whose next state was the complement of an
AND-OR term t (t is 1 when read value bit 16 is 0 or the transfer is no read).
Its new next state is NAND2(t, NAND2(STATUS select, NOR2(QN of the copy, no
read))), that is the old next state or a read of STATUS with the copy set. The
STATUS select is the existing decode of haddr[6:2] = 17 that selects REPORTS
into bits 15:8. The inverter that formed the old next state keeps its input and
loses its load. !rpt_valid, !load and !hold come from spare inverters.

A first mapping stored each register's complement, with one AOI22 for each
flop and a NAND2 and an OAI22 for the read, six spares in all. It met timing
and routed clean, but the proof against the RTL pairs registers by name and
polarity and ended without an answer (runs/eco_status.rst), so the mapping
above, with four more spares, replaced it.

Spare cells and nets
~~~~~~~~~~~~~~~~~~~~

The script finds each signal by query: rpt_valid at the input of its port
buffer, the request edge at the AND of status_request's QN and D, the copy
enables at pins A2 and B2 of the AND-OR gate ahead of copy_load_armed, t and
the no-read term at the gate ahead of read data bit 16, and the STATUS select
at pin A1 of the AND-OR gate that takes copy_report_count[7] on A2. Where a
signal is repeated by buffers or inverters, the copy of the needed polarity
nearest the spare pin is taken. The inverter of rpt_valid comes from the group
nearest rpt_valid's driver, so that the port's own net gains only a short
wire. The core group is the one nearest that inverter and both polarities of
the edge, and the hclk group the one nearest read data bit 16.

.. list-table::
   :header-rows: 1

   * - group
     - cell
     - function
     - place (um)
   * - 23
     - spare_23_0, INVx2
     - !rpt_valid
     - 289.6, 88.2
   * - 21 (core_clk)
     - spare_21_flop, SDFHx1
     - ``status_holding[77]``
     - 265.6, 88.2
   * - 21
     - spare_21_6, AOI22x1
     - its next state
     - 264.8, 88.7
   * - 17 (hclk)
     - spare_17_flop, SDFHx1
     - ``copy_report_waiting``
     - 215.7, 88.4
   * - 17
     - spare_17_0, spare_17_1, INVx2
     - !load, !hold
     - 214.5, 88.2 and 88.97
   * - 17
     - spare_17_7, OAI22x1
     - the copy's next state
     - 215.2, 89.0
   * - 17
     - spare_17_4, NOR2x1
     - a read with the copy set
     - 214.3, 88.7
   * - 17
     - spare_17_2, spare_17_3, NAND2x1
     - a read of STATUS with the copy set (inverted), and read data bit 16's
       next state
     - 214.8, 89.0 and 88.4

Each used gate pin leaves its group's tie net. Group 17 keeps one NOR2x1, the
AOI22x1, the XOR2x1 and the BUFx4; group 21 keeps everything but its AOI22x1
and flop; group 23 keeps everything but one INVx2. The other 21 groups are
untouched, with 18 core_clk flops and 3 hclk flops. Group 17 alone held every
gate of the hclk side, so the mix served this change, with a second hclk
group within 25 um (groups 16 and 19) for a larger one.

Nets cut and joined, with each net's wire before and after the ECO:

.. list-table::
   :header-rows: 1

   * - net
     - signal
     - change
     - wire (um)
   * - net6198
     - request edge (BUFx3 copy)
     - joins spare_21_6/A1
     - 46.7 to 65.7
   * - net5989
     - !edge (BUFx4 copy)
     - joins spare_21_6/B1
     - 49.3 to 66.6
   * - net6423
     - rpt_valid, ahead of the port buffer
     - joins spare_23_0/A
     - 0.8 to 21.0
   * - _067916_
     - copy load
     - joins spare_17_0/A
     - 17.9 to 33.8
   * - _067868_
     - copy hold
     - joins spare_17_1/A
     - 60.3 to 67.1
   * - _052635_
     - STATUS select
     - joins spare_17_2/B
     - 26.0 to 36.0
   * - _078731_
     - t of read data bit 16
     - joins spare_17_3/A
     - 0.7 to 13.9
   * - net5199
     - no read
     - joins spare_17_4/B
     - 30.1 to 41.8
   * - _078732_
     - old next state of read data bit 16
     - leaves its D pin
     - 0.6 to 0
   * - _002802_
     - core chain 12, QN of u_capture.stamp[67]
     - moves from stamp[331]/SI to spare_21_flop/SI
     - 1.6 to 1.9
   * - _011781_
     - hclk chain, QN of u_host.burst[45]
     - moves from burst[108]/SI to spare_17_flop/SI
     - 6.7 to 7.2
   * - net231, net337
     - scan enables of stamp[331] and burst[108]
     - join the spare flops' SE
     - 12.1 to 12.7, 11.9 to 13.0
   * - spare_17_low, spare_21_low, spare_23_low
     - tie nets
     - lose the used pins
     - 5.1 to 1.9, 5.7 to 4.3, 4.6 to 4.5
   * - u_host.status_report_waiting_n
     - !rpt_valid
     - new: spare_23_0 to spare_21_6/A2
     - 25.8
   * - u_host.status_holding_report_waiting_n
     - !status_holding[77]
     - new: spare_21_flop/QN to spare_21_6/B2, spare_17_7/A2 and
       stamp[331]/SI
     - 54.1
   * - u_host.copy_report_waiting_n
     - !copy_report_waiting
     - new: spare_17_flop/QN to spare_17_7/B2, spare_17_4/A and
       burst[108]/SI
     - 2.7
   * - seven more new nets
     - the gates' outputs
     - new: AOI22 and OAI22 to D, !load, !hold, NOR2 to NAND2, NAND2 to
       NAND2, NAND2 to read data bit 16
     - 0.7, 0.5, 1.5, 0.6, 0.3, 0.4, 13.2

Scan
~~~~

Each used spare flop joins a chain of its own clock between two chained flops
on its own leaf clock net, where the link is a plain QN to SI wire, choosing the
link that adds the least wire: core_clk chain 12 between u_capture.stamp[67]
and stamp[331] (831 to 832 flops) and the hclk chain between u_host.burst[45]
and burst[108] (1,075 to 1,076 flops). SI, SE and QN are joined and the
chain's inversion count grows by one. Shift hold at FF is 14.0 ps into
spare_21_flop/SI and 42.9 ps into stamp[331]/SI, and 20.2 ps and 18.0 ps on
the hclk links, above the grade's 6 ps floor with no buffer, because both ends
of each link sit on one leaf clock net.

Timing
~~~~~~

The new paths, on the ECO database with extracted wires (make status-paths,
slack in ps):

.. list-table::
   :header-rows: 1

   * - path
     - setup SS
     - hold FF
   * - request edge to the holding register
     - 193.3
     - 46.5
   * - rpt_valid to the holding register
     - 402.1
     - 46.5
   * - holding register to the copy register (crossing, 666.6 ps bound)
     - 460.7
     - 27.7
   * - copy register to read data bit 16
     - 2,218.1
     - 45.9
   * - STATUS select to read data bit 16
     - 867.6
     - 45.9
   * - rpt_valid port (output budget)
     - 63.5
     - 
   * - chain links into and out of the spare flops
     - 
     - 14.0, 42.9 (core), 20.2, 18.0 (hclk)

The crossing's data path is the 54.1 um wire and one OAI22, within one core
period with 460 ps to spare at SS. The rpt_valid tap adds 20.2 um of wire and
an INVx2 input to the inverter ahead of the port buffer, so the port's output
slack at SS falls from 105.7 ps to 63.5 ps. In shift mode every new path has
over 7 ns of setup.

Layers and targets
~~~~~~~~~~~~~~~~~~

The router takes M2 to M4 for the new wires, and the joined nets keep their
wires. New wires and vias therefore change M1 (via landings), M2, M3, M4 and
V1 to V3, and V4 cuts drop from existing M5 wires of joined nets, splitting
those wires without changing their shapes. M6 to M9 and V5 to V9 keep every shape, and the sign-off
configuration (signoff/lmu_1500_status.toml) holds them frozen together with
the base layers, pins, pin order, outline and clock tree.

The estimate of rerouted nets is the 16 existing nets above and the 10 new
ones, 26 in all, and the ECO's own targets are:

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - ceiling
   * - nets rerouted
     - 26
     - 52
   * - cells added, removed, resized and moved
     - 0
     - 0

Every target of release 1.2 holds on the ECO database as well, with a
committed skew table equal to the database's (doc/skew_table_status.rst).

Low-power implementation
------------------------

Release 1.4 (lmu_1500_lp) re-implements the 1.5 GHz grade from RTL with
release 1.3's function, REPORT_WAITING included, for at least 10% less power on
the workload run at SS. It keeps release 1.3's outline, pins and pin order, so
that the top keeps its floorplan, and every timing target of the grade. Its
sources are release 1.3's patched copy with a power patch (lp/power.patch) on
top, in build/lmu_1500_lp/src, and its sign-off configuration is
signoff/lmu_1500_lp.toml.

Baseline
~~~~~~~~

Release 1.3 draws 287.96 mW at SS on the workload (88.55 us at 666.6 ps). The
split below comes from that database's whole sign-off run, with each instance
assigned to the unit whose registers or macros it drives (Power record of the
1.5 GHz grade, Baseline).

.. list-table::
   :header-rows: 1

   * - contributor
     - mW
     - share
   * - SRAM clock pins (42 macros)
     - 169.64
     - 58.9%
   * - SRAM fixed active power (sign-off's figure per macro)
     - 71.00
     - 24.7%
   * - SRAM leakage and other pins
     - 5.53
     - 1.9%
   * - registers
     - 18.11
     - 6.3%
   * - logic, repair and port buffers
     - 15.68
     - 5.4%
   * - clock tree and gates
     - 7.52
     - 2.6%
   * - hold buffers
     - 0.45
     - 0.2%

The SRAM clock pins dominate because every macro takes the clock in every
cycle, and the macro's view charges 1.345 pJ for each clock edge whether or not
ce_in is asserted. Capture banks draw 133.4 mW of it, bin banks 33.4 mW and
replica banks 8.4 mW.

Plan
~~~~

Each contributor, its cause and its fix, with the saving estimated from the
baseline and the workload's activity:

.. list-table::
   :header-rows: 1

   * - contributor
     - cause
     - fix
     - estimated saving (mW)
   * - SRAM clock pins
     - every macro is clocked in every cycle, although a capture bank is
       accessed in 3.9% of the workload's cycles on average, a bin bank in
       1.7% and a replica bank in 11.7%
     - a clock gate ahead of each macro, open in the cycles of an access
     - 162.9
   * - registers of the ungated units
     - the capture unit, bins, formatter, host, timebase and pass-through
       registers take the clock in every cycle
     - none: these units draw 5.9 mW in all, logic included, so gates on
       their register enables would save a few milliwatts, while each gate
       adds an early enable path and a gated branch to the tree
     - 0
   * - SLVT cells
     - timing repair in layout took SLVT cells to 14.5%
     - layout repairs without SLVT, which returns to LVT what synthesis chose
       and leaves SLVT within the plan's 12%
     - 0.4 (leakage and internal power)
   * - hold and repair buffers
     - 6,556 hold buffers, mostly on scan-in pins, toggle with their flops;
       2,849 cells were added after routing
     - the repair at global routing to the routed margin (Post-route repair)
     - 0.1
   * - SRAM data and address pins, operand isolation
     - 0.03 mW in all, since the macro's view charges little for pin toggles
     - none
     - 0

The access shares are the shares of cycles in which each macro's ce_in is
high at its clock edge, from a simulation of release 1.3's RTL on the workload
(Power record of the 1.5 GHz grade, Baseline). The savings add up to about
163 mW, so the block is estimated at about 125 mW against the goal of 259.0 mW,
a margin of about 134 mW. The saving holds beyond the workload: in one cycle at
most three capture banks, two bin banks and two replica banks can be accessed,
so the SRAM clock pins draw at most 29 mW in any run, and the block at most
about 146 mW. The SRAM gates alone meet the goal, so the
register gates, which would save a few milliwatts at the cost of new enable
paths in every unit, are left out.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper holds a clock gate (ICG) ahead of its macro. The gate is
enabled by the macro's access enable or by the core reset, and its test enable
is scan_en. ce_in stays the access enable with test_mode held off.

* An idle macro ignores its clock edge and keeps its memory, so a gate that is
  closed only while ce_in is low changes no write and no read. The project's
  macro model also holds its read data while idle, where the kit's model
  drives it unknown; no unit uses a bank's read data outside the cycle after
  its own read, so either model gives the same function. The read latency seen by the correlator and the engine, the
  pass-through's 4 cycles, a bin's read, cancellation and write-back in 4
  cycles, and the compare and select in one cycle do not change, because no
  register is added or removed.
* The gate is open in every cycle of the core reset, as every gate of the
  block is, although the macros themselves have no reset, and in scan shift. No
  crossing slot or holding register is behind a new gate.
* Two assertions in the wrapper check in every testbench run that the gate's
  enable is high in each cycle of an access and of the reset. They see the
  enable, not the gated clock, so a gate test (``make lp-gate-test``) runs each
  wrapper beside its macro on the ungated clock for 200,000 cycles of random
  accesses, resets, shift cycles and test mode, and requires exactly one macro
  clock edge in each cycle that opens the gate and equal read data.
* The gate's latch takes the enable while the clock is low, so the enable must
  settle before the gate's clock rises. The tree builder roots a tree below
  every gate, so each gate drives one buffer, which drives the macro's clock
  pin. The gate's clock pin therefore leads the macro's by 55 to 64 ps at SS
  (23 to 31 ps of it the gate), and its enable, with 50 ps of setup, is
  required about 15 ps before ce_in. On the trial layouts the worst enable kept
  +70.5 ps of setup at SS and the worst ce_in +89.0 ps.
* The tree builder balances each macro's clock through its gate and buffer.
  The longer branch takes the register tree later, because the registers
  follow the latest SRAM by the ideal offset (Clock tree of the release).

Clock tree of the release
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's tree reaches the farthest SRAM about 220 ps after the root, and the
registers follow it by the ideal offset. With a gate and its buffer in every
SRAM branch the core_clk register mean on the routed layouts rose from the
grade's 291.7 ps to 310 to 313 ps at the grade's ideal offset of 80 ps, above
the nominal insertion of 300 ps. The lane tree, which holds two thirds of the
registers behind its own gate, took one more level of buffers, and the clock
mux lost the SLVT cell that the grade's repair gave it. Three changes were
tried on the same placement, each through routing:

.. list-table::
   :header-rows: 1

   * - change
     - register mean (ps)
     - SRAM offsets (ps)
     - window basis (ps)
   * - ideal offset 80 ps (the grade's)
     - 312.6
     - 64.4 to 72.8
     - 43.1 to 72.9
   * - ideal offset 66 ps, hold uncertainty 45 ps at the SRAMs
     - 305.4
     - 53.3 to 62.5
     - 21.2 to 70.9
   * - each gate in ICGx4 driving its macro alone, its buffer removed after the
       tree (offset 80 ps)
     - 313.9
     - 59.8 to 68.9
     - 41.3 to 80.1
   * - the same at an offset of 55 ps, uncertainty 45 ps
     - 318.2
     - 39.3 to 51.5
     - 14.7 to 58.6

The window basis is the range of offsets at which every SRAM input keeps 20 ps
of setup at SS and of hold at FF (SRAM offset window at 666.6 ps). The release
takes the ideal offset of 66 ps with 45 ps of hold uncertainty at the SRAM
clock pins: its offsets lie inside the grade's window of 45 to 90 ps and its
insertion with offsets is 313 ps, within the 380 ps of the requirements, but
the register mean stays about 5 ps above the nominal insertion and the SRAM
inputs keep 20 ps of setup only up to an offset of about 71 ps, below the
window's 90 ps, because layout repair without SLVT leaves the SRAM input paths
slower than the grade's. Both misses stand in the pending list with their
figures, and the integration notes give the port registers' mean that a
neighbour's tree must match.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis chooses SLVT for 8% of the cells. Timing repair in layout may not
use SLVT, so that every cell it resizes or adds is LVT or RVT. On the first
layout this left 1.3% of the cells in SLVT after the clock tree, with placed
setup at +28.9 ps, against 14.9% and +14.5 ps at the grade's tree. The project's
routed check holds SLVT to the plan's 12%.

Post-route repair
~~~~~~~~~~~~~~~~~

The grade's ECO stage added 2,849 cells to the routed database, 2,331 of them
hold buffers and the rest resized cells and setup repairs. Three causes were
weighed.

* The repair at global routing kept a hold margin of 5 ps, while the ECO stage
  repairs every endpoint below 8 ps to 10 ps. Each path between 5 and 10 ps was
  therefore left to the routed database.
* The estimate at global routing reads some wires slower than extraction does.
  On the first trial layout the port path from sin_chan[3] to the pass-through
  had 20.3 fF and a 68 ps slew at its flop in the estimate, against 14.1 fF and
  38 ps extracted, so its hold read 21.2 ps before detailed routing and 2.1 ps
  after. Host registers fed from the AHB inputs and some scan-in pins behave
  the same way.
* The register mean moved between placements (292 to 322 ps on the grade's
  trials), which moves every port budget. On this release's layouts it lay at
  305 to 318 ps on the routed databases (Clock tree of the release), and the
  repair at global routing reads the same budgets as the ECO stage, so it is
  not a cause of the repair after routing.

The repair at global routing now keeps the ECO's margin of 10 ps. On the trial
layouts that cut the cells added after routing from 2,706 to 2,128, with the
hold buffers added after routing at 1,703. A margin of 16 ps, which covers the
estimate's error, cut them to 417 but took the design to about 10,500 hold
buffers, over the 6% share, and was rejected.

Spare cells of the release
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's ECO used ten spares in three groups: two inverters, two NAND2, a
NOR2 and an OAI22 in one group for an hclk flop's D input and the read path, an
AOI22 in another for a core_clk flop that stores the bit, and an inverter beside
the rpt_valid port to tap it without loading the port's path. The flop had to
store the value rather than its complement, because the proof pairs registers by
polarity, and both flops needed a complex gate in front. A second bit of the
same kind would have found no second AOI22 or OAI22 in those groups, and no
inverter beside the east ports but the one used. Each group therefore holds a
third inverter and a second AOI22 and OAI22, 13 gates in place of 10, and two
groups of three inverters, a NAND2 and a BUFx4 stand beside the core's west and
east edges at the mean height of the ports there. That gives 26 groups, 24 of
them with a flop (4 on hclk), 322 gates and 26 tie cells, about 0.5% of the
placed cells.

IR drop
~~~~~~~

The static drop follows the power, 2.89% at 287.96 mW on release 1.3. The
sign-off configuration keeps a tenth of the 3% limit in hand, a goal of 2.7%. On
release 1.4's final layout, sign-off reads 1.19% on VDD and 0.94% on VSS at
121.97 mW, with the worst point at a clock buffer, no longer at a macro.

Compact outline
---------------

Release 1.5 (lmu_1500_compact) implements release 1.4's RTL again in an
outline a tenth smaller, for the next chip's floorplan, with every target of
the 1.5 GHz grade and release 1.4.1's power and drop held. The function is not
cut: 29 lanes, 42 macros, the same throughput and fixed latencies. Its sources
are release 1.4's patched copy, unchanged, in build/lmu_1500_compact/src, and
its sign-off configuration is signoff/lmu_1500_compact.toml. Its die area goal
is 42,400 um2.

Baseline
~~~~~~~~

Release 1.4 keeps release 1.3's outline, sized at a 63% starting utilization
for a netlist that has since lost power but not area. The breakdown of its
final database is recorded in the area record of the 1.5 GHz grade (Baseline).
In short, the die is 305.154 x 154.44 um (47,128 um2), the macros take
17,556 um2, the standard cells 11,906 um2, and the cell rows are 52% full at
placement. The rows end about 19 um short of the core at each end, and the band
between the macro rows is 63.96 um tall.

Outline
~~~~~~~

The topology stays release 1.4's: two macro rows against the north and south
core edges, the band between them, pins on the west, east and north edges. The
band's height sets the outline. Its cells (11,339 um2 placed, about 11,900 um2
after the clock tree and hold repair, on release 1.4's figures) are placed in
the band's rows and in the row ends beside the macro rows, at a target density
of 72% at placement and about 71% of the rows at the end. The macro rows are
263.0 um long and fix no dimension, because a 2:1 core within 42,400 um2 is
wider than that.

A starting utilization of 71.25% (the 10,951 um2 of synthesized cells with scan
and the 17,556 um2 of macros, over the core) gives:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - die (um)
     - 305.154 x 154.44
     - 287.172 x 145.80
   * - die area (um2)
     - 47,128
     - 41,870
   * - core (um), rows
     - 300.834 x 150.12, 556
     - 282.852 x 141.48, 524
   * - starting utilization
     - 63.1%
     - 71.2%
   * - band height (um)
     - 63.96
     - 55.32
   * - core edge to each macro row's end (um)
     - 18.9
     - 9.9
   * - cell rows (um2)
     - 22,001
     - 16,858
   * - row density at placement
     - 52.3%
     - 67.9%

The row count is even and puts the north row's M4 pins on tracks, as in every
release. The die is 11.2% smaller than release 1.4's, 1.3% under the goal.

Macros
~~~~~~

The macros keep release 1.4's rows, pairs and orientation: pins toward a
shared channel, backs abutted, sites 0 and 1 in the south row and 2 and 3 in the
north, bin banks at the east end of each row, the replica banks in the rows.
The channels keep their widths (5.0 um for a 256x32 pair, 7.0 um for a 256x64
pair). A 256x32 macro has 75 signal pins on M4 at its pin edge, and a 256x64
macro 139; a 5.0 um channel gives 138 vertical tracks on M3, 104 on M5 and 78
on M7 for the two macros' wires out of its mouth. The channels carry hard
blockages and a 4.32 um soft blockage at each mouth, as before; wires on M5 to
M7 also leave a channel over the macros. The replica banks stay in the rows,
which leave 9.9 um at each end of the core, 7.4 um of cell rows beside the tap
halo.

Pins
~~~~

Every pin keeps release 1.4's edge, layer, shape and order along its edge. The
42 west pins (samples in) and the 109 east pins (samples out and reports) keep
their height within the band, scaled to the new band, on M4 tracks at least
0.096 um apart, which is their closest pitch in release 1.4. Where that pitch
pushes the top of a run above the band, the run moves back down to the band's
edge. The 126 north pins
keep their place across the die, scaled to the new width, on M5 tracks, with
core_clk in the middle of the north edge. The floorplan script reads the
pins' order from release 1.4's committed abstract, and the floorplan check
compares it pin by pin.

Power grid
~~~~~~~~~~

The grid keeps release 1.4's straps and pitches (M5 and M6 every 5.4 um, M7
every 10.8 um, M8 and M9 every 21.6 um), so the new outline has proportionally
fewer straps. The block draws release 1.4's power on 11% less area, but the
drop does not follow the power density: release 1.4's worst point was a clock
buffer at the inner edge of its wider row end, and the compact rows have no
such corner. On the final layout sign-off reads 1.09% on VDD and 1.00% on VSS
at 121.42 mW, against the goal of 2.7%.

Placement and repair
~~~~~~~~~~~~~~~~~~~~

Release 1.4's rows are 54.1% full of functional cells at the end, and its fill
and decap cells take 9,959 um2, about twice the 4,728 um2 that the outline must
lose. The area therefore comes from the floorplan, as the outline above takes
it. The cells that repair and the tree add are small against that:

.. list-table::
   :header-rows: 1

   * - kind (release 1.4, final)
     - cells
     - area (um2)
   * - hold buffers
     - 4,446
     - 376.1
   * - other repair buffers
     - 4,102
     - 355.5
   * - clock tree
     - 869
     - 158.4
   * - spare cells
     - 372
     - 43.9
   * - port buffers
     - 254
     - 20.1
   * - cells upsized by repair, area added
     - 1,048
     - 24.2

Taking every one of them out would save 1.7% of the die, so no recovery is
planned beyond what the denser band gives by itself. Release 1.4's spare mix
stays, sized to what release 1.3's ECO needed (Spare cells of the release). At
a pitch of 25 um from the west end the shorter band would hold 11 columns of
groups instead of 12, so the 12 columns are spread evenly over the core
(23.6 um apart), which keeps release 1.4's 26 groups, 24 of them with a flop.

The constraints hold scan_en constant in both modes, so the timer gives its
tree no slew and the repairs after placement leave it alone, while sign-off
judges the slew at every pin. On the first compact layout an inverter that
repair had put on the tree at placement drove 21 fF through the band after
routing, 361 ps of slew at SS against 320. The design repairs after the tree and
at global routing therefore lift scan_en's case analysis and repair its tree as
well.

Clock tree
~~~~~~~~~~

The tree is rebuilt for the new outline on release 1.4's schedule: the
registers follow the latest SRAM by an ideal offset of 66 ps. Release 1.4
missed the nominal insertion by 6 ps (306.0 ps) and kept 20 ps of SRAM input
setup only up to an offset of 70.1 ps. Both are judged again here.

* SRAM window. On the first layout the inputs of the two replica banks kept
  20 ps of setup only up to an offset of 60.7 ps, because the hold repair, which
  saw 45 ps of hold uncertainty at the SRAM clock pins, padded their enable and
  address paths with two or three hold buffers each. The repairs after the tree
  now see 80 ps of setup uncertainty at the SRAM clock pins: the clock's 22 ps,
  the 20 ps of margin, and the window's 90 ps less an offset of about 52 ps, the
  smallest that the tree gives. The hold repairs see 35 ps of hold uncertainty
  there, which keeps the window's 45 ps with hold to spare.
* Register mean. The mean follows the depth of the tree, which the tree builder
  sets from the leaf clusters. With release 1.4's clusters of 30 registers the
  final placement gave 309.6 ps. The band holds about a third more registers per
  um2, so a leaf buffer reaches more of them, and clusters of 50 end the tree a
  level shallower below the lane gate and two levels above the SRAM gates: the
  mean falls to 282.3 ps with every offset inside the window. The builder's
  levels do not follow the cluster size evenly (40 gave 303.0 ps and 60 gave
  330.1 ps on the same placement), so the mean is judged again on every layout.

Two further ideas were not needed and not tried: scheduling the port registers
alone to 300 ps, and SRAM clock gates at branch points of the tree in place of a
tree level.

Wide capture banks
------------------

Release 1.6 (lmu_1500_wide) builds each capture buffer from the 256x64 macro
that the bin buffers use, so that a site of a buffer takes two macros in place
of four. The block then has 26 macros: 16 capture banks (fakeram_256x64), 2
replica banks (fakeram7_256x32) and 8 bin banks (fakeram_256x64). The function
at every port and register of the interface specification is release 1.5's,
with 29 lanes, the same throughput and the same fixed latencies. The outline
and every pin are release 1.5's, so the block drops into its place at the top.
The sources are release 1.5's (release 1.4's patched copy) with the wide patch
on top, which changes the capture unit and its bank wrappers only. The sign-off
configuration is signoff/lmu_1500_wide.toml.

Bank map
~~~~~~~~

A capture word holds two consecutive samples of one site. Sample n of site i in
buffer s goes to bank n / 512 of that site and buffer, word (n mod 512) / 2,
in the low half (bits 31 to 0) for even n and in the high half (bits 63 to 32)
for odd n. Capture bank k is slot s = k / 8, site i = (k / 2) mod 4 and part
p = k mod 2. The bank address is bits 8 to 1 of the sample index, the part is
bit 9 and the half is bit 0.

Pairing
~~~~~~~

The macro has no write mask, so a word is written once, when its odd sample is
taken. Each slot holds one 32-bit holding register per site. The two slots can
capture one channel from different start times, so one bus sample can be even
in one buffer and odd in the other, and the register cannot be shared between
slots.

.. list-table::
   :header-rows: 1

   * - event in slot s, site i
     - holding register
     - bank write
   * - even sample taken
     - loads the sample
     - none
   * - odd sample taken
     - holds
     - in the next cycle, the high half from the sample register and the low
       half from the holding register
   * - capture begins
     - holds, count to 0
     - none
   * - deadline or load abort with an even count
     - holds
     - none
   * - deadline or load abort with an odd count
     - the last sample stays unwritten
     - none
   * - core reset
     - holds
     - none, the pending write is cleared

The holding register of a bank drives the bank's low write data directly, with
no multiplexer. The next even sample of the same site can load it in the cycle
in which the word is written at the earliest, so the bank takes the old value
at that edge.

An odd count at the end of a capture leaves its last sample unwritten, and the
last word of that site keeps what it held before. Such a site has fewer than
1,024 samples, so it is missing. The job control passes a missing site to the
correlator as skipped and to the leading-edge engine as missing, so neither
reads its banks, as in release 1.5. A site that completes holds 1,024 samples,
an even count, and every one of its 512 words is written. A core reset in
mid-pair stops the capture as in release 1.5, the held sample is dropped, and
a load in the cycle of a take aborts the job with every site missing. When a
load and a deadline fall in one cycle the deadline wins as before, and the
sample of that cycle is not taken.

Test mode
~~~~~~~~~

While test_mode is 1 the wrapper holds the macro enable off as before, so no
bank is written or read and the earlier contents stay. The interface
specification lets test_mode change while a job captures (Test mode), and one
case then differs from release 1.5: a pair split by the change. A pair is
written whole when test_mode is 0 in its write cycle, two cycles of the core's
clock after its odd sample is on the west bus, and not at all otherwise. Release
1.5 wrote the one sample of the pair that was written with test_mode 0. A job
whose capture spans a change of test_mode therefore differs from release 1.5 in
one sample of a site at most for each change, the even sample of the pair that
straddles it. The locked test_mode case falls to test_mode 0 before the last
sample of each site (sample 1,023), so sample 1,022 of the test-mode capture
reaches the bank, and its reports are the same as release 1.5's. Matching
release 1.5 exactly would take a read before the write of such a pair, and for a
rise of test_mode a write that test mode forbids, so the difference is kept and
stated in the interface specification and the integration notes.

After scan shift every register holds chain data, the tag and its valid bit
among them, as the correlator's sequencer does in release 1.5. A correlation
that runs across scan shift is not defined, and the core reset that follows
scan test clears the tag.

Read side
~~~~~~~~~

The correlator reads one sample a cycle from a site, at an index that steps by
one within a lag group. The capture unit keeps the tag of the word that the
previous cycle's request addressed (slot, site and bits 9 to 1 of the index) and
reads a macro only when the request leaves that word: at each odd-to-even
step, and at every group start, group wrap, site change and search offset
that puts the request in another word. A group of 620 steps reads the site's two
banks 310 or 311 times in all, instead of 620. The tag is valid only when the previous
cycle held a request made with test_mode 0, so a word read before a pause, a
core reset or test mode is never reused.

The read latency stays release 1.5's three cycles, and the correlator does not
change.

.. list-table::
   :header-rows: 1

   * - cycle
     - release 1.5
     - release 1.6
   * - request (the correlator's registers)
     - bank enable from slot, site and index bits 9 to 8
     - bank enable from slot, site and index bit 9, off on a tag hit
   * - 1
     - macro read data
     - macro read data
   * - 2
     - group register from a 4:1 mux of the site's banks, zero in every
       group not read
     - group register from a 2:1 mux of the site's banks and the half, or from
       the group's word register on a hit, zero in every group not read
   * - 3
     - read data register, an OR of the 8 groups
     - read data register, an OR of the 8 groups

Each group holds a 32-bit word register beside its 32-bit group register. A
macro read loads the requested half into the group register and the other half
into the word register. A hit on the other half swaps the two, and a hit on the
same half keeps the group register. A hit needs a request in the cycle before
to the same word, so the group register still holds that request's half. No
read uses a bank's output outside the cycle after its own read, as in release
1.5, so either macro model gives the same function.

The tag compare adds a 12-bit equality ahead of the bank enable, in series with
the slot, site and part decode. On release 1.5's final database the worst
capture clock gate enable kept +77.4 ps of setup at SS through seven stages,
and the compare costs two or three more. The enable paths are therefore read on
every layout of the release (Layout of the release below). Should they fail,
the correlator can register a flag for a request in the same word as the one
before, which takes the compare off the path.

Clock gates and power
~~~~~~~~~~~~~~~~~~~~~

Each of the 26 macros keeps its wrapper's clock gate. Release 1.5's power
breakdown (sign-off run of release 1.5, by ``scripts/power_breakdown.py``) gives
the estimate against the goal of 112.0 mW:

.. list-table::
   :header-rows: 1

   * - part
     - release 1.5 (mW)
     - release 1.6, estimate (mW)
   * - fixed power of the capture banks
     - 48.0 (32 x 1.5)
     - 40.0 (16 x 2.5)
   * - capture macro leakage
     - 4.13
     - 2.06
   * - capture macro clock pins (1.345 pJ an edge)
     - 5.10
     - 2.6, writes and reads halved
   * - added registers (256 holding, 256 word), their clock and the tag
     - 0
     - 1.0
   * - every other part
     - 64.2
     - 64.2
   * - total
     - 121.42
     - 109.9

The locked goal of 112.0 mW takes release 1.5's figure less the fixed power of
16 fewer macros and 1.4 mW for the halved accesses. This estimate also counts the
leakage of the 16 macros that go (2.06 mW) and halves the clock pin energy of the
capture banks, so it leaves about 2 mW to the goal.

Floorplan
~~~~~~~~~

The outline is release 1.5's, 287.172 x 145.80 um with a core of 282.852 x
141.48 um (524 rows), and every pin keeps release 1.5's shape and position,
copied from its abstract. The macro area does not change (a 256x64 macro is
twice as wide as a 256x32 one), so the band keeps its height of 55.32 um.

Each row holds 13 macros: the four capture groups of two sites (a group is a
slot's two banks of a site), the replica bank and four bin banks. The two banks
of a group face each other across one 7.0 um channel, with the 2:1 mux and the
group registers at its mouth. The pairs keep release 1.5's orientation, pins
toward the channel and backs abutted, sites 0 and 1 in the south row and 2 and
3 in the north, and the bin banks at the east end under the AHB-Lite pins and
the host.

Release 1.5's row of 21 macros was 263.0 um long. Thirteen macros with six
channels take 251.0 um, which frees 12.0 um per row. The row is centred, so each
row end grows from 9.9 to 15.9 um and the rows gain about 1,000 um2 for cells.
Two gaps between capture groups, under the north pins at 92.9 um and under
core_clk, were tried instead. They cost 4.1 points of row density at placement
(70.4% against 66.3%) and gave no placed slack, because the macros block M1 to
M4 only and the north pins reach the band on M5 over them, as in release 1.5.
With the centred row the channel of site 3 in slot 1 (156.1 to 163.1 um) lies
under core_rst_n, pps, scan_clk, test_mode and scan_en, two other channels under
scan chains 4 and 6, and the replica bank's channel under scan_out[10]. Every
other north pin crosses a macro.

The broadcast root is the read data register. Every capture group lies west of
the replica banks, so the placer puts the root in the band among them: on the
final layout it stands at about (91, 68) um, and the farthest group register is
108 um away (Manhattan distance of the means), against 122 um in release 1.5.

The holding and word registers are placed at the channel mouths, and the 12
spare columns stay spread over the core as in release 1.5. The scan chains take
the 512 added registers: 16 chains of 866 to 1,076 flops on the first placement
(the 15 core_clk chains and the hclk chain).

The holding register drives the macro's low write data with no register between,
where release 1.5's shared write data register fed every capture bank through a
buffer tree. The hold margin of these paths rests on the SRAM offset of about
60 ps against the 35 ps of hold uncertainty that the repairs see at the SRAM
clock pins, and the hold repair pads them where needed, within the 6% share of
hold buffers.

Power grid and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps release 1.5's straps and pitches, and the macro grid covers the
26 macros. The drop is judged on the final layout, together with the bank-read
case of the compact review (A14). A 256x64 capture bank clocked in every cycle
draws 6.66 mW (2.5 mW fixed, 4.04 mW on the clock pin and 0.13 mW of
leakage), against 5.67 mW for a 256x32 bank. One cycle opens three capture
banks at most (two writes and one read).

The clock schedule stays release 1.5's: the registers follow the latest SRAM
by an ideal offset of 66 ps, with the SRAM setup and hold uncertainty of the
repairs. There are 26 SRAM clock pins instead of 42. With release 1.5's leaf
clusters of 50 the builder put four buffers above each SRAM gate and the
register mean came to 336.4 ps at the tree. Leaf clusters of up to 60 registers
within 40 um end those branches a level higher, and the mean is 277.0 ps on the
routed database (record Wide capture banks of the 1.5 GHz grade, Clock tree).

Layout of the release
~~~~~~~~~~~~~~~~~~~~~

On the final database sign-off reads 108.74 mW, a static drop of 0.98% on VDD
and 0.92% on VSS, setup +18.0 ps at SS and hold +7.7 ps at FF, estimates on the
SRAM macros' typical view. The worst capture
clock gate enable keeps +80.6 ps of setup at SS and the worst capture ce_in
+131.4 ps. The bank-read case with capture banks clocked in every cycle reads
1.34% for one bank, 1.50% for three and 1.52% for four. The register mean is
277.0 ps with SRAM offsets of -60.6 to -50.8 ps, and hold buffers take 2.96% of
the cell area. The figures of each step are in the record Wide capture banks of the
1.5 GHz grade.
