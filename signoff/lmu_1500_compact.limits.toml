# Area recovery of the 1.5 GHz grade: every limit of the grade, a tenth off release 1.4's outline, power and drop held
include = "signoff/lmu_1500.limits.toml"

# the same run as for the grade's releases: the bench names a run by its plusargs, path stems dropped
[power]
workload = "test=workload,cases=cases"

# a tenth off release 1.4's 305.15 x 154.44 um outline (47,128 um2)
[[goal]]
figure = "die_area_um2"
max = 42400

# at most 5% above release 1.4.1's 121.97 mW at SS on the same workload
[[goal]]
figure = "power_mw"
max = 128.0

# a tenth of the 3% limit held back, since the drop is an estimate on abstract SRAM models
[[goal]]
figure = "ir_drop_pct"
max = 2.7
