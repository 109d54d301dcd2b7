# Electrical and setup repair on the placement's wires
# Repair may swap cells to SLVT; the checks hold the SLVT share to 35% of the
# cells.

source flow/common.tcl
load_stage gplace

# Every port that switches meets a buffer of its own before any logic
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup

save_stage repair
