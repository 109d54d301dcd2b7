# Detailed route on the global route's guides

source flow/common.tcl
load_stage grt
read_guides $build_dir/grt.guide

detailed_route -output_drc $build_dir/reports/route_drc.rpt -top_routing_layer $route_top_layer -verbose 1

save_stage route

# Wires for the ECO's timing, extracted after the save, which the
# extraction's dropped patches would spoil
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $build_dir/route.spef
