# Clock tree, port budgets on the built tree, and setup and hold repair at
# the slow and fast corners

source flow/common.tcl
load_stage place

source flow/$level/cts.tcl
space_clock_nets

# The port budgets count from the tree's mean arrival once it stands, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/restitch.tcl
estimate_parasitics -placement
wire_budgets
report_clock_latency -digits 1 > $build_dir/reports/cts_tree.txt
report_clock_skew -digits 1 >> $build_dir/reports/cts_tree.txt

repair_both_corners
optimize_mirroring
check_placement -verbose

# Repairs here time the tables alone: on estimated wires the windowed
# crosstalk was seen to mislead them, so it is only measured
estimate_parasitics -placement
crosstalk_windows
write_figures cts_windowed
crosstalk_plain
report_stage cts

save_stage cts
