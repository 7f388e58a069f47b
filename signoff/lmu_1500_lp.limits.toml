# Low-power re-implementation of the 1.5 GHz grade: every limit of the grade, and its power targets
include = "signoff/lmu_1500.limits.toml"

# power is judged on the same run as for the grade's releases: the bench names a run by its plusargs, path stems dropped
[power]
workload = "test=workload,cases=cases"

# at least 10% below the 287.96 mW of the grade with REPORT_WAITING, at SS on the same workload
[[goal]]
figure = "power_mw"
max = 259.0

# a tenth of the 3% limit held back, since the drop is an estimate on abstract SRAM models
[[goal]]
figure = "ir_drop_pct"
max = 2.7

# the grade's outline at its RTL freeze: the block must not grow
[[goal]]
figure = "die_area_um2"
max = 47430
