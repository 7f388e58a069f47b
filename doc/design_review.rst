Design review
=============

The plan was reviewed before design work against the requirements alone, in
one round, and again later in a second round on the plan and the requirements.
Each finding is a case that fails on the plan as first written. The fix is in
the specification, and the test or run named in the last column shows that the
case now holds. Bench runs are those of the top-level testbench
(tb/README.rst); model tests are those of model/test_model.py.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Software submits job N+1 and writes job N+2's first burst word one hclk
       cycle later. The core copies the descriptor after its synchroniser and
       takes N+1's channel with N+2's burst bits, unflagged.
     - high
     - Staging registers, and a descriptor slot loaded at submit only when
       empty and frozen until the core acknowledges. A submit to a full slot is
       discarded with a sticky error, and STATUS shows the slot full.
     - bench run ``test=workload``: back-to-back submits with the next job's
       staging registers written in every hclk cycle of the handshake, each
       report checked against its own descriptor
   * - R2
     - A peak at Lp = 5 makes the edge pass read bins -11 to 5 (words 245 to
       255), Lp = 143 makes the cancellation write words 144 to 159, and a
       crossing at bin 0 gives a negative arrival reported as valid.
     - high
     - Every pass clamped to bins 0 to 143. A crossing at bin 0 gives a = 0 and
       a window-edge flag, so its pairs are invalid.
     - bench run ``test=edges``: peaks at lags 0, 15, 16, 127 and 143 and a
       crossing at bin 0; model tests of the clamped windows
   * - R3
     - The interpolation's lower point is never read when the crossing is the
       first bin of a pass. An all-zero site gives T = 0 and 0/0 in the divider
       and is reported as valid, and thr = 0 does the same.
     - high
     - A pass that starts above bin 0 also reads the bin before its first
       candidate. No shift when every bin is zero. A site below min_peak, or
       with a zero peak, is weak. A submit with thr = 0 is refused. q = 0 when
       the two magnitudes are equal.
     - bench run ``test=edges``: an all-zero site, a site below min_peak, a
       crossing at the first bin of each pass; run ``test=registers``: thr = 0
       refused
   * - R4
     - The next job's replica build overwrites the gains and its window stamps
       overwrite ts(i) while the previous job is still in the leading-edge
       engine.
     - high
     - Two job slots, each with its own capture buffer, replica bank and job
       record. At hand-over the record and gains are copied into the engine,
       and only then is the slot released.
     - bench run ``test=workload``: back-to-back jobs with different bursts and
       channels and the pipeline full, every report checked against the model
   * - R5
     - A window (945 us) is longer than a timeslot (577 us). With one capturing
       job, the next job starts 399 samples late and a sidelobe is reported as
       its arrival.
     - high
     - Both slots capture at once, writing a sample of a shared channel to
       both buffers in the same cycle. A site whose first sample is more than
       one sample period after the start time is flagged late.
     - bench run ``test=timeslots``: two jobs on one channel one timeslot
       apart at the real sample spacing, and a job whose start has passed
   * - R6
     - A row of 21 macros with 8 um channels and halos is about 319 um, against
       a 293 um core.
     - high
     - Back-to-back pairs abut on their pinless sides and share a channel sized
       from the pin count, so a row is about 268 um. The replica banks move to
       the band's west end if the core is too narrow.
     - floorplan run at the measured outline and the floorplan check script
   * - R7
     - A nominal insertion of about 280 ps plus late offsets of up to 100 ps
       and 60 ps of skew puts a late register near 410 ps, over the 380 ps cap.
     - high
     - Nominal insertion at most 300 ps, macros early, late offsets at most
       about 50 ps.
     - clock-tree run with the insertion, skew and offset script
   * - R8
     - A 100 ps buffer-built offset at SS is about 60 ps at FF, too little to
       cover the macros' 55 ps input hold there, so the macro inputs need about
       7.7% of the cell area in hold buffers.
     - medium
     - Every macro 85 to 95 ps early at SS, macro input hold at FF listed in
       the skew table, one hold-buffer budget for scan, delay line and macro
       inputs.
     - clock-tree run: skew table and the hold-buffer share on the final
       netlist
   * - R9
     - The IR-drop limit was taken at 0.7 V (21 mV) while the targets hold at
       SS, 0.63 V (18.9 mV), where macro current is 11% higher and leakage
       several times that at TT.
     - medium
     - Static drop analysed at SS against 18.9 mV per rail with every macro
       active.
     - sign-off ir check at SS on the routed database
   * - R10
     - All 9,500 um2 of cells go into a band of about 17,600 um2, so the
       placement density there is 54% at synthesis and 61 to 70% after repair,
       not 63% of the core.
     - medium
     - Density budgeted on the band, row ends and edge strips, with channels
       kept clear but for soft blockages at their mouths.
     - placement run: density map and legalisation displacement in the run
       record
   * - R11
     - At 20 lanes 7 groups miss lags 140 to 143 and 8 groups write bins 144 to
       159, and 20, 28 and 32 lanes cost area without throughput.
     - medium
     - G = ceil(144 / LANES), the last group holds only its real lags, and the
       accepted lane counts are 12, 14, 15, 16, 18, 21, 24 and 29.
     - bench run ``test=workload``: correlation_cycles against the formula, and
       the throughput goal in sign-off
   * - R12
     - A read in the cycle after a write to the same register returns the old
       value, because hrdata is loaded on the edge at which the write lands.
     - medium
     - The write's new value is forwarded to hrdata.
     - bench run ``test=registers``: write then read of every writable register
       in consecutive cycles
   * - R13
     - An AHB write in the first cycle after hresetn rises is answered OKAY but
       lost, because a synchroniser holds lmu_host in reset for two more
       cycles.
     - medium
     - hresetn is timed as an hclk input and resets lmu_host directly. It is
       synchronised only into core_clk, as a flag.
     - bench runs ``test=registers`` and ``test=reset_host``: a write in the
       first hclk cycle after hresetn rises; ``test=reset_core``: the same
       after core_rst_n

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A single path whose replica has a sidelobe at d = 8 above thr, with a dip
       below thr between it and the main lobe. The edge pass returns the
       sidelobe as kp, the cancellation clears it, and the early pass, which
       reads only the bins below kp, finds nothing, so the arrival is reported
       about 4 samples early.
     - high
     - kp is the first bin of the unbroken run of bins at or above the
       threshold that ends at Lp, so the early pass sees the cancelled
       sidelobe.
     - model test of the sidelobe case; bench run ``test=edges``
   * - S2
     - A normalising shift in both directions makes every site's peak
       magnitude lie between 2^34 and 2^37, so min_peak cannot tell a noise-only
       site from a strong one.
     - high
     - The shift only reduces, and min_peak is compared with the peak's
       magnitude with the shift undone (m(Lp) x 4^s), on a stated scale.
     - model test of a noise-only site; bench run ``test=edges``
   * - S3
     - A timebase load that travels with the descriptor waits for a free job
       slot, so it misses its pps, and two jobs with start times that the
       unaligned count never reaches hold both slots for ever.
     - high
     - The load has its own handshake, which the core acknowledges at once.
     - bench run ``test=timebase``: a load armed and acknowledged while both slots are held
   * - S4
     - A load that moves the count between two sites' first samples makes
       their stamps disagree by the load's step, and the pair is reported as
       valid.
     - high
     - A load ends every job that has stamped a window and not finished
       capture. The job is reported with every site missing and the load flag.
     - model test and bench run ``test=timebase``: a load between two sites'
       first samples
   * - S5
     - Ts as an integer (1,246 for 1,246.154 cycles) makes D 21.5 cycles short
       for arrivals 140 samples apart, more than the 19.5-cycle resolution.
     - medium
     - Ts is a fixed-point number with 16 fraction bits, and only the final D
       is rounded.
     - model test; bench run ``test=timeslots`` with Ts of 1,246.154

