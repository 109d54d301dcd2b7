# Repair of the routed design under the crosstalk bound of flat timing, as
# an ECO: setup with every coupling capacitance counted twice, hold with
# none, then the changed nets routed again

source flow/common.tcl
load_stage route
save_stage eco

# Bound slack of both corners
set bound_spef $build_dir/route.spef
proc read_bound {factor} {
    read_spef -coupling_reduction_factor $factor $::bound_spef
}
proc bound_slack {} {
    read_bound 2
    set setup [worst_slack -max]
    read_bound 0
    set hold [worst_slack -min]
    list $setup $hold
}
lassign [bound_slack] setup hold
puts [format "crosstalk bound before the ECO: setup %.1f ps, hold %.1f ps" $setup $hold]

# Cells as routed, to find what the repair changes
set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

if {$setup < $eco_setup_margin || $hold < $eco_hold_margin} {
    global_route -start_incremental
    estimate_parasitics -placement
    read_bound 2
    repair_timing -setup -setup_margin $eco_setup_margin
    read_bound 0
    repair_timing -hold -hold_margin $eco_hold_margin
    # Hold buffers can take the setup that the bound needs back
    read_bound 2
    repair_timing -setup -setup_margin $eco_setup_margin

    # Only new and resized cells move into legal places
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }

    # Nets of every new, resized or moved cell lose their wires
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
        }
    }
    foreach net [dict values $changed] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    space_port_nets $spaced_ports
    puts "ECO: [dict size $changed] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt -top_routing_layer $route_top_layer -verbose 1

    # Saved before the extraction, which drops the router's patches
    save_stage eco
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics
    write_spef $build_dir/eco.spef
    read_spef $build_dir/eco.spef
    set ::bound_spef $build_dir/eco.spef
    lassign [bound_slack] setup hold
    puts [format "crosstalk bound after the ECO: setup %.1f ps, hold %.1f ps" $setup $hold]
} else {
    puts "crosstalk bound met: no ECO"
}
