Lane count
==========

The first synthesis of the full RTL ran at ``LANES`` = 24, the planned count.
The placed design was counted after the scan flops were swapped in, the chains
stitched and timing repaired.

========================================  ==========  ===========================
figure                                    24 lanes    source
========================================  ==========  ===========================
synthesized cells                         59,840      runs/synthesis.rst, last row
placed cells, after scan and repair       63,579      placement run of the same RTL
routed cells                              66,092      routing trial of the same RTL
correlator alone, synthesized             27,940      unit synthesis at 24 lanes
correlator alone, synthesized             33,663      unit synthesis at 29 lanes
========================================  ==========  ===========================

The correlator came out at about 1,160 cells a lane, well under the plan's
estimate of 39,000 cells at 24 lanes, because the lanes keep their products in
carry-save form and hold no separate result register. The accepted lane counts
are 12, 14, 15, 16, 18, 21, 24 and 29. At 29 lanes the synthesized count grows
by about 5,700 cells to about 65,600, and the placed count to about 69,700,
which is the nearest that any accepted count comes to the 85,000 placed cells
of the estimate. ``LANES`` is therefore set to 29. The design is neither padded
nor cut to reach a size, so the block stays about 15,000 cells below the
estimate.

At 29 lanes a site takes G = 5 groups: four of 620 cycles and one of 619, 3,099
cycles. The workload run of the testbench measured 3,102 cycles a site (run
``test=workload``, sign-off bench check at 29 lanes), which scales to
3,102 x 29 / 24 = 3,748 cycles at 24 lanes against the limit of 4,000.
