# clock schedule
# The core_clk registers arrive about the offset after the farthest sram, so the grade's ideal offset is 80 ps,
# against the release's 97. The hold repairs keep 40 ps of hold uncertainty at the sram clock pins, which keeps
# the inputs' hold, and so the window's early bound, clear of the smaller offsets.
set sram_clock_offset -80
set sram_hold_uncertainty 40
set clock_buffer_distance 100
set clock_tree_options {-sink_clustering_size 30}
