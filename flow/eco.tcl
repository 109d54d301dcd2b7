# Repair of the routed design under crosstalk by timing windows, as ECO
# rounds on the extracted wires, each routing the changed nets again

source flow/common.tcl
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "route"}]
load_stage $start
save_stage eco
file delete $build_dir/eco.spef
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

lassign [windowed_slack $build_dir/$start.spef] setup hold
puts [format "crosstalk by windows before the ECO: setup %.1f ps, hold %.1f ps" $setup $hold]

set round 0
while {($setup < $eco_setup_margin || $hold < $eco_hold_margin) && $round < $eco_rounds} {
    incr round

    set routed [placed_cells]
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
    set rerouted [route_changes $routed $build_dir/reports/eco_drc.rpt]
    puts "ECO round $round: $rerouted nets routed again"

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
    file copy $build_dir/$start.spef $build_dir/eco.spef
}
