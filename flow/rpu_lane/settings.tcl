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
set clock_layers M2-M5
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
# Once the tree stands, the chains are reordered latest clock first; groups
# of flops whose mean arrivals lie within this many ps go nearest first
set scan_group_tie 2

# Asynchronous inputs and the clock of their synchronizers: none, the lane
# registers its reset at the pin
set async_inputs {}

# Clock tree and its repair
# LVT buffers give about 180 ps of insertion at the slow corner, close to the
# 200 ps that the lane's share of the clock budget allows.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20
# Repair aims at 40 ps of setup, the lane's margin at its first sign-off
# (+49 ps); at 5 ps, the lane of the 384-bit plane bus came out at +25.9 ps on
# its edge step adders, whose clocks are 30 ps apart.
set setup_margin 40
# Hold is repaired only at the ends that miss zero. On the placement's wires
# the scan hops read about 10 ps less hold than once routed, and a margin of
# 5 ps here padded some 900 hops that met hold after routing.
set hold_margin 0

# The ECO after routing aims a little past zero under crosstalk by windows.
# Its hold repair times the cells that it adds on estimated wires, and their
# nets are routed after it: at the top an end repaired to +0.05 ps read
# -0.1 ps once routed. Hold therefore aims 1 ps past zero, at the ends below
# that alone. The lane's routed database and its netlist with wires read
# every end's windowed hold alike.
set eco_setup_margin 5
set eco_hold_margin 1
set eco_clock_hold_margins {}
set eco_end_hold_margins {}
# Rounds of the ECO, and the least setup gain that earns another
set eco_rounds 3
set eco_least_gain 5

# Threshold recovery after the ECO
# The recovery times the database, and the lane alone is judged on its
# netlist. After the swaps the netlist read frag_z up to 12 ps below the
# database (+10.3 against -1.6 ps), so endpoints keep 15 ps, and those
# below it what the ECO left.
set recover_setup_margin 15
# Hold keeps the ECO's margin, and its worst slack the +3.1 ps that the ECO
# left (at SS)
set recover_hold_margin $eco_hold_margin
# The top closes its paths into the lane on the lane's timing views, so the
# cells between the lane's ports and its registers keep their threshold
set recover_keep_port_paths 1
# Slack in ps that an endpoint may lose past its floor
set recover_tolerance 0.5
set recover_worst_tolerance 0
# Cells a batch, the least batch that is split further when it misses, and
# the timings allowed
set recover_batch 100
set recover_least_batch 1
set recover_timings 400
set recover_passes 2

# Routing
# Ports and drivers whose nets get twice the spacing
set spaced_ports {}
set spaced_drivers {}
set port_layers {{} {}}
# The global router keeps a quarter of each layer's tracks for the detailed
# router, as the platform does.
set routing_adjustment 0.25
# The lane leaves M6 to its supply straps, so that the top can run its
# wires along the spine over the lanes on M6. Its abstract blocks every
# other layer whole and leaves M6 open but for the straps.
set reserved_layers {M6 1.0}
set route_top_layer M5
set open_layers {M6}
set held_nets {}

# Fill
# A gap takes fill of its neighbours' threshold, so every flavor in use is
# listed (RVT for the clock gates).
set fill_cells {}
foreach flavor {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}
