# rpu_top layout settings

# Floorplan
# Lanes sit in two rows of eight columns around a horizontal spine. Margins,
# channels and the spine are whole multiples of 0.432 um across and of the
# 0.27 um row down, so that every macro lands on the tracks.
set lane_master rpu_lane
set lane_columns 8
set channel 9.936
set side_margin 6.048
set end_margin 2.16
# The SRAMs block M1 to M4, so the spine leaves strips of about 14 um above
# and below them for the plane bus to pass east to west; at 55 um the global
# route overflowed over the texel SRAMs.
set spine_height 70.2
# The spine runs on past the lane array at both ends, as far as the outline
# needs to be 2:1 (lane_geometry works out the two ends)
set outline_aspect 2.0

# Lane size, column pitch, the spine's two ends and the middle of the centre
# channel (where the clock comes in), from the lane's abstract once it is
# read. The ends take whole sites, the west one the odd site.
proc lane_geometry {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set lane [[ord::get_db] findMaster $::lane_master]
    set ::lane_width [expr {double([$lane getWidth]) / $dbu}]
    set ::lane_height [expr {double([$lane getHeight]) / $dbu}]
    set ::pitch [expr {$::lane_width + $::channel}]
    set ::array_width [expr {2 * $::side_margin + $::lane_columns * $::lane_width + ($::lane_columns - 1) * $::channel}]
    set ::die_height [expr {2 * $::end_margin + 2 * $::lane_height + $::spine_height}]
    set sites [expr {round(($::outline_aspect * $::die_height - $::array_width) / 0.432)}]
    set ::west_end [expr {(($sites + 1) / 2) * 0.432}]
    set ::east_end [expr {($sites / 2) * 0.432}]
    set ::channel_middle [expr {$::west_end + $::side_margin + ($::lane_columns / 2) * $::pitch - $::channel / 2}]
}

set row_gap 0.54
set routing_layers M2-M7
set clock_layers M4-M7
set signal_top_layer M7

# Spine macros, west to east: stream ports and the two grid SRAMs in the
# west end, then the vertex unit, setup, P0, sequencer and ring node around
# the middle, the eight texel SRAMs in a row, and the blend and output FIFO
# running into the east end.
# Each SRAM keeps its pins (west edge, M4) towards the logic, with a gap of
# rows in front of them for hold buffers. The grid SRAMs count from the die's
# west edge, the texel SRAMs from the lane array's, so that they keep their
# place over the lanes.
set grid_sram_master fakeram_256x64
set texel_sram_master fakeram7_256x32
set grid_sram_start 19.008
set texel_sram_start 209.088
set sram_gap 6.48

# Each P1 copy of the plane register is held near the centre of its half of
# the lane array; left free, the placer put both next to P0. The stall
# register of each half goes with it: from the sequencer in the middle, the
# stall into the outer lanes missed by 85 ps under crosstalk by windows.
set plane_copy_cells {
    {{u_plane_fanout.g_half\[0\].*} u_sequencer.stall_w*}
    {{u_plane_fanout.g_half\[1\].*} u_sequencer.stall_e*}
}
set plane_copy_box {20.0 12.0}

# Pins
set pin_depth 0.3
set side_pin_layers {M4 M6}
set north_pin_layers {M5 M7}

# Taps and power grid
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Placement
set place_density 0.6

# Scan chains: scan_in, scan_out, clock, slab, slab count
# The lanes hold scan_in and scan_out 0 to 31; the top's own flops make seven
# core chains and one ring chain.
set scan_chains {
    {scan_in[32] scan_out[32] core_clk 0 7}
    {scan_in[33] scan_out[33] core_clk 1 7}
    {scan_in[34] scan_out[34] core_clk 2 7}
    {scan_in[35] scan_out[35] core_clk 3 7}
    {scan_in[36] scan_out[36] core_clk 4 7}
    {scan_in[37] scan_out[37] core_clk 5 7}
    {scan_in[38] scan_out[38] core_clk 6 7}
    {scan_in[39] scan_out[39] ring_clk 0 1}
}
set sync_first_stage *stage1*
# Once the tree stands, the chains are reordered latest clock first; groups
# of flops whose mean arrivals lie within this many ps go nearest first
set scan_group_tie 2

# Asynchronous inputs and the clock of their synchronizers
set async_inputs {core_rst_n core_clk ring_rst_n ring_clk}

