# Derivative of the 1.5 GHz grade with the capture banks in 256x64 macros: every limit of the grade, power and drop targets, release 1.5's outline
include = "signoff/lmu_1500.limits.toml"

# the same run as for the grade's releases: the bench names a run by its plusargs, path stems dropped
[power]
workload = "test=workload,cases=cases"

# release 1.5's 287.172 x 145.80 um outline, which the derivative keeps with its pins
[[goal]]
figure = "die_area_um2"
max = 41870

# release 1.5's 121.42 mW at SS on the same workload, less the 8.0 mW of fixed power of 16 fewer macros and 1.4 mW from the capture banks' halved accesses
[[goal]]
figure = "power_mw"
max = 112.0

# a tenth of the 3% limit held back, since the drop is an estimate on abstract SRAM models
[[goal]]
figure = "ir_drop_pct"
max = 2.7
