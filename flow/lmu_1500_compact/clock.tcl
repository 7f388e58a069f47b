# clock schedule of the compact outline
# Release 1.4's schedule: each SRAM branch holds its clock gate and the buffer that the tree builder roots below it,
# and the registers follow the latest SRAM by the ideal offset of 66 ps.
set sram_clock_offset -66

# The band holds about a third more registers per um2 than release 1.4's, so a leaf buffer reaches more of them. With
# 50 registers a leaf in place of the grade's 30, the tree ends a level shallower below the lane gate and two above
# the SRAM gates, and the register mean falls from 309.6 ps to 282.3 ps on the same placement. The builder's levels
# do not follow the cluster size evenly: 40 gave 303.0 ps and 60 gave 330.1 ps.
set clock_tree_options {-sink_clustering_size 50}

# The repairs after the tree see 80 ps of setup uncertainty at the SRAM clock pins, against the clock's 22 ps, so that
# every SRAM input keeps 20 ps of setup at SS up to the window's offset of 90 ps. On the first layout the replica
# banks' enable paths, padded by hold buffers, allowed an offset of 60.7 ps only. The hold repairs see 35 ps at those
# pins, enough for the window's 45 ps with hold to spare.
set sram_setup_uncertainty 80
set sram_hold_uncertainty 35
