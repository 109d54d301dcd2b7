include = "signoff/rpu_lane.limits.toml"
design = "designs/rpu_lane.json"

[files]
synth = "build/rpu_lane/synth.v"
def = "build/rpu_lane/final.def"
gds = "build/rpu_lane/final.gds"

# Lane ports: inputs come from the top's plane, stall and readout registers
# 100 to 250 um away and arrive 300 ps after the clock; outputs leave 400 ps
# for the wire to the readout registers (constraints, port budgets)
[[timing.port]]
name = "*"
input_ns = [0.03, 0.3]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan_en in shift mode: the top's 2 ns and 500 ps for its tree
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.03, 2.5]

[[mode]]
name = "func"
sdc = ["constraints/rpu_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpu_lane.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed lane and do not exist in the RTL"
