Clock tree, routing and sign-off timing at 29 lanes
===================================================

The flow was run through detailed routing on the committed RTL at ``LANES`` = 29, and sign-off timing
(``slack``, ``electrical`` and ``clocks``) was run on the routed DEF with the configuration copy of
``early.rst``.

Cause and fix
-------------

The first detailed route stopped at pin access of the north row::

    DRT-0073 No access point for u_bins.g_bank\[2\].u_sram.u_macro/rd_out[0] (fakeram_256x64). 1831 pins have none

Flipped against the core's top edge, the macro pins lay halfway between M4 tracks. The floorplan now takes the
nearest row count that puts them on tracks.

The first sign-off timing of a routed layout (24 lanes) passed functional mode at every corner and failed shift
mode: 811 hold misses of up to 130 ps from hclk registers to core_clk registers, 23 output hold misses, eight
slew misses and 52 ports with no buffer. In shift mode both trees carry scan_clk, and the host tree was 180 ps
shorter than the core tree. The host tree is now delayed at its root to the core tree's mean (the clock muxes
are no longer copied, so one cell drives each tree), every port gets a buffer, design rules are repaired after
the tree and after global routing, and hold is repaired in both modes at SS and FF after global routing.

Results
-------

=====================================  ==========  ========  ===========  ==========  ==========
Run                                    Setup WNS   Hold WNS  Slew misses  Port        Router
                                       (ps)        (ps)                   buffers     DRC
=====================================  ==========  ========  ===========  ==========  ==========
24 lanes, first routed, sign-off       +22.6       -130.4    8            52 missing  0
24 lanes, host tree delayed            +22.6 (SS)  -25.7     0            1 missing   0
29 lanes, both modes and corners       +17.8       +4.7      0            0 missing   0
=====================================  ==========  ========  ===========  ==========  ==========

The last row passes ``slack`` (36 of 36), ``electrical`` (13 of 13) and ``clocks`` (13 of 13). Paths through the
SRAMs rest on their typical-only views and are estimates.

Not checked
-----------

Routing, antenna, grid, IR drop, DRC, LVS, crossings and equivalence were not run. The SRAM offsets after
routing were read with both corners loaded, which mixes them, so only the CTS figures (-87.2 to -97.6 ps) are
given. The hold-buffer share is not measured yet.
