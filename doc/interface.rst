Wivenhoe-LMU interface
======================

This document gives what is seen at the ports and registers of ``lmu``. The
function behind them is in the specification (doc/specification.rst). Times are
in core_clk cycles unless a clock is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 740.7 ps (666.6 ps in the 1.5 GHz grade)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low, synchronised inside
   * - ``hclk``
     - in
     - 1
     -
     - north
     - fabric clock, 2.5 ns, asynchronous to core_clk
   * - ``hresetn``
     - in
     - 1
     - hclk
     - north
     - AHB reset, active low, released in step with hclk
   * - ``pps``
     - in
     - 1
     - async
     - north
     - GPS 1PPS, rising edge counts; high, and low before it rises, for at
       least two periods of the core's clock (scan_clk while test_mode is 1)
   * - ``sin_data``
     - in
     - 32
     - core_clk
     - west
     - sample, I in 31:16 and Q in 15:0, signed
   * - ``sin_site``
     - in
     - 2
     - core_clk
     - west
     - site of the sample
   * - ``sin_chan``
     - in
     - 7
     - core_clk
     - west
     - channel of the sample
   * - ``sin_valid``
     - in
     - 1
     - core_clk
     - west
     - sample present; no backpressure
   * - ``sout_data``, ``sout_site``, ``sout_chan``, ``sout_valid``
     - out
     - 32, 2, 7, 1
     - core_clk
     - east
     - the west bus, exactly 4 cycles later
   * - ``rpt_data``
     - out
     - 64
     - core_clk
     - east
     - report word
   * - ``rpt_last``
     - out
     - 1
     - core_clk
     - east
     - last word of a report
   * - ``rpt_valid``
     - out
     - 1
     - core_clk
     - east
     - report word present
   * - ``rpt_ready``
     - in
     - 1
     - core_clk
     - east
     - the location packer takes the word
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - north
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - north
     - AHB-Lite slave outputs; hrdata comes from a register
   * - ``scan_clk``
     - in
     - 1
     -
     - north
     - shift clock, 10 ns, used while test_mode is 1
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - 1 selects scan_clk for both clock trees and holds the SRAMs off
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - north
     - 1 shifts the chains and opens every clock gate
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16, 16
     - scan_clk
     - north
     - chain k runs from scan_in[k] to scan_out[k]; chain 15 is on hclk

In functional mode test_mode and scan_en are 0 and scan_out is 0.

Timing budgets and electrical conditions
----------------------------------------

.. list-table::
   :header-rows: 1

   * - ports
     - outside delay
     - measured from
   * - ``sin_*``
     - input 330 ps
     - mean core_clk arrival at the registers
   * - ``sout_*``
     - output 300 ps
     - mean core_clk arrival
   * - ``rpt_data``, ``rpt_last``, ``rpt_valid``
     - output 370 ps
     - mean core_clk arrival
   * - ``rpt_ready``
     - input 370 ps
     - mean core_clk arrival
   * - AHB-Lite inputs and ``hresetn``
     - input 1.1 ns
     - mean hclk arrival
   * - AHB-Lite outputs
     - output 1.1 ns
     - mean hclk arrival

Every input is driven by a BUFx4_ASAP7_75t_L and every output drives 4 fF.
Minimum input and output delays are 0.

Sample buses
------------

A sample is on the west bus in every cycle in which sin_valid is 1. The same
data, site, channel and valid appear on the east bus exactly 4 cycles later,
whether or not any job captures the sample. A sample that enters while the
core reset acts (from the first cycle after core_rst_n has passed its
synchroniser until the reset is released) is neither captured nor passed on,
so sout_valid is 0 for it. In the first cycle in which the reset acts,
sout_valid still shows the sample that entered four cycles before.
sout_data, sout_site and sout_chan follow the west bus 4 cycles later in every
cycle.

Report stream
-------------

A report is five 64-bit words, sent in order with rpt_last on the fifth. A word
moves when rpt_valid and rpt_ready are both 1. rpt_ready is registered at the
east edge behind a two-entry skid buffer, so rpt_valid and rpt_data never depend
on rpt_ready in the same cycle. A word stays on the port until it is taken, and
no word is lost or repeated for any pattern of rpt_ready. Reports come in the
order in which their descriptors were accepted.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 7:0
     - job id
   * - 0
     - 8
     - load flag: the job was ended by a timebase load
   * - 0
     - 15:9
     - 0
   * - 0
     - 16 + 4i
     - site i late
   * - 0
     - 17 + 4i
     - site i missing
   * - 0
     - 18 + 4i
     - site i weak
   * - 0
     - 19 + 4i
     - site i at the window edge: the crossing is at the first lag of the
       site's search, which starts at its offset
   * - 0
     - 37:32
     - pair valid, bit 32 + p for pair p: (0,1), (0,2), (0,3), (1,2), (1,3), (2,3)
   * - 0
     - 63:38
     - 0
   * - 1
     - 16i + 15 : 16i
     - arrival a(i) of site i in 1/64 sample from the window's first sample,
       zero-extended from 15 bits
   * - 2
     - 31:0, 63:32
     - D(0,1), D(0,2)
   * - 3
     - 31:0, 63:32
     - D(0,3), D(1,2)
   * - 4
     - 31:0, 63:32
     - D(1,3), D(2,3)

