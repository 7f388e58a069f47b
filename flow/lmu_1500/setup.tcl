source flow/lmu_1500/floorplan.tcl
source flow/lmu_1500/clock.tcl

# hold floor
# Hold inside the block reads up to 6 ps worse in flat timing at a top. The routed database is repaired again
# wherever hold is below 8 ps, to a margin of 10 ps, because a 15 ps margin throughout took the hold buffers over
# their 6% share.
set eco_hold_margin 10
set eco_hold_floor 8

# setup floor
# Routing costs the grade 10 to 20 ps of setup that no margin at placement keeps, so the routed database is
# repaired again wherever setup is below 15 ps.
set eco_setup_margin 20
set eco_setup_floor 15