Findings after layout
---------------------

These came from the layout, the clock report and the mutant analysis after the RTL freeze. None needed an RTL
change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The routing stage read its constraints before any wire existed, so the port budgets counted from the
       register nearest the unwired tree's mean while sign-off, reading after extraction, counted from another.
       The flow then repaired port paths against a reference 1.1 ps away from sign-off's.
     - low
     - The routing and ECO stages read the constraints again after each wire estimate and extraction.
     - ``make check-routed`` (every port delay names a reference register); sign-off slack check in the
       closure run (runs/closure.rst)
   * - L2
     - The SRAM window of 85 to 95 ps, an allocation made before layout, could not be met together with the
       300 ps nominal insertion: 23 of 42 SRAMs arrived 80 to 85 ps early, while their input hold at FF
       still kept 37 ps.
     - medium
     - The window is derived from the routed table: 60 to 100 ps, with 20 ps kept at the input hold at FF and
       the input setup at SS (specification, SRAM offset window).
     - ``make clock-report``: ``sram_offsets`` and ``sram_window_basis``
   * - L3
     - The interface did not say what test mode does to the memories, so no run could show a bank written
       while test_mode is 1.
     - low
     - Interface specification, Test mode: every SRAM is deselected and keeps its contents; test_mode changes
       only with the clocks low.
     - bench run ``test=test_mode`` (capture and replica build in test mode, later reports bit for bit)
   * - L4
     - The sweep reads capture samples 0 to 734 only (591 + 143), so the banks of samples 768 to 1,023 (one of
       four per site and slot, eight macros) hold data that no output uses. A fault on their enables, such as
       sign-off's mutant 13, cannot be seen at any port.
     - low
     - Release 1.0: none, because the requirements fix the 1,024-sample window and the RTL is frozen.
       Release 1.1 gives each site a search offset of 0 to 289 samples (specification, ECO for search
       offsets), so every capture bank serves the function.
     - release 1.1: bench runs ``test=test_mode`` (offset 289 on every site of both slots after captures in
       test mode) and ``test=workload`` (random offsets); lmu_offset's mutant check
   * - L5
     - The testbench polled STATUS for up to 80 hclk cycles against the stated bound of 16.
     - low
     - The bound is derived at the slowest ratio (test mode, 1 + 12 + 3 cycles) in the interface
       specification, and every read of the copied bits is held to it.
     - bench runs, ``test=test_mode`` with pps edges at every phase of the status round

