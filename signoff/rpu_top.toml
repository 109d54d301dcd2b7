include = "signoff/rpu_top.limits.toml"
design = "designs/rpu_top.json"
patience = 3

[files]
synth = "build/rpu_top/synth.v"
def = "build/rpu_top/final.def"
gds = "build/rpu_top/final.gds"

# Ports without a stream budget of their own (scan and the resets)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.364]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/rpu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpu_top.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "rpu_lane"
lef = "build/rpu_lane/views/rpu_lane.lef"
gds = "build/rpu_lane/final.gds"
lib = { slow = "build/rpu_lane/views/rpu_lane_ss.lib", typical = "build/rpu_lane/views/rpu_lane_tt.lib", fast = "build/rpu_lane/views/rpu_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed design and do not exist in the RTL"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "each reset pin is synchronized by two flip-flops in its own domain"
