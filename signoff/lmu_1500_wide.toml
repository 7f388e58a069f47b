include = "signoff/lmu_1500_wide.limits.toml"
design = "wide/design.json"
patience = 3

[files]
synth = "build/lmu_1500_wide/synth/lmu.v"
def = "build/lmu_1500_wide/final/lmu.def"
gds = "build/lmu_1500_wide/final/lmu.gds"

[[mode]]
name = "func"
sdc = ["constraints/lmu_1500/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# drivers and loads of the interface specification
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset pin, three-flop synchroniser into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["pps"]
reason = "GPS 1PPS pin, three-flop synchroniser into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_host.u_host_reset_sync.stage[0]"]
reason = "host reset reaches core_clk as a flag through a two-flop synchroniser"

# handshakes between hclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_host.desc_ack", "u_host.desc_request", "u_host.load_ack", "u_host.load_request", "u_host.status_ack", "u_host.status_request"]
reason = "four-phase request and acknowledge, each through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage[2]"]
to = ["u_host.u_core_reset_sync.stage[0]"]
reason = "the synchronised core reset reaches hclk as a status flag through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_host.desc_channel", "u_host.desc_job_id", "u_host.desc_start", "u_host.desc_deadline", "u_host.desc_period", "u_host.desc_threshold", "u_host.desc_min_peak", "u_host.desc_burst", "u_host.desc_offset"]
reason = "descriptor slot, held from submit until the acknowledge; copied when the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_host.load_value"]
reason = "load slot, held while its request is up; copied when the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_host.status_holding"]
reason = "status holding register, held while its request is up; copied when the synchronised request is seen"

[[allow]]
what = "unread_input"
names = ["htrans"]
reason = "an AHB-Lite slave tells a transfer from IDLE and BUSY by htrans[1] alone"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# budgets the specification leaves to the project
[[timing.port]]
name = ["rpt_ready"]
modes = ["func"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.3333]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.3333]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
uncertainty_ns = [0.010, 0.075]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# hand-off abstracts of release 1.6, refreshed by make wide-views
[[rebuilt]]
committed = "views/lmu_1500_wide/lmu.lef"
built = "build/lmu_1500_wide/handoff/lmu.lef"

[[rebuilt]]
committed = "views/lmu_1500_wide/lmu_*.lib"
built = "build/lmu_1500_wide/handoff/lmu_*.lib"

# release 1.5's outline and pins: the derivative takes release 1.5's place at the top
[frozen]
start = "build/lmu_1500_compact/final/lmu.def"
keep = ["pins", "outline"]
reason = "the wide capture banks replace release 1.5's database at the top, with its outline and every pin unchanged"
