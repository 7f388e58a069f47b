# floorplan
set core_utilization 0.63

# spare cell groups along the band, in um
set spare_pitch 25.0