D is a 32-bit signed number of core_clk cycles, 0 for an invalid pair.

Registers
---------

The AHB-Lite slave decodes haddr[11:0]. Every register is 32 bits and takes
word transfers only. A transfer with hsize other than 2 (word), with haddr[1:0]
other than 0, or to an address not listed gets a two-cycle ERROR response and
changes nothing. Every other transfer completes with zero wait states and an
OKAY response, except a submit while the core is in reset (see SUBMIT). Bits not
listed read as 0 and ignore writes, and a write to a read-only register
completes with OKAY and changes nothing. From the first hclk edge with hresetn
low until it rises, hreadyout is 1 and hresp is 0.

A read in the cycle after a write to the same register returns the new value,
and a submit in the cycle after a write to a staging register takes the new
value.

OFFSET01, OFFSET23 and ERROR bit 4 exist from release 1.1 on. In release 1.0
their addresses are not listed, so a transfer to them gets an ERROR response,
every search starts at the window's first sample and arrivals are at most 9,151.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - JOB
     - RW
     - 0
     - 6:0 channel, 15:8 job id
   * - 0x004
     - START_LO
     - RW
     - 0
     - start time, bits 31:0 of the count
   * - 0x008
     - START_HI
     - RW
     - 0
     - start time, bits 63:32
   * - 0x00C
     - DEADLINE_LO
     - RW
     - 0
     - deadline, bits 31:0
   * - 0x010
     - DEADLINE_HI
     - RW
     - 0
     - deadline, bits 63:32
   * - 0x014
     - PERIOD
     - RW
     - 0
     - 31:0 Ts, sample period in cycles with 16 fraction bits
   * - 0x018
     - THRESHOLD
     - RW
     - 0
     - 15:0 thr, threshold as a fraction of 65,536
   * - 0x01C
     - MIN_PEAK
     - RW
     - 0
     - 31:0 min_peak, in units of 65,536 of the peak's squared modulus
   * - 0x020 to 0x02C
     - BURST0 to BURST3
     - RW
     - 0
     - burst bits 32w + 31 to 32w
   * - 0x030
     - BURST4
     - RW
     - 0
     - 19:0 burst bits 147 to 128
   * - 0x034
     - OFFSET01
     - RW
     - 0
     - 8:0 search offset o(0), 24:16 search offset o(1), in samples
   * - 0x038
     - OFFSET23
     - RW
     - 0
     - 8:0 search offset o(2), 24:16 search offset o(3), in samples
   * - 0x040
     - SUBMIT
     - W
     -
     - writing 1 to bit 0 submits the staged descriptor; reads 0
   * - 0x044
     - STATUS
     - R
     - see below
     - see below
   * - 0x048
     - ERROR
     - RW1C
     - 0
     - sticky error bits, cleared by writing 1
   * - 0x050
     - LOAD_LO
     - RW
     - 0
     - timebase load value, bits 31:0
   * - 0x054
     - LOAD_HI
     - RW
     - 0
     - timebase load value, bits 63:32
   * - 0x058
     - LOAD_ARM
     - W
     -
     - writing 1 to bit 0 sends LOAD_HI:LOAD_LO to the core and arms it; reads 0
   * - 0x060
     - PPS_LO
     - R
     - 0
     - count at the last pps edge, bits 31:0
   * - 0x064
     - PPS_HI
     - R
     - 0
     - count at the last pps edge, bits 63:32

JOB to OFFSET23 are staging registers. Software fills them and writes SUBMIT. A
submit copies them into the descriptor slot when the slot is empty. The slot
has no reset and does not change from the submit until the core acknowledges
it, so a write to a staging register never reaches a descriptor in transfer.

A submit:

- while the core is in reset (STATUS bit 1) gets an ERROR response and changes
  nothing, whatever its data, because the response is decided in the address
  phase;
