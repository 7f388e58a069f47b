Placement and the cells left over the macros
=============================================

The placed design is timed at the slow corner (SS, 0.63 V, 100 C) with placement estimates of the wires, ideal
clocks, 5% OCV, the uncertainties of the specification, scan flops and clock gates. The target before RTL
freeze is a setup WNS better than -37 ps.

Cause and fix
-------------

The first placements of the real RTL repaired timing to +18.6 ps and then read -86.6 ps after legalization. The
failing path ran from the bin bank select to a read register::

    u_bins.read_bank[0]$_DFF_P_/QN  ->  rebuffer5919 (BUFx2)  ->  _086003_ (AO32x1) at (282.6, 143.1) um
    ->  rebuffer4390  ->  u_bins.engine_read_data[18]$_DFF_P_/D        slack -86.6 ps

The legalizer had moved cells by up to 46 um. The global placer leaves some cells over the macro bodies, beside
pins that lie deep in a row (up to 42 um from the band), and the legalizer then takes them out to the nearest
row. Timing repair ran before that move and never saw the long wires. The placement script now legalizes first,
repairs timing on the legal placement and legalizes again, which then moves nothing. Hard blockages over the
pin channels were added at the same time; they changed nothing measurable, and are kept because the channels
must stay clear for the macro pins.

The SRAM clock schedule is modelled from this stage on. Each SRAM clock pin gets an ideal latency equal to the
scheduled offset, so paths into the macros already lose that time in placement.

Results
-------

=================================  ==========  ===========  ==========  ==============  ============
Run                                Setup WNS   Setup TNS    Hold WNS    Max legalizing  Cell area
                                   (ps)        (ps)         (ps)        move (um)       (um2)
=================================  ==========  ===========  ==========  ==============  ============
repair, then legalize              -86.6       -86.6        -3.9        46.2            9,745
legalize, repair, legalize         +23.9       0            -4.4        0.0             9,714
same, SRAM clocks 90 ps early      +17.9       0            +1.0        0.0             9,714
committed RTL, SRAMs 97 ps early   +26.2       0            -12.3       0.0             9,721
=================================  ==========  ===========  ==========  ==============  ============

The first three rows used the stand-in pass-through module and the 542-row core. Hold is read with ideal clocks
and is repaired after the clock tree. The worst paths of the last run are multiply-accumulate stages, with no
long wires on them::

    u_correlator.g_lane[22].u_lane.sum_q[28]$_DFF_P_/D    required 689.91  arrival 662.64  slack 27.27
    u_correlator.g_lane[1].u_lane.sum_q[28]$_DFF_P_/D     required 689.83  arrival 658.98  slack 30.85
    u_leading_edge.partial_high[38]$_DFF_P_/D             required 695.28  arrival 662.42  slack 32.86

A trial global route of the placement reported no overflow. Its tightest spot, at (246, 57) um beside the bin
banks of the south row, asks for 123% of the easy capacity, and no place in the block asks for more than 100%
of the real one. The rows hold 49.9% of cells and taps, against the 70% that the plan allows after repair.

Not checked
-----------

Hold at the fast corner is not run in the flow yet. The pass-through latency and the scan chains are not
simulated.
