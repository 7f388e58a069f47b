# clock schedule
# The registers follow the latest SRAM by the ideal offset, and each SRAM branch holds its clock gate and the buffer
# that the tree builder roots below it. The ideal offset is therefore 14 ps below the grade's, which brings the
# register mean nearest the nominal insertion with the offsets inside the grade's window. The hold repairs keep 45 ps
# of hold uncertainty at the SRAM clock pins, so that the smaller offset keeps the SRAM inputs' hold and the window's
# early bound.
set sram_clock_offset -66
set sram_hold_uncertainty 45
