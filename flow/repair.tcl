# Electrical and setup repair on the placement's wires
# Repair may swap cells to SLVT; the checks hold the SLVT share to 35% of the
# cells.

source flow/common.tcl
load_stage gplace

estimate_parasitics -placement
repair_design
repair_timing -setup

save_stage repair