ECO for search offsets
----------------------

The ECO plan (specification, ECO for search offsets) was reviewed before the patch was written, against the
requirements and the specification, by a reviewer who had no part in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The import took the cones of changed registers alone. Bit 14 of an arrival field is a constant 0 in
       release 1.0 (at most 16,319), and o(0) = 256 with k = 1 gives 16,384. The register behind
       rpt_data[14] would be copied, but the port would stay on its old driver and the register would then be
       removed as unloaded. An adder between the read-index register and the macro pins would likewise be
       missed, so the bank mux would select bank 1 while the macros read bank 0.
     - high
     - Every endpoint is compared by an equivalence run of the two synthesized netlists: register data pins,
       output ports, macro input pins and clock gate enables. The adder stands ahead of the read-index
       register, so the macro address logic does not change.
     - equivalence of the ECO netlist with the patched RTL (``make offset-equivalence``, sign-off's equiv and
       rtl checks); bench runs with arrivals of 16,384 and more
   * - E2
     - A new flop placed beside a capture bank could be hung on that SRAM's leaf, which runs 80 ps early at SS,
       so the register spread would reach 90 ps against 60 and its paths would lose 49 ps of hold at FF.
     - medium
     - The clock stage takes only leaves whose every sink is a register, under the new netlist's own clock
       or clock gate.
     - ``make offset-clock-report`` (register spread and the SRAM offset window on the ECO database)
   * - E3
     - Cells "left without a load" also matched taps, fill and decaps, which have no output.
     - low
     - The sweep walks back from the nets that the moved endpoints left and removes logic cells only.
     - sign-off's frozen check (no start cell removed beyond the listed cones), drc and lvs
   * - E4
     - The plan gave the ECO no sign-off configuration, so nothing would run the crossings, the clock report
       or the equivalence on the ECO database.
     - low
     - signoff/lmu_offset.toml with release 1.0's limits, a frozen table and the ECO's own targets.
     - ``make signoff`` (runs/release_1.1.rst)

1.5 GHz grade
-------------