# Clock tree and its repair
set trunk_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 30
# A clock gate farther than this (um) from the middle of its registers is
# moved there before the tree is built
set clock_gate_reach 10
# A clock gate's registers may reach this far (ps) past the median of the
# top's registers, or fall this far before it, at SS on the placement's
# wires, before the gate is given a branch of its own
set clock_gate_late 12
set clock_gate_early 12
# Each SRAM's clock aims this many ps (SS, FF) before the earliest register
# that launches into it
set sram_clock_lead {slow 8 fast 10}
# Branches to clock gates and SRAMs: their buffer sizes, the first being
# the one created, the reach (um) to a tree net, the range (ps) from that
# net's driver input to the aim, and the slowest slew (ps, SS) at the
# clock pin. Every net in reach is tried with the probe size, and the nets
# nearest the aim with every size.
set gate_buffer_sizes {BUFx12f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sram_buffer_sizes {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set branch_reach 80
set branch_stage_min 15
set branch_stage_max 160
set branch_slew 90
set branch_probe_size BUFx12f_ASAP7_75t_L
set branch_nets_sized 3
# The most (ps) that a branch's buffer may push the other sinks of its net
# later, within the window of the clock gate groups. A gate's buffer stands
# beside the driver and loads the net with its pin alone. An SRAM's buffer
# stands 3 um west of the SRAM's pin, so the wire to it loads the net too,
# and with 3 ps no net within reach took the SRAM in window 1, bank 3.
set gate_branch_push 1.5
set sram_branch_push 6.0
set sram_buffer_offset 3.0
# Repair aims at 30 ps of setup, about the top's margin at its first
# sign-off (+34 ps); at 5 ps the 2:1 top came out at +11.5 ps in setup's
# multipliers, whose clocks are 41 ps apart.
set setup_margin 30
# Hold is repaired only at the ends that miss zero: the placement's wires
# read the scan hops' hold short of the routed wires'
set hold_margin 0

# SRAM clock trim on the routed wires
# An SRAM whose clock lies outside this band (ps, SS) against its earliest
# launch register, or more than the limit (ps) after it at FF, gets the
# buffer size that lands nearest the aim. The band keeps 2 ps inside the
# rule of 0 to 15 ps before at SS and 10 ps after at FF, for the ECO and
# recovery that follow.
set sram_trim_band {-13 -2}
set sram_trim_aim -7.5
set sram_trim_fast_limit 8
# Sizes that the trim tries, and the slowest slew (ps) at the SRAM's pin at
# SS on the routed wires. Sign-off holds clock pins to 60 ps at TT.
set sram_trim_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set sram_trim_slew 70
set sram_trim_rounds 3
# Where no size reaches the band, the buffer may move to a tree net whose
# driver lies as far from the SRAM as its own, within this share
set sram_trim_reach_tolerance 0.25

# The ECO after routing repairs under crosstalk by timing windows. Its setup
# aims 15 ps past zero. It times the routed database, while flat timing and
# the top alone time the netlist with its wires, and the two read the
# windowed hold of some ends apart, the netlist worse: the core clock's by
# up to 2.0 ps, the ring clock's by up to 10.5 ps (the ring chain's input).
# Hold aims 2.5 ps past zero, at the ends below that alone, and the ring
# clock's ends 8 ps further through their hold uncertainty, which the SDC
# sets to 8 ps.
set eco_setup_margin 15
set eco_hold_margin 2.5
set eco_clock_hold_margins {ring_clk 8}
set hold_uncertainty 8
# The strict reading, which doubles the coupling of late wires and removes
# that of early ones on both clocks, reads hold below the windowed analysis
# where the two clocks part high in the tree. Those ends get margins of
# their own on top of the core clock's:
# - into the texel SRAMs, whose writers hang on the other trunk: with 12 ps
#   the strict reading still missed by 4.1 ps at FF;
# - from the input ports, whose launch is a reference register with no
#   clock pessimism removed: 15.8 ps below the windowed reading at FF on
#   texel_data[4], and 40 ps at SS, which is left because padding it would
#   take the inputs' setup;
# - scan hops between flops on different taps, which missed the strict
#   reading by 7.7 ps at FF with no margin.
set eco_end_hold_margins {sram 20 input 16 scan_cross 10}
set tap_buffers clkbuf_tap_*
# Rounds of the ECO, and the least setup gain that earns another
set eco_rounds 4
set eco_least_gain 5

# Threshold recovery after the ECO
# The ECO's session reads the top far below the top alone, and by different
# amounts: -31.5 ps at scan_out[38] (+22.1 ps alone), -2.4 ps at the texel
# inputs (+1.1 ps alone). A floor on the worst slack would let the texel
# inputs fall by 29 ps, so every endpoint has a floor of its own, at the
# ECO's margins.
set recover_setup_margin $eco_setup_margin
set recover_hold_margin $eco_hold_margin
# The top's port paths keep their threshold too: after the swaps the top
# alone read scan_in[38] into its chain 0.6 ps short under windows
set recover_keep_port_paths 1
# Slack in ps that an endpoint may lose past its floor, and that the worst
# endpoint may lose below what the ECO left. A batch of swaps moves the
# crosstalk windows of nets far from it by up to about 0.7 ps, so a tighter
# tolerance gives most batches back.
set recover_tolerance 3
set recover_worst_tolerance 1.5
# Cells a batch, the least batch that is split further when it misses, the
# timings allowed and the passes. A miss that no path explains takes a
# split to find, and cells given back in one pass can be taken in the next.
set recover_batch 1000
set recover_least_batch 32
set recover_timings 1000
set recover_passes 4

# Routing
# Ports and drivers whose nets get twice the spacing (space_port_nets,
# space_driver_nets). The stall's wires run along the spine to every lane,
# and their neighbours added over 100 ps to them under crosstalk by windows.
set spaced_ports {scan_in* scan_out*}
set spaced_drivers {u_sequencer.stall*}
# The scan ports' nets cross the die from the east lanes to the west edge.
# Already cut into the best repeater chain, they still missed their budget
# by 81 ps under crosstalk by windows, so they run on M6 and M7, which have
# about half the resistance of M4 and M5.
set port_layers {M6-M7 {scan_in* scan_out*}}
set routing_adjustment 0.25
set reserved_layers {}
set route_top_layer M7
# The clock trunk runs on M6 along the spine and M7 down the channel
set held_nets {M6-M7 {core_clk clk_root clk_trunk_west clk_trunk_east}}

# Fill
set fill_cells {}
foreach flavor {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}
