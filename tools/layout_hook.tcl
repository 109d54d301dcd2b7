# laypnr settings that OpenROAD lacks, sourced by every layout step after
# the design is loaded (LAYOUT_HOOK in tools.mk)

# Higher effort in placement and repair: the top's setup repair gains on it
set_effort high
