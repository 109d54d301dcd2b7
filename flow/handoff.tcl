# Hand-off views of a routed level, one corner (HANDOFF_CORNER) or one mode (HANDOFF_MODE) a session

source flow/common.tcl
set out $::env(HANDOFF_DIR)
file mkdir $out

# Constraints of one mode
# They are read as sign-off reads them, with scan_en held and the inputs
# driven, and the wires read first so that the port budgets take their
# reference pin from the extracted tree. The written file holds every query
# resolved and every number worked out.
if {[info exists ::env(HANDOFF_MODE)]} {
    set mode $::env(HANDOFF_MODE)
    set ::env(SIGNOFF_MODE) $mode
    load_kit
    read_db $build_dir/final.odb
    read_spef $build_dir/final.spef
    set ::clock_tree_built 1
    read_constraints 0
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $out/${level}_$mode.sdc
    puts "handoff: $out/${level}_$mode.sdc"
    exit 0
}

# Timing view at one corner
# The constraints are read without driving cells, which the model would fold
# into every arc, and with scan_en timed as an input, so that it gets arcs.
# The arcs carry the crosstalk by timing windows inside the level.
set corner $::env(HANDOFF_CORNER)
set ::env(TIMING_VIEW) 1
load_stage final
read_spef $build_dir/final.spef
crosstalk_windows
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
puts "handoff: $out/${level}_$corner.lib"

# Abstract of the top, once
# Every layer in use is blocked over the whole macro but M9, which holds
# nothing but the supply pins, so that the chip's grid can reach them.
if {$level eq "rpu_top" && $corner eq "ss"} {
    source flow/abstract.tcl
    write_abstract $build_dir/final.def $out/$level.lef {M9}
    puts "handoff: $out/$level.lef"
}
