First whole sign-off run
========================

The whole sign-off run (both modes, SS, TT and FF) was made on the routed 29-lane layout of commit 9bee7cf, the
first with scan_out gated by scan_en. It gave 24 checks passed and five failed::

    FAIL  structure    fail unread_input: htrans[0]
    FAIL  crossings    fail unlisted/func: 890 crossings with no [[crossing]] entry
                       fail synchroniser/hresetn: hresetn to u_host.burst[0]: stage 1 of 2 ...
    FAIL  electrical   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0] ...
    FAIL  drc          fail rule/M4.S.2: 100 of 'Min. horizontal spacing between M4 : 40nm' at (120.84, 40.19) ...
    ERROR record       no runs/signoff.csv yet

    figures: setup_slack_ns=0.017783 hold_slack_ns=0.006148 power_mw=264.15 die_area_um2=46321
             core_area_um2=44368 cell_area_um2=11139 synth_cells=66080 correlation_cycles_at_24_lanes=3748.2

Slack, clocks, electrical limits apart from the port buffers, routing, grid, IR drop, LVS, gate-level
simulation, equivalence, the RTL comparison, coverage and mutants all passed in both modes.

Cause and fix
-------------

htrans[0] is not read, because an AHB-Lite slave needs only htrans[1]; it is now listed with that reason.

The handshakes and their held data had no [[crossing]] entries, and the entry for hresetn named the port alone,
so every hclk register that hresetn resets was judged as a synchroniser's first stage. The entry now names the
one flop of the host-reset synchroniser in core_clk, and the request and acknowledge synchronisers, the core
reset flag and the three held data sets (descriptor slot, load slot, status holding register) have their own
entries.

The AND that holds scan_out low outside shift drove each scan_out port directly, because the port buffering had
already run when the chains were stitched. Stitching now adds a buffer at each scan_out.

The M4 spacing markers lie in the south macro row at x = 120.8 um, y = 40 to 43 um. Their cause was not traced in
this session, and the item stays pending.
