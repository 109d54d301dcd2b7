# Detailed placement, a second setup repair on the legal placement's wires,
# and legalization of what that repair moved

source flow/common.tcl
load_stage repair

detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage place
write_verilog $build_dir/place.v
