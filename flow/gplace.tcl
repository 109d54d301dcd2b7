# Global placement, timing driven, and scan stitching

source flow/common.tcl
load_stage scan

global_placement -timing_driven -density $place_density
source flow/stitch.tcl

save_stage gplace
write_verilog $build_dir/gplace.v
