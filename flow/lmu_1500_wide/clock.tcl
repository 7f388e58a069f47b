# clock schedule of the wide capture banks
# Release 1.5's schedule: the registers follow the latest SRAM by the ideal offset of 66 ps, and the repairs after the
# tree see 80 ps of setup and 35 ps of hold uncertainty at the SRAM clock pins.
set sram_clock_offset -66
set sram_setup_uncertainty 80
set sram_hold_uncertainty 35

# The register mean follows the number of levels that the builder takes from the SRAM gates down, which release 1.5's
# clusters of 50 set at four buffers here: 336.4 ps at the tree and a setup miss at the report port after routing.
# Clusters of up to 60 registers within 40 um end the SRAM branches a level higher, so the registers follow them at
# 292.9 ps at the tree and 277.0 ps on the routed database, with every SRAM offset inside the window.
set clock_tree_options {-sink_clustering_size 60 -sink_clustering_max_diameter 40}