The grade's timing plan (specification, 1.5 GHz grade) was reviewed before its RTL patch was written, against the
requirements, the specification and the trial (runs/grade_1500.rst), by a reviewer with no part in the plan. The
plan was then fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The plan's magnitude fix registered the 9 by 9 partial squares ahead of their sum, which release 1.1
       already does. The failing stage is the 9 by 9 multiply itself (scaled_q to square_low_q, +11.2 ps
       routed), so the fix left it as it was.
     - high
     - Each scaled component is cut into three 6-bit slices whose six partial products are registered, then
       compressed to two rows in a stage of their own. magnitude_valid moves to stream_valid[7].
     - the grade's placed and routed class table (runs/grade_1500.rst); every bench run, which compares each
       report bit for bit
   * - G2
     - The stage budget assumed a loss of at most 15 ps from placement to routing and 60 ps of clock-to-output.
       The trial lost 32 ps on the replica rings, 36 on the search and 72 on the report port, and a scan flop
       at a fanout of eight takes 95 ps.
     - medium
     - Each class is planned at its trial loss plus 15 ps at placement, with 95 ps of clock-to-output.
     - the grade's placed and routed class table (runs/grade_1500.rst)
   * - G3
     - The report port was left to sizing at +8.1 ps routed, below the plan's own 15 ps. rpt_ready loads 68
       flops, and hold padding at the new margin lands on the same pins.
     - medium
     - A two-entry output register pair. rpt_ready loads only the read pointer and two valid bits.
     - bench runs ``test=backpressure`` and ``test=workload``; sign-off's port budgets
   * - G4
     - The lane runs in idle cycles too. A lower half that wraps in the last idle cycle leaves a held carry of
       1 at product_first, and every bin of that lane is then 32,768 too large. The lower half adds four terms,
       so its carry reaches 3 and needs two bits.
     - medium
     - A 2-bit held carry, which the upper half does not take in the product_first cycle.
     - the grade's lane test (``make grade-lane-test``), with gaps between groups and a wrap in the last idle
       cycle; every bench run
   * - G5
     - The plan said that release 1.1's cells would invert the SRAM window and quoted release 1.0's 82.6 ps.
       With release 1.1's 81.1 ps the window would be 57 to 73 ps, narrow and below the offsets that the tree
       gives, not inverted.
     - low
     - The derivation is corrected. The hold repairs take 40 ps of hold uncertainty at the SRAM clock pins, so
       the least early offset falls to 32.8 ps on the final layout, and the grade's window is 45 to 90 ps.
     - ``make grade-clock-report`` (sram_window_basis on the grade's routed database)
   * - G6
     - The trial's register mean was 303.6 ps against the nominal insertion of 300 ps, and the plan had no fix.
     - medium
     - The grade's tree places buffers up to 100 um apart, fills leaf clusters to 30 sinks and takes an ideal
       SRAM offset of 80 ps, because the registers arrive about the offset after the last SRAM.
     - ``make grade-clock-report`` (nominal_insertion)
   * - G7
     - The ECO stage repaired only negative hold and left +4.8 ps at FF in the trial, below the grade's 6 ps.
     - medium
     - The ECO stage repairs hold below 8 ps to a margin of 10 ps, and the slack check fails the grade below
       6 ps at FF.
     - ``make grade-check-slack``; sign-off's hold at FF in both modes
   * - G8
     - lmu_host's core_clk assertions had no disable, so a test that resets hclk alone from a random start could
       fire them on the core's random state.
     - low
     - Assertions on core_clk wait for the core reset to have acted, those on hclk for hresetn.
     - bench runs from random starts (seeds 1, 9 and 12) and ``test=reset_host``
   * - G9
     - The spare groups were counted without their tie cells (288 cells, not 264), and a non-scan spare flop
       used in a metal-only ECO would leave the design with an unscanned flop.
     - low
     - The count includes the tie cells, and the spare flops are scan flops with their scan pins tied and
       kept off the chains.
     - the floorplan check (``make grade-check-floorplan``) and the place stage's spare report

Metal-only ECO for REPORT_WAITING
---------------------------------

The ECO plan (specification, Metal-only ECO for REPORT_WAITING) was reviewed against the requirements, the
specification and the first ECO database by a reviewer who had no part in the plan. That database held the
first mapping, whose spare flops stored their registers' complements. The reviewer checked each new next-state
function against the RTL with a SAT proof built from the netlist's cells, read the timer on both databases, and
compared the two GDS files layer by layer. The findings below changed the mapping and the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The proof of the ECO netlist against the patched RTL ended without an answer: the two new registers are
       spare flops with other names that stored complements, and the checker found no partner for
       ``status_holding[77]`` and ``copy_report_waiting``.
     - high
     - Each spare flop stores its register's value (four more spares for the complements that the logic
       reads), and the proof's job renames the two flops in its copy of the netlist after the RTL registers
       that the ECO's register map names. Only the names change.
     - ``make status-equivalence`` (EQUIVALENT), seen to fail on a netlist with one spare pin moved; sign-off's
       equiv and rtl checks
   * - W2
     - The tap of rpt_valid loaded the port's own inverter with 45.6 um of wire, so the port's output slack at
       SS fell from 105.7 to 31.7 ps and its clock-to-output grew by 74 ps.
     - medium
     - rpt_valid's complement comes from a spare inverter of the group nearest the port's inverter, 19.8 um
       away. The port's net gains 20.2 um and one input, and its slack at SS is 63.5 ps. The integration notes
       give the change of clock-to-output.
     - ``make status-paths``, sign-off's slack check, the committed Liberty views (rebuilt check)
   * - W3
     - The ECO and its frozen check both start from the rebuilt release 1.2 database, and nothing tied that
       rebuild to the released one, so a drifting rebuild would carry the ECO onto other base layers unseen.
     - medium
     - The ECO stage fails unless the rebuilt routed DEF has release 1.2's md5 (6165819a...).
     - ``make status``, seen to fail with a wrong checksum
   * - W4
     - No step held the mask set to M1 to M4 and V1 to V4. M5 is left out of the frozen layers because
       sign-off counts a new V4 cut's landing on an existing M5 wire as a change, although the wire's shape
       stays.
     - low
     - ``make status-gds-layers`` compares the two GDS files layer by layer and fails unless exactly the
       planned eight layers differ; it is a step of ``make signoff``.
     - ``make status-gds-layers``, seen to fail on a shorter planned list
   * - W5
     - Sign-off's DRC draws 100 of 496 windows by density and seed, not by where the ECO changed metal.
     - low
     - Not taken as a project step: sign-off's drc check is the project's DRC, and the project writes no
       check beside one that sign-off makes. The reviewer ran the kit's deck once on the 15 windows that
       held the first mapping's wiring, in both GDS files: 8,590 markers in each, at the same places and under
       the same rules. The final mapping was not run that way.
     - sign-off's drc check on its draw of windows
   * - W6
     - Chains 12 and 15 each gain a flop, so they change length and returned polarity, and a tester program made
       for release 1.2 would fail on both.
     - low
     - Release 1.3's chain table, with lengths, polarity and the 1,076-cycle fill, in the integration notes.
     - ``make status-scan-shift``, which reads the lengths from the chain report
   * - W7
     - Sign-off named committed views and a skew table that did not exist yet.
     - low
     - views/lmu_1500_status and doc/skew_table_status.rst generated from the ECO database and committed.
     - sign-off's rebuilt check, ``make status-clock-report``

