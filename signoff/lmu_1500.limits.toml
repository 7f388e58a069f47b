kind = "block"
kit = "asap7"

# ceiling: twice the planned 85,000 placed cells
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# power and static drop at the slow corner, every macro counted as active
[power]
corner = "SS"
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram_256x64 = 2.5

# 1.5 GHz grade
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6666
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0

# west sample bus
[[timing.port]]
name = ["sin_*"]
modes = ["func"]
input_ns = [0.0, 0.330]

# east sample bus
[[timing.port]]
name = ["sout_*"]
modes = ["func"]
output_ns = [0.0, 0.300]

# report stream
[[timing.port]]
name = ["rpt_data*", "rpt_last", "rpt_valid"]
modes = ["func"]
output_ns = [0.0, 0.370]

# AHB-Lite
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 1.1]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["func"]
output_ns = [0.0, 1.1]

# one site's correlation within 4,000 cycles at 24 lanes, scaled by the lane count
[[goal]]
figure = "correlation_cycles_at_24_lanes"
value = "bench_correlation_cycles * bench_lanes / 24"
max = 4000
