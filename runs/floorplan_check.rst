Floorplan check on a damaged layout
===================================

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the floorplan and on the placed design. To show
that it can fail, it was run once on a copy of the placed DEF with two faults put in by hand: capture bank 3 of
the south row turned to R180, and the register ``u_passthrough.middle_chan[0]`` moved into the first pin channel
of the south row.

Result
------

The check failed with exit code 1::

    FAIL macro_rows      u_capture.g_bank\[3\].u_sram.u_macro R180 in the south row
    FAIL pin_channels    pins of u_capture.g_bank\[2\].u_sram.u_macro and u_capture.g_bank\[3\].u_sram.u_macro face one way; ...
    FAIL keep_outs       2 cells in channels or halos (u_passthrough.middle_chan\[0\]$_DFF_P_), 19 channels closed, ...
    FAIL: 3 of the checks failed on build/lmu/faults/place_bad.def

On the unchanged layout every check passes. The moved register is counted twice, once in the channel and once
in the halo of the macro beside it. The damaged DEF is not kept in the repository.

An earlier form of the keep-out check also failed on the good layout, because it matched the blockages of the
north and south channels, which share their x range, to both rows. It now matches them by height as well.

Pin order of the compact outline
--------------------------------

Release 1.5's floorplan takes release 1.4's pins to new positions, and the check's pin_order item compares each
edge's order and each pin's layer with release 1.4's abstract, and holds west and east pins inside the band. It
was run on a copy of the compact placement with the positions of sin_data[0] and sin_data[1] swapped::

    FAIL pin_order              west edge: sin_data[1] where the abstract has sin_data[0] (pin 9)

The check exited with 1, and every other item passed. The damaged DEF is not kept in the repository.
The band limit failed on the first compact placement itself, whose top four report pins had been pushed above
the band before the floorplan moved such runs back down::

    FAIL pin_order              rpt_data[10] at y 100.572 um, outside the band 45.24 to 100.56 um; rpt_data[11] at
                                y 100.764 um, outside the band 45.24 to 100.56 um; ...

On the final compact placement every item passes (42 west, 109 east and 126 north pins).

Wide capture banks
------------------

For release 1.6 the check counts the macros from the capture banks' width (26 with two 256x64 banks a site), maps
a capture bank to its site by that width, accepts a gap between macro backs only where the flow's settings list
one, and judges a fixed core by its size in place of the starting utilization. It was run with release 1.6's
settings on three wrong floorplans. One capture macro of the final floorplan moved 2 um east::

    FAIL pin_channels           channel of 9.00 um at u_capture.g_bank\[2\].u_sram.u_macro; backs -2.00 um apart at u_capture.g_bank\[3\].u_sram.u_macro
    FAIL keep_outs              0 cells in channels or halos, 11 channels closed, 11 soft blockages at 12 channel mouths

Release 1.5's floorplan (42 macros, four capture banks a site)::

    FAIL macro_rows             capture site 1 bank u_capture.g_bank\[10\].u_sram.u_macro in the north row; ...

Release 1.4's floorplan (another core)::

    FAIL utilization            63.1% of the fixed core of 5238 sites by 524 rows (cells 10951 um2 with scan, macros 17556 um2)

Each exited with 1, and every other item passed. On release 1.6's final floorplan and placement every item passes.
The damaged DEF is not kept in the repository.

Not checked
-----------

The scan chain check was not shown to fail on a damaged input.
