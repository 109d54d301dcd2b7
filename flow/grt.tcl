# Global route, and setup and hold repair on its wires

source flow/common.tcl
load_stage cts

set_global_routing_layer_adjustment $routing_layers $routing_adjustment
foreach {layer adjustment} $reserved_layers {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach {layers nets} $held_nets {
    hold_net_layers $layers $nets
}
global_route -congestion_report_file $build_dir/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
write_figures grt_unrepaired

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
set report $build_dir/reports/grt_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -scenes slow -group_path_count 3 -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 >> $report
write_figures grt

write_guides $build_dir/grt.guide
save_stage grt
