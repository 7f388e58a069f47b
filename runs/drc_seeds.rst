DRC beyond the sampled windows
==============================

Sign-off's drc check runs the deck on 100 of the die's 496 windows of 10 um, drawn at random. The whole
sign-off run draws one set; three further sets were drawn with ``--seed`` 1, 2 and 3, each as a run of the drc
check alone with its own output folder::

    signoff run signoff/lmu.toml --only drc --seed N -j 3 --out build/drc_seedN

The GDS is that of the final layout (build stamp f1ef89ebc3cc, ``make gds`` in a fresh clone of commit
fe14424; md5 f26e54796ef06f7ae9e1da2807534853). It is the same layout as the closure run's (runs/closure.rst).

=====  =======  ==================  ==============================  ========================
Seed   Result   Time                Judged markers                  Markers in stock rules
=====  =======  ==================  ==============================  ========================
1      PASS     2,542 s             0 (258 rules run)               57,333 in 13 rules
2      PASS     2,681 s             0 (258 rules run)               58,430 in 13 rules
3      PASS     2,628 s             0 (258 rules run)               58,362 in 13 rules
=====  =======  ==================  ==============================  ========================

Each run also passed ``gds/wires`` (no wire, via or pin of the database missing from the GDS) and ``gds/cells``
(no cell differs between the GDS and the database), and noted that the SRAMs are black boxes taken as their LEF
pins.

The command does not list the windows that it draws. Each window is cut into a GDS file of its own, and these
files were compared by content: the three draws hold 280 different windows of the 496 (100 each, with 5, 5 and
10 windows shared between pairs of draws). Together with the whole run's own draw, at most 380 windows have been
checked, and at least 116 have not. No marker was found in any rule that the check judges, so nothing needed a
fix.

The stock markers lie in the rules that the kit's own blocks break as well (LIG.LISD.S.7, LIG.S.4-5, GATE.S.1,
M1.S.2, M4.S.3 to M4.S.5, M5.S.5, V0.S.1 and the AUX rules of V2, V4 to V7); the check counts them as
``drc_stock_markers`` and does not judge them.