- with THRESHOLD bits 15:0 at zero is refused and sets ERROR bit 1;
- with any search offset above 289 is refused and sets ERROR bit 4;
- while the descriptor slot is full is discarded and sets ERROR bit 0 (a
  submit that is also refused sets bit 0 as well as bit 1, bit 4 or both);
- otherwise fills the slot, which shows as full in STATUS bit 0 from the next
  cycle until the core's acknowledgement has been seen and withdrawn.

A write of 1 to LOAD_ARM copies LOAD_HI:LOAD_LO into the load slot and starts the
load handshake, unless a load is still in transfer (STATUS bit 2), in which case
it is discarded and sets ERROR bit 2. The core acknowledges a load at once and
arms it for the next pps edge. A write to LOAD_ARM while the core is in reset
completes with OKAY, and the load is dropped with ERROR bit 3.

An error bit that is set and cleared in the same cycle stays set.

STATUS:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - DESC_FULL
     - the descriptor slot holds a descriptor that the core has not finished taking
   * - 1
     - CORE_RESET
     - the core domain is in reset, as seen in hclk
   * - 2
     - LOAD_BUSY
     - a load value is in transfer
   * - 3
     - LOAD_ARMED
     - the core holds an armed load value
   * - 5:4
     - SLOT_BUSY
     - job slots in use
   * - 6
     - ENGINE_BUSY
     - the correlator or the leading-edge engine holds a job
   * - 7
     - PPS_SEEN
     - a pps edge has been seen since the core reset
   * - 15:8
     - REPORTS
     - reports completed on the stream since the core reset, modulo 256
   * - 16
     - REPORT_WAITING
     - a report word was on the stream and not yet taken (rpt_valid at 1) at
       the core's last status refresh

Bits 0 to 2 are the host side's own state, and a read whose address phase is
in the data phase of a submit or LOAD_ARM write still sees them without that
write's effect. Bits 3 to 16 and PPS_LO and PPS_HI are a copy of the core's status,
refreshed by the status handshake. REPORT_WAITING is the copy of rpt_valid.
The core loads a holding register as it raises the status request, and the
host copies that register in the cycle after its synchroniser shows the
request. The copy is taken as a whole, so PPS_LO and PPS_HI read in any order
within one refresh belong together. At hresetn and at a core reset the copy
returns to 0.

A change in the core is seen by every read whose address phase begins 16 or
more hclk cycles after the core_clk edge of the event that made it. For REPORTS
the event is the transfer of a report's last word, and for PPS_SEEN, PPS_LO and
PPS_HI it is the pps edge, counted from the third rising edge after pps rises.
For REPORT_WAITING it is the core_clk edge at which rpt_valid changes. The
bound is set by test mode, where both domains run on scan_clk and a core cycle
is as long as an hclk cycle, the slowest ratio allowed. The status register
changes one cycle after the event, a change that the holding register has just
missed waits one whole round of the handshake (12 cycles, four two-flop
synchronisers each followed by one register), and the copy is taken 3 cycles
after the next request rises, so 1 + 12 + 3 = 16. rpt_valid is itself the
register that the holding register samples, so REPORT_WAITING takes at most
0 + 12 + 3 = 15 cycles and is given the same bound. In functional mode the same
path takes at most 12 hclk and 9 core_clk cycles, and 12 hclk and 8 core_clk
cycles for REPORT_WAITING, even when every synchroniser takes one cycle more.
That is 14.7 and 14.4 hclk cycles at 740.7 ps, and 14.4 and 14.1 hclk cycles
at 666.6 ps. Across a change of test_mode the 16 cycles are counted on the
clock that the host side runs on, scan_clk while test_mode is 1.

REPORT_WAITING shows rpt_valid as it was when the request of the last refresh
rose. A value that rpt_valid keeps for 16 hclk cycles or more is seen by every
read whose address phase begins 16 or more hclk cycles after the change that
set it and before the next change. A read within 16 hclk cycles of a change
may show either value. When rpt_valid changes more than once within one round
of the handshake, only the value at the next request is copied, so a shorter
state, such as a report taken in five consecutive cycles, may never be seen.
REPORTS counts a report one cycle after its last word is taken, while rpt_valid
falls at that transfer when no further word waits. A refresh can therefore show REPORT_WAITING at 0 before
REPORTS counts the report whose last word emptied the stream. The next refresh
shows both.

REPORT_WAITING exists from release 1.3 on. In releases 1.0 to 1.2 STATUS bit 16 reads 0.

ERROR:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set by
   * - 0
     - OVERRUN
     - a submit while the descriptor slot is full
   * - 1
     - BAD_THRESHOLD
     - a submit with thr of zero
   * - 2
     - LOAD_OVERRUN
     - a write to LOAD_ARM while a load is in transfer
   * - 3
     - DISCARDED
     - a descriptor or load value in transfer was dropped because of a core reset
   * - 4
     - BAD_OFFSET
     - a submit with a search offset above 289

