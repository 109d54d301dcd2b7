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

# scan_en in shift mode: it changes while the clocks are still, and is timed
# up to 2 ns after the core clock (constraints, port budgets)
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.0]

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

# Configuration and status handshakes between the ring and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_config.cfg_request", "u_config.status_ack", "u_config_sync.cfg_ack", "u_config_sync.cfg_loaded",
        "u_config_sync.reload_request", "u_config_sync.status_request"]
reason = "request, acknowledge and the core's loaded and reload flags of the four-phase handshakes, each through two flip-flops in the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst"]
reason = "the ring's reset register, through two flip-flops in the core, which takes the ring's request only while it is low"

[[crossing]]
scheme = "qualified"
from = ["u_config.staging_ratio", "u_config.staging_near"]
to = ["u_config_sync.pending_ratio", "u_config_sync.pending_near"]
reason = "the staging bundle stays still from request to acknowledge, and the core takes it through a clock gate opened by its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_frames"]
to = ["u_config.frames"]
reason = "the frame count stays still from status request to acknowledge, and the ring takes it through a clock gate opened by its synchronized request"

[[allow]]
what = "unread_input"
names = ["texel_data[30]", "texel_data[31]", "texel_data[62]", "texel_data[63]",
         "texel_data[94]", "texel_data[95]", "texel_data[126]", "texel_data[127]"]
reason = "bits 31:30 of each texel of a quad are ignored by the texel stream's format, and SRAM words are written with zeros there"
