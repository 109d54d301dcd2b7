# Lane settings that miss the floorplan targets: a square outline at 70% and
# routing up to M7. The floorplan check must refuse them.
source flow/rpu_lane/settings.tcl
set utilization_target 0.70
set aspect_target 1.0
set routing_layers M2-M7
set signal_top_layer M7