The cases that held: the request edge and its complement are the holding bits' own load enable; the STATUS
select decodes exactly haddr[6:2] = 17 and the no-read term covers every refusal; both spare flops sit on
ungated leaves of their own clocks, as do their scan neighbours; a refresh that meets a word's transfer captures
a state that the interface already describes; either reset clears the copy, and the first read after each
reads 0; the test-mode round is at most 15 cycles against the bound of 16; the crossing keeps 462 ps of its
666.6 ps bound; no touched net breaks a slew, capacitance or fanout limit; shift hold on the new links is above
the 6 ps floor; and the spare mix sufficed.

Low-power implementation
------------------------

The power plan (specification, Low-power implementation) was reviewed against the requirements, the
specification and the power patch by a reviewer who had no part in the plan, on the first trial layouts of
release 1.4 and on release 1.3's database. The reviewer read the timer one corner a session on copies of both
databases (reproducing release 1.3's clock figures exactly), ran the locked testbench on a copy of the sources
whose wrappers also held an ungated twin of each macro, ran a wrapper testbench of 200,000 random cycles, and
reran the static drop with the macros that one cycle can open at full clock power.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Each SRAM branch holds the gate and a buffer that the tree builder roots below it, 55 to 64 ps from the
       gate's clock pin to the macro's, and the registers follow the latest SRAM by the ideal offset. On the trial
       the register mean rose above the nominal insertion of 300 ps, and a top balanced to release 1.3's port
       registers would lose that much on its port paths.
     - high
     - Three changes were tried through routing (specification, Clock tree of the release): a lower ideal offset,
       the gate in ICGx4 driving its macro with its buffer removed after the tree, and both. The best, an ideal
       offset of 66 ps, leaves the mean at 305.4 ps; the nominal insertion stays a listed miss, and the
       integration notes give the new port registers' mean for the top's trees.
     - ``make lp-clock-report`` (nominal_insertion, listed as pending), the integration notes
   * - P2
     - On the trial, replica bank 0's input hold at FF supported offsets from 47.7 ps only, above the window's
       45 ps.
     - medium
     - Hold repair takes 45 ps of hold uncertainty at the SRAM clock pins in place of 40. The final layout's
       basis reaches 24.3 ps on the hold side, within the window's 45 ps; its setup side (70.1 ps against 90) is a listed miss (specification, Clock tree of the release).
     - ``make lp-clock-report`` (sram_window_basis)
   * - P3
     - The plan put the gate's clock 23 to 31 ps ahead of the macro's; with the buffer below the gate it is 55
       to 64 ps, so the enable is the tighter input at the bin banks (+70.5 ps at SS against +89.0 ps for
       ce_in). No project check reports it.
     - low
     - The specification gives the measured lead. The enables are timed by sign-off's gating check at every
       corner.
     - sign-off's slack check
   * - P4
     - The wrapper's assertions check the gate's enable, which is assigned two lines above them, not the gated
       clock, so a gate taken from the wrong net, a tied test enable or a macro left on the ungated clock would
       pass them.
     - low
     - A gate test runs each wrapper beside an ungated twin of its macro for 200,000 random cycles and requires
       exactly one macro edge per open cycle and equal read data. It fails on a macro left on the ungated clock
       and on a test enable tied low.
     - ``make lp-gate-test``
   * - P5
     - The static drop averages the gated clocks over the workload, while a capture bank being read is clocked
       for 256 cycles in a row. With four macros at release 1.3's full power the trial's worst drop was 2.22%,
       against 1.20% averaged. Both figures are from the trial layout; the case was not run on the final
       database, whose averaged drop in sign-off is 1.19% on VDD and 0.94% on VSS (release 1.4.1).
     - low
     - None needed for the 2.7% goal; the case is recorded beside the averaged figure.
     - the reviewer's grid run on the trial (VDD only); sign-off's ir check on the final database (averaged)
   * - P6
     - Several statements of the plan did not match the trial: the register mean, the gate driving the macro
       directly, the gate's lead, the need for the reset term, the idle macro holding its read data under the
       kit's model, and the 125 mW read as a saving.
     - low
     - The specification was corrected from the trial's figures.
     - this review
   * - P7
     - Whether the saving is the workload's alone.
     - none
     - The workload is the busiest of the twelve runs (gates open 3.91%, 1.70% and 11.72% of cycles), and at
       most seven macros can be open in one cycle, which bounds the SRAM clock pins at 29 mW in any run.
     - sign-off's power check on the workload (release 1.4.1); ``make lp-power`` on the busiest run, both
       releases, and on release 1.3's workload
   * - P8
     - A gate closed during a reset, in the cycle of a crossing's copy or in one access, and the fixed latencies.
     - none
     - Every run of the locked testbench and eight runs from random starts passed with ungated twins compared
       every cycle; no register was added or removed, and no crossing slot or holding register is behind a gate.
     - ``make lp-gate-test``, the locked testbench, ``make lp-random-starts``, the proof (``make lp-proof``)
   * - P9
     - Scan shift and test mode through the new gates.
     - none
     - In shift the gates pass scan_clk and ce_in is held off by test_mode; shift hold at FF was +8.7 ps on
       the trial, and no flop or chain link was added.
     - ``make lp-scan-shift``, sign-off's slack check
   * - P10
     - Hold at FF after SLVT is given back.
     - none
     - Hold at FF was +12.4 ps (func) and +8.7 ps (shift) on the trial, the hold buffers 4.60% of the area and
       SLVT 1.2% of the cells.
     - ``make lp-check-slack``, ``make lp-hold-share``, ``make lp-check-routed``

Not checked by the review: sign-off itself, TT timing, flat timing at a top, the hand-off views' clock latency,
the VSS grid in the active-macro case, dynamic drop, and a bench run busier than the workload, which P7 bounds by
reasoning.

Compact outline
---------------

The area plan (specification, Compact outline) was reviewed against the requirements and the specification by a
reviewer who had no part in the plan, on release 1.4's final database and on the first compact layout, which
reached the ECO stage during the review. The reviewer read the timer one corner a session on copies of both
databases (reproducing the flow's worst setup within 0.05 ps), read sign-off's first run on the compact layout,
reran the static drop with release 1.4's grid method, and scanned pins, channels, density and spare reach with
scripts of its own. The fixes went through the flow afterwards, and the last column gives the check on the final
database (build stamp 772894caa9de).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - On the first layout the SRAM inputs kept 20 ps of setup at SS only up to an offset of 60.7 ps, against the
       window's 90 ps. Replica bank 0's ce_in and bank 1's addr_in carried two or three hold buffers each (86 to
       120 ps at SS) on their setup paths, while the same pins held 66 to 86 ps of hold at FF.
     - high
     - The repairs after the tree see 80 ps of setup uncertainty at the SRAM clock pins and 35 ps of hold
       uncertainty in place of 45 (specification, Compact outline, Clock tree). The final layout allows offsets
       from 22.6 to 100 ps.
     - ``make compact-clock-report`` (sram_window_basis)
   * - A2
     - Sign-off's slew check failed at SS in both modes on a scan_en branch, 10 pins up to 0.361 ns against
       0.32 ns. An inverter that repair put on the tree at placement drove 21 fF through the band after routing.
       The flow's timer gives scan_en's tree no slew, because case analysis holds it.
     - high
     - The design repairs after the tree and at global routing lift scan_en's case analysis and repair its tree
       too (specification, Compact outline, Placement and repair).
     - sign-off's electrical check on the final database (``make signoff``)
   * - A3
     - The offsets were 47.3 to 66.2 ps and the register mean 297.0 ps on the first layout, each a few ps inside
       its limit, and the mean moved with the tree between layouts.
     - medium
     - The tree's leaf clusters were sized for the denser band, and the schedule was judged on every layout that
       went through routing (area record of the 1.5 GHz grade). The final layout has a register mean of 282.3 ps
       and offsets of 51.5 to 64.9 ps. The mean moved from 282 to 333 ps between trees, so a new placement must
       be judged again.
     - ``make compact-clock-report`` (nominal_insertion, sram_offsets)
   * - A4
     - The band's rows were 71.7% full, with ten 10 um bins at 85 to 90% around the replica gain rings and the
       leading-edge engine, where release 1.4 peaked at 75%.
     - medium
     - None in the placement. The dense bins route and time: on the final layout the fullest bin is 88%, 8 bins
       are above 85%, and detailed routing ends with no violation.
     - the reviewer's density scan on the final DEF, ``make compact-check-routed`` (router_clean), ``make
       compact-check-slack``
   * - A5
     - Four east pins (rpt_data[10], [11], [43] and [56]) landed up to 0.30 um above the band, because the
       pitch pushes added up along the run.
     - low
     - The floorplan moves pins that overrun the band back down, and the floorplan check holds west and east
       pins inside the band. It failed on the first layout.
     - ``make compact-check-floorplan`` (pin_order)
   * - A6
     - The shorter core dropped a spare column: 24 groups against 26, and 303 registers more than 60 um from the
       nearest NOR2, AOI22, OAI22, XOR2 or core_clk spare flop (45 in release 1.4), the worst at 78.1 um.
     - low
     - 12 spare columns are spread evenly over the core. The final layout has 26 groups (24 with a flop); 199
       registers lie more than 60 um from such a spare, the worst at 71.4 um.
     - the reviewer's spare reach scan on the final DEF
   * - A7
     - The port registers' mean differs from release 1.4's, which the integration notes give.
     - low
     - The integration notes give release 1.5's port register means.
     - ``make compact-skew-table``, integration notes (Release 1.5)
   * - A8
     - The plan's row ends (9.9 um to the core edge, but 7.4 um of rows after the tap halo), its statement that
       channel wires leave only by the mouths (M5 to M7 also pass over the macros), its drop estimate and the
       setup file's site count did not match the layout.
     - low
     - Corrected in the specification and the setup file.
     - this review
   * - A9
     - Pins against tracks and spacing.
     - none
     - 42 west and 109 east pins on M4 and 126 north pins on M5, all on tracks and at least 0.096 um apart.
     - the reviewer's pin scan, ``make compact-check-floorplan``
   * - A10
     - Each channel's demand against its tracks.
     - none
     - A 5 um channel keeps 291 to 297 vertical tracks free of straps for 121 to 146 connected pins; the global
       route overflowed by 4 tracks on the first layout before detailed routing, which ended clean.
     - the reviewer's channel count, ``make compact-check-routed``
   * - A11
     - The capture bank mux and its wire at 666.6 ps at SS.
     - none
     - On the first layout the macro to 4:1 register keeps +218.7 ps, the 4:1 to 8:1 register at the root
       +158.4 ps, and the bank inputs +69.9 ps.
     - the reviewer's path reads, sign-off's slack check
   * - A12
     - The pass-through across the shorter band at exactly 4 cycles.
     - none
     - The latency stays four registers. sin_* to the first stage keeps +60.8 ps of setup at SS and the stages
       +10.6 ps of hold at FF on the first layout.
     - the reviewer's path reads, the testbench's sample bus checks
   * - A13
     - Hold at FF with shorter wires and the 6% share.
     - none
     - The final layout has 5,663 hold buffers, 3.79% of the cell area, and +12.4 ps of hold at FF.
     - ``make compact-hold-share``, ``make compact-check-slack``
   * - A14
     - The static drop with 11% more power per unit area, and with capture banks clocked in every cycle while the
       correlator reads them (P5).
     - none
     - Sign-off read 1.14% on VDD and 1.00% on VSS at 121.86 mW on the first layout. Release 1.4's worst point,
       a clock buffer at the inner edge of its wider row end, has no counterpart here. On the final DEF a second
       reviewer's grid run, whose averaged figures equal sign-off's (1.09% and 1.00%), gave capture banks at
       release 1.3's ungated power (5.67 mW each): one bank (what one read clocks) 1.92% on VDD, three banks (the
       most that one cycle can open) 2.34%, and the worst of 20 sets of four 2.41% on VDD and 2.26% on VSS, at
       capture bank 29 in the north row.
     - sign-off's ir and power checks on the final database; the reviewer's grid run of the bank-read cases

