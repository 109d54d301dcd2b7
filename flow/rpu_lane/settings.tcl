# rpu_lane layout settings

# Floorplan
# The core is sized so that the synthesized cells, each flop as its scan
# twin and the buffers that placement and repair add (7%), fill
# 58% of it.
set utilization_target 0.58
set repair_allowance 0.07
set aspect_target 2.0
set core_margin 0.54
set routing_layers M2-M6
set signal_top_layer M6

# Pins, all on the south edge
set wide_pin_layer M5
set narrow_pin_layer M3
set pin_depth 0.3

# Taps and power grid
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set supply_pin_layer M6

# Placement
set place_density 0.68

# Scan chains: scan_in, scan_out, clock, slab, slab count
set scan_chains {
    {scan_in[0] scan_out[0] core_clk 0 2}
    {scan_in[1] scan_out[1] core_clk 1 2}
}
set sync_first_stage *stage1*

# Asynchronous inputs and the clock of their synchronizers: none, the lane
# registers its reset at the pin
set async_inputs {}
