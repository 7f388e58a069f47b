Clock tree and the SRAM offset
==============================

Every SRAM must be clocked 85 to 95 ps ahead of the core_clk registers at SS. The flow sets an ideal latency of
``sram_clock_offset`` on the 42 SRAM clock pins and has the tree builder turn it into early arrival
(``-latency_as_skew``); the latency statement is then dropped and the pins are timed on the built tree. The
arrivals below are midway between early and late at SS on placement estimates, against the mean of the 10,711
core_clk registers.

Cause and fix
-------------

The builder lands the SRAMs a few picoseconds short of the latency asked for, by an amount that differs from
bank to bank, and it pads the register branches to stay that far behind the SRAMs. The register mean therefore
follows the SRAM that is hardest to reach early. Wider clock buffers (BUFx16f and BUFx24) and sink clusters of
30 made the tree slower, not faster, and were dropped. An offset of -97 ps was kept: it puts every SRAM between
-86.6 and -95.8 ps at CTS, with the register mean at 321 ps.

Results
-------

===========  ====================  ===============  ===============  =============
Offset       Buffers, clusters     Register mean    Register spread  SRAM offsets
asked (ps)                         (ps)             (ps)             (ps)
===========  ====================  ===============  ===============  =============
-90          x4 to x12f, default   313.2            7.6              -79.6 to -88.2
-95          x4 to x24, 30         340.8            9.4              -82.2 to -95.2
-95          x4 to x24, default    343.4            8.6              not taken
-95          x4 to x12f, default   301.3            7.4              -80.9 to -87.3
-102         x4 to x12f, default   331.6            11.9             -91.8 to -104.2
-97          x4 to x12f, default   321.1            7.5              -86.6 to -95.7
===========  ====================  ===============  ===============  =============

The tree of hclk has 1,002 sinks, a latency of 136 to 153 ps and under 3 ps of skew. After routing and
extraction the core_clk registers read a mean of 291.6 ps with 14.1 ps of spread, and the SRAMs 84.2 to 90.9 ps
early.

The insertion of 291.6 to 321 ps lies within the specification's 380 ps, offsets included, but above the 300 ps
of nominal latency that the plan sets aside for late offsets. No late offset is used yet.

Not checked
-----------

The offsets were not measured at FF, so the hold of the SRAM inputs at FF is not shown here, and the skew table
of the specification is not written yet.