Not checked by the review: TT timing, flat timing at a top, ungated bin and replica banks in the drop, dynamic
drop, electromigration, and whether an ECO on the farthest spares would meet timing.

Wide capture banks
------------------

The plan of release 1.6 (specification, Wide capture banks) was reviewed before the RTL patch by a reviewer who had
no part in it, against the requirements, the interface specification and release 1.5's RTL, testbench and final
database. The reviewer traced each case cycle by cycle through release 1.5's capture unit, correlator and job
control, ran the reference model on a copy of the test_mode case, read the timer on release 1.5's final netlist at
SS, and scanned the abstract's north pins. No RTL of the derivative existed during the review. The fixes went into
the plan and the flow afterwards, and the last column names the check that covers each. Figures of the final
database are from build stamp 91f5f253e359.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The plan called a capture across a change of test_mode a use that the interface does not name, but the
       interface's Test mode section names it, and the locked test_mode case runs it: samples 0 to 1,022 of each
       site are captured with test_mode 1 and sample 1,023 with test_mode 0. Release 1.5 writes sample 1,023 alone,
       release 1.6 the whole last word, so sample 1,022 reaches the bank. The reports of that case stay equal
       (reference model), so the locked testbench passes on the case's data. The opposite change, between the write
       cycles of an even and an odd sample, drops the even sample that release 1.5 writes with test_mode 0.
     - medium
     - The difference is kept, because matching release 1.5 would need a read before the write of a split pair
       and, for a rise of test_mode, a write in test mode. The specification (Wide capture banks, Test mode) and
       the interface specification (Test mode) state the rule, one sample of a site for each change at most, and
       the integration notes list it.
     - the capture compare test, whose captures across a change of test_mode are checked against the rule; the
       locked testbench's test_mode run
   * - D2
     - The bank enable path was judged on release 1.4's trial figure (+70.5 ps). On release 1.5's final database
       the capture clock gate enable kept +77.4 ps at SS through seven stages, and the 12-bit tag compare lies in
       series with the decode, adding two or three stages.
     - medium
     - The plan gives release 1.5's figure and reads the enables on every layout, with a flag registered in the
       correlator as the fallback. On the final layout the worst capture gate enable keeps +80.6 ps at SS with
       sign-off's extraction and ce_in +131.4 ps, so the fallback was not needed.
     - the enable slacks on each routed layout, sign-off's slack check at SS
   * - D3
     - The bank-read drop case was set at the fixed power of a 256x64 bank (2.5 mW). Clocked in every cycle such a
       bank draws 6.66 mW, against 5.67 mW for release 1.5's banks, and scaling release 1.5's worst four banks
       (2.41%) gives about 2.64% against the goal of 2.7%.
     - medium
     - The case is run at 6.66 mW a bank on the final layout: one bank, three (the most that one cycle opens) and
       the worst set of four. A second reviewer's grid run, whose averaged figures equal sign-off's at every
       terminal, read 1.34%, 1.50% and 1.52% on VDD and 1.18%, 1.30% and 1.31% on VSS, because a wide bank
       spreads its current over twice the width.
     - the reviewer's grid run of the bank-read cases, sign-off's ir check
   * - D4
     - The plan's table of north pins did not match the abstract: chains 1 to 4 stand over the first two groups,
       and only core_clk stood in a gap.
     - low
     - The gaps were tried and dropped (specification, Wide capture banks, Floorplan), and the row is centred.
     - the floorplan record of the release
   * - D5
     - No hold estimate for the holding registers, which drive the macros' write data with no register between.
     - low
     - The plan states the margin and leaves the padding to the hold repair, within the 6% share. On the final
       layout the SRAM inputs keep 38.6 ps of hold at FF, and hold buffers take 2.96% of the cell area.
     - ``make wide-hold-share``, hold at FF on the SRAM inputs in ``make wide-clock-report``
   * - D6
     - The plan left out the scan chains and the spare cells with 512 more registers.
     - low
     - The plan gives the chains and the spare columns. The final layout has 16 chains of 866 to 1,076 flops,
       shifted through in the scan shift run, and 161 registers more than 60 um from a spare (199 in release
       1.5), 3 of them new.
     - ``make wide-scan-shift``, ``make wide-check-floorplan`` (scan_chains)
   * - D7
     - A bank count of reads that was the site's two banks together, an estimate that left out the added
       registers' clock, and two derivations of the power goal.
     - low
     - Reworded. The estimate is 109.9 mW, and the plan notes how it differs from the locked goal's derivation.
       Sign-off reads 108.74 mW.
     - sign-off's power check
   * - D8
     - After scan shift the tag's valid bit holds chain data, so a first request could hit a stale word.
     - low
     - The plan states that a correlation across scan shift is not defined, as every register of the sequencer
       holds chain data as well, and that the core reset after scan test clears the tag.
     - the four-state run
   * - D9
     - Pairing at an odd start, an odd count, a deadline, a load or a core reset in mid-pair, two slots on one
       channel at different parities, one site in consecutive cycles and the 1,024th sample; reads at odd group
       bases, group wraps, site changes, every offset and after a pause, a reset or test mode.
     - none
     - Every case held on the plan. The first sample of a capture is always even, a capture that ends with an odd
       count leaves a missing site that neither the correlator nor the engine reads, and a hit needs a request to
       the same word in the cycle before.
     - the capture compare test (CAPTURE COMPARE PASS on seeds 1 and 2, and on seeds 3 to 10 in development)

Not checked by the review: hold at FF by the reviewer's own timer run, dynamic drop, bin and replica banks clocked
in every cycle in the drop, and the timing of the 64-bit 2:1 read mux, which sign-off's slack check covers with the
rest of the block.
