include = "signoff/rpu_lane.limits.toml"
design = "designs/rpu_lane.json"

[files]
synth = "build/rpu_lane/synth.v"
def = "build/rpu_lane/place.def"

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
