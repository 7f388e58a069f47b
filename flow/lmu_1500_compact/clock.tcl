# clock schedule of the compact outline
# Release 1.4's schedule to start: each SRAM branch holds its clock gate and the buffer that the tree builder roots
# below it, the registers follow the latest SRAM by the ideal offset, and the hold repairs keep 45 ps of hold
# uncertainty at the SRAM clock pins.
set sram_clock_offset -66
set sram_hold_uncertainty 45
