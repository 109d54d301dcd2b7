# Repair of the routed design under crosstalk by timing windows, as ECO
# rounds on the extracted wires, each routing the changed nets again

source flow/common.tcl
load_stage route
save_stage eco
file delete $build_dir/eco.spef
set block [ord::get_db_block]
set_extraction_rules_file $platform/rcx_patterns.rules

# Windowed slack of both corners on the wires of file $spef. Nets that a
# repair adds take estimates.
proc windowed_slack {spef} {
    estimate_parasitics -placement
    read_spef $spef
    wire_budgets
    clock_hold_margins
    crosstalk_windows
    functional 1
    set setup [worst_slack -max]
    functional 0
    list $setup [worst_slack -min]
}

# What is left to repair, in ps below the margins
proc shortfall {setup hold} {
    expr {max(0.0, $::eco_setup_margin - $setup) + max(0.0, $::eco_hold_margin - $hold)}
}

lassign [windowed_slack $build_dir/route.spef] setup hold
puts [format "crosstalk by windows before the ECO: setup %.1f ps, hold %.1f ps" $setup $hold]

set round 0
while {($setup < $eco_setup_margin || $hold < $eco_hold_margin) && $round < $eco_rounds} {
    incr round

    # Cells as routed, to find what the repair changes
    set routed {}
    foreach inst [$block getInsts] {
        dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    global_route -start_incremental
    functional 1
    repair_timing -setup -setup_margin $eco_setup_margin
    functional 0
    repair_hold $eco_hold_margin
    # Hold buffers can take back the setup that the first pass won
    functional 1
    repair_timing -setup -setup_margin $eco_setup_margin
    functional 0
    crosstalk_plain

    # Only new and resized cells move into legal places. Only the cells
    # locked here are released again: the database keeps the tap cells'
    # FIXED as LOCKED, and released, the legalizer moved 132 of them out of
    # the P1 fences, leaving wells there with no tap.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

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
    space_driver_nets $spaced_drivers
    puts "ECO round $round: [dict size $changed] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt -top_routing_layer $route_top_layer -verbose 1

    # Saved before the extraction, which drops the router's patches. A round
    # is kept only if it leaves less to repair than the one before.
    write_db $build_dir/eco_round.odb
    write_def $build_dir/eco_round.def
    extract_parasitics
    write_spef $build_dir/eco_round.spef
    lassign [windowed_slack $build_dir/eco_round.spef] round_setup round_hold
    puts [format "crosstalk by windows after ECO round %d: setup %.1f ps, hold %.1f ps" $round $round_setup $round_hold]
    if {[shortfall $round_setup $round_hold] >= [shortfall $setup $hold]} {
        puts "ECO round $round taken back"
        file delete $build_dir/eco_round.odb $build_dir/eco_round.def $build_dir/eco_round.spef
        break
    }
    foreach extension {odb def spef} {
        file rename -force $build_dir/eco_round.$extension $build_dir/eco.$extension
    }
    set gain [expr {$round_setup - $setup}]
    set setup $round_setup
    set hold $round_hold

    # A round that gains little setup ends the ECO
    if {$setup < $eco_setup_margin && $gain < $eco_least_gain} break
}
crosstalk_plain
if {!$round} { puts "crosstalk by windows met: no ECO" }

# The recovery after the ECO reads eco.spef, which only a kept round
# writes. Without one the routed wires stand.
if {![file exists $build_dir/eco.spef]} {
    file copy $build_dir/route.spef $build_dir/eco.spef
}
