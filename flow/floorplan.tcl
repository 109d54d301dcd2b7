# Floorplan: outline, rows, tracks, pins and macros

source flow/common.tcl
load_kit
read_verilog $build_dir/synth.v
link_design $level
read_constraints

source flow/$level/floorplan.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

save_stage floorplan