A read of ERROR whose address phase is in the data phase of a SUBMIT or
LOAD_ARM write sees the bits that the write sets.

Handshakes
----------

Descriptor and load values pass from hclk to core_clk by a four-phase handshake:
the host raises its request with the data held stable, the core copies the data
and raises its acknowledgement, the host sees it and lowers the request, and the
core sees that and lowers the acknowledgement. Requests and acknowledgements
each pass a two-flop synchroniser. The core takes a descriptor only when a job
slot is free, and a load value at once. The status passes the other way in the
same way, with the core's status copied into a holding register when the core
raises its request.

Resets
------

Each reset acts on its own domain and reaches the other as a synchronised flag.
No port accepts a transfer while the logic behind it is in reset.

Core reset (core_rst_n low). The core domain returns to its reset state: every
job in flight is abandoned and sends no report, reports in the FIFO and the
skid buffer are dropped, the count and the pps stamp return to 0, an armed
load value is cleared, and the report counter returns to 0. While it lasts,
samples are not captured, sout_valid and rpt_valid are 0 after its first cycle,
and a submit gets an ERROR response once the flag has reached hclk. In the
first cycle in which the core reset acts, rpt_valid, rpt_data and rpt_last still
show the stream as it was, and a word taken in that cycle is sent. A descriptor or load value that the core has
not acknowledged is dropped by the host, which sets ERROR bit 3. The register
file keeps its contents.

Host reset (hresetn low). lmu_host returns its registers, slots, error bits and
status copy to their reset values. A descriptor that the core has not yet
acknowledged is dropped without an error. The core takes no descriptor once
hresetn has passed its two-flop synchroniser, so a take in the two core_clk
cycles after hresetn falls counts as the taken phase below. A job that the core has already taken runs on and is reported.
The status and load handshakes restart after the reset.

Minimum lengths:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - reason
   * - core_rst_n
     - 24 core_clk cycles
     - the reset must reach hclk (up to 4 core_clk cycles through the
       synchroniser and 3 hclk cycles), drop the host's request, and let the
       core see the request low (3 core_clk cycles) before its own reset ends:
       about 13 ns, or 18 cycles, plus margin (20 cycles at the 1.5 GHz
       grade's 666.6 ps)
   * - hresetn
     - 2 hclk cycles
     - one cycle clears lmu_host; the second lets the core's flag synchroniser
       see it for certain

Outcome of a reset in each phase of a handshake:

.. list-table::
   :header-rows: 1

   * - phase (request, acknowledge)
     - core reset
     - host reset
   * - idle (0, 0)
     - nothing in transfer
     - nothing in transfer
   * - offered (1, 0)
     - the descriptor or load is dropped and ERROR bit 3 is set
     - the descriptor or load is dropped; the core never takes it
   * - taken (1, 1)
     - the taken job or load is abandoned by the reset; the host lowers its
       request, and sets ERROR bit 3 if it saw the reset flag before the
       acknowledgement
     - the job was taken and runs on; the slot shows full until the
       acknowledgement falls
   * - closing (0, 1)
     - nothing lost
     - nothing lost

The status handshake carries no data that can be lost: after either reset the
copy is 0 until the next refresh. A host reset clears the error bits, so when
both resets fall together no error bit is left set.

Test mode
---------

While test_mode is 1 both clock trees take scan_clk and every SRAM is
deselected, whatever the logic asks of it. No write changes a bank, and the
data that a bank returns is not defined. Every bank therefore keeps its contents
through scan shift and through any work that the logic does in test mode. A job
that captures or builds its replica while test_mode is 1 leaves the earlier
contents of its banks in place, and the correlator reads those once test_mode is
0 again. A report whose correlation or leading-edge passes run while test_mode
is 1 depends on data that is not defined. Only its job id, its load, late and
missing flags and the fields that these flags set to 0 are defined then.

From release 1.6 a capture bank word holds two consecutive samples of a site and
is written once, after its odd sample. A pair is written whole when test_mode is
0 in its write cycle, two cycles of the core's clock after its odd sample is on
the west bus, and not at all otherwise. Earlier releases wrote each sample
alone on the same rule, so of a pair split by a change of test_mode they wrote
the one sample that was written with test_mode 0. A capture that spans a
change of test_mode differs from earlier releases in one sample of a site at
most for each change.

test_mode may change only between bus transfers and while core_clk, hclk and
scan_clk are all low, so that neither clock mux passes a short pulse. The logic
keeps its state across the change and needs no reset.
