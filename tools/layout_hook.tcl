# laypnr settings that OpenROAD lacks, sourced by every layout step after
# the design is loaded (LAYOUT_HOOK in tools.mk)

# Higher effort in placement and repair: the top's setup repair gains on it
set_effort high

# Nets held to a range of layers (hold_net_layers in the flow)
proc hold_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# No cures against crosstalk at the top. They buffer every net into or over
# a lane, which no sign-off limit asks for, and at global route they took
# 18,499 buffers.
if {$::level eq "rpu_top"} {
    set_signoff_parts -noise_cures 0
}

# Hold repair pads only the ends that miss its margin; left to itself it also
# keeps slack in hand at ends that meet the margin narrowly
proc repair_hold_cells {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
