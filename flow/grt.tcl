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
space_port_nets $spaced_ports
space_driver_nets $spaced_drivers
hold_port_layers {*}$port_layers
global_route -congestion_report_file $build_dir/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
wire_budgets
write_figures grt_unrepaired

global_route -start_incremental
repair_both_corners
space_port_nets $spaced_ports
space_driver_nets $spaced_drivers
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
crosstalk_windows
write_figures grt_windowed
crosstalk_plain
report_stage grt

write_guides $build_dir/grt.guide
save_stage grt
