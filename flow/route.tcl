# Detailed route on the global route's guides

source flow/common.tcl
load_stage grt
read_guides $build_dir/grt.guide

detailed_route -output_drc $build_dir/reports/route_drc.rpt -top_routing_layer $route_top_layer -verbose 1

save_stage route
