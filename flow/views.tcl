# Abstract and timing view of the routed lane at one corner (VIEW_CORNER)
# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow clock to output. The constraints
# are read without driving cells, which the model would fold into its arcs.

source flow/common.tcl
set corner $::env(VIEW_CORNER)
file mkdir $build_dir/views

set ::env(TIMING_VIEW) 1
load_stage final
read_spef $build_dir/final.spef

# The arcs carry the crosstalk by timing windows inside the lane, so that
# the top repairs and signs off its paths into and out of the lanes with it
crosstalk_windows

write_timing_model -library_name rpu_lane_$corner $build_dir/views/rpu_lane_$corner.lib

source flow/abstract.tcl

if {$corner eq "ss"} {
    write_abstract $build_dir/final.def $build_dir/views/rpu_lane.lef $open_layers
}
