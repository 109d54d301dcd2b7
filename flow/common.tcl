# Kit, design and constraints for every layout step

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $build_dir/reports
source flow/$level/settings.tcl

# From the clock tree on, a step repairs at the slow and the fast corner
# together (LIBS_FAST given); earlier steps and the views read one corner.
proc load_kit {} {
    foreach lef $::env(LEFS) { read_lef $lef }
    if {[info exists ::env(LIBS_FAST)] && $::env(LIBS_FAST) ne ""} {
        define_corners slow fast
        foreach lib $::env(LIBS) { read_liberty -corner slow $lib }
        foreach lib $::env(LIBS_FAST) { read_liberty -corner fast $lib }
    } else {
        foreach lib $::env(LIBS) { read_liberty $lib }
    }
    set_dont_use $::env(DONT_USE)
}

# The layout steps read the constraints with scan_en free, so that it gets a
# buffer tree and its paths are repaired; reports and checks read them as
# sign-off does, with scan_en held. A query in them that matches nothing stops
# the step, because the timer would only warn and drop the constraint.
proc read_constraints {{scan_free 1}} {
    read_sdc_strict $scan_free
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

proc read_sdc_strict {scan_free} {
    if {$scan_free} {
        set ::env(SCAN_EN_FREE) 1
    } else {
        unset -nocomplain ::env(SCAN_EN_FREE)
    }
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query ::_strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::_strict_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $::env(SDC)} message]
    foreach query $queries {
        rename ::$query {}
        rename ::_strict_$query ::$query
    }
    if {$failed} { error $message }
}

# Port budgets count from the register whose clock arrives nearest the mean.
# Sign-off picks that register on the extracted wires, so the constraints are
# read again once wires are known. Picked before them, the core clock's
# register arrived 5.7 ps before the mean at FF, and hold at the ports read
# that much off.
proc wire_budgets {} {
    read_sdc_strict [info exists ::env(SCAN_EN_FREE)]
    set_propagated_clock [all_clocks]
}

# Hold margins after routing, added to the SDC's hold uncertainty: by clock
# (eco_clock_hold_margins), and at the capture clock pins of some kinds of
# ends (eco_end_hold_margins), whose strict reading lies further below the
# windowed one than the clock margins cover. A pin of two kinds takes the
# larger margin.
proc clock_hold_margins {} {
    foreach {clock margin} $::eco_clock_hold_margins {
        set_clock_uncertainty -hold [expr {$::hold_uncertainty + $margin}] [get_clocks $clock]
    }
    set largest {}
    foreach {kind margin} $::eco_end_hold_margins {
        set pins [end_clock_pins $kind]
        if {![llength $pins]} { error "no capture clock pins of kind $kind" }
        foreach pin $pins {
            set name [get_full_name $pin]
            if {![dict exists $largest $name] || [lindex [dict get $largest $name] 0] < $margin} {
                dict set largest $name [list $margin $pin]
            }
        }
    }
    dict for {name entry} $largest {
        lassign $entry margin pin
        set_clock_uncertainty -hold [expr {$::hold_uncertainty + $margin}] $pin
    }
}

# Capture clock pins of a kind of end: the SRAMs' inputs (sram), the core
# clock's registers that input ports reach through logic (input), or the
# core clock's scan hops whose two flops hang on different taps of the tree
# (scan_cross, taps named by tap_buffers)
proc end_clock_pins {kind} {
    set block [ord::get_db_block]
    set pins {}
    switch $kind {
        sram {
            foreach inst [$block getInsts] {
                if {[string match fakeram* [[$inst getMaster] getName]]} { lappend pins [get_pins [$inst getName]/clk] }
            }
        }
        input {
            set pending {}
            foreach term [$block getBTerms] {
                if {[$term getIoType] ne "INPUT" || [$term getName] in [concat $::async_inputs scan_en] || [$term getNet] eq "NULL"} continue
                lappend pending [$term getNet]
            }
            set seen {}
            set registers {}
            while {[llength $pending]} {
                set pending [lassign $pending net]
                if {[dict exists $seen $net]} continue
                dict set seen $net 1
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
                    if {[$inst findITerm CLK] ne "NULL"} {
                        dict set registers [$inst getName] 1
                        continue
                    }
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                    }
                }
            }
            foreach name [dict keys $registers] {
                set pin [get_pins $name/CLK]
                if {"core_clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]} { lappend pins $pin }
            }
        }
        scan_cross {
            foreach inst [$block getInsts] {
                set si [$inst findITerm SI]
                if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
                set launch [scan_launch [$si getNet]]
                if {$launch eq ""} continue
                set tap [clock_tap $inst]
                if {$tap eq "" || [clock_tap $launch] in [list "" $tap]} continue
                set pin [get_pins [$inst getName]/CLK]
                if {"core_clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]} { lappend pins $pin }
            }
        }
        default { error "unknown kind of end $kind" }
    }
    return $pins
}

# The flop that drives a scan input through buffers and inverters, if any
proc scan_launch {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]} { return $inst }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return "" }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
}

# The tap buffer above a register's clock pin, through clock buffers and gates
proc clock_tap {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        if {[string match $::tap_buffers [$cell getName]]} { return [$cell getName] }
        set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$cell findITerm $input]
        if {$iterm eq "NULL"} { return "" }
        set net [$iterm getNet]
    }
    return ""
}

# Stages from the clock tree on time propagated clocks, and their port
# budgets follow the tree
proc load_stage {stage} {
    load_kit
    read_db $::build_dir/$stage.odb
    set ::clock_tree_built [expr {$stage in {cts grt route trim eco recover final}}]
    read_constraints
    if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
    set_routing_layers -signal $::routing_layers -clock $::clock_layers
    run_hook
}

# Midpoint of the early and late arrival of a rising clock at a pin
proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Holds named nets to a range of layers through global and detailed routing.
# OpenROAD has no such command, so the layout tool's hook must supply one.
proc hold_net_layers {layers nets} {
    error "the layout tool cannot hold nets to $layers"
}

# Timing with crosstalk by timing windows, which the timing tool's hook
# supplies: a neighbour delays or speeds an edge only where its timing
# window meets the victim's. Repairs from the clock tree on aim at it.
proc crosstalk_windows {} {
    if {[info exists ::env(TIMING_HOOK)] && $::env(TIMING_HOOK) ne ""} { source $::env(TIMING_HOOK) }
    if {[info commands time_crosstalk_windows] eq ""} {
        error "the timing tool has no crosstalk analysis by timing windows"
    }
    time_crosstalk_windows
}
proc crosstalk_plain {} {
    time_crosstalk_off
}

# Settings of the layout tool that go beyond OpenROAD's, if the tool has any
proc run_hook {} {
    if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} { source $::env(LAYOUT_HOOK) }
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}

# Repair at both corners after the tree and on the global routes
proc repair_both_corners {} {
    repair_design
    repair_timing -setup -setup_margin $::setup_margin
    repair_hold $::hold_margin
    detailed_placement
}

# Setup is repaired and judged with scan_en held at 0, as sign-off reads the
# functional mode; with scan_en free, the scan hops timed at the functional
# period held the ECO 34 ps below what sign-off's modes see. Hold keeps
# scan_en free, so that the shift paths are repaired too.
proc functional {on} {
    if {$on} {
        set_case_analysis 0 [get_ports scan_en]
    } else {
        unset_case_analysis [get_ports scan_en]
    }
}

# Hold repair aimed at a margin, with the delay cells (HOLD_CELLS) free for
# it alone; left free, other repairs used them as port buffers
proc repair_hold {margin} {
    unset_dont_use $::env(HOLD_CELLS)
    repair_hold_cells $margin
    set_dont_use $::env(HOLD_CELLS)
}

# The layout tool's hook may narrow this to the ends that miss
proc repair_hold_cells {margin} {
    repair_timing -hold -hold_margin $margin
}

# Every net of the clock trees below the nets given: through buffers,
# inverters and clock gates down to the register and macro clock pins
proc clock_tree_nets {nets} {
    set found {}
    set pending $nets
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set output [$inst findITerm GCLK]
            } elseif {[regexp {^(BUF|INV|CKINV|CKBUF)} $master]} {
                set output [$inst findITerm Y]
            } else {
                continue
            }
            if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
    dict values $found
}

# Nets of the clock ports
proc clock_roots {} {
    set roots {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[$term getSigType] eq "CLOCK" || [$term getName] in {core_clk ring_clk}} {
            if {[$term getNet] ne "NULL"} { lappend roots [$term getNet] }
        }
    }
    return $roots
}

# Clock nets below the trunk get twice the width and spacing, so that
# coupling moves launch and capture clocks little. With the clock nets at
# the default rule, the strict reading of crosstalk (launch and capture
# clocks with opposite factors) failed by 40 ps on scan hops and ports.
# Nets that already carry a rule keep it.
proc space_clock_nets {} {
    create_ndr -name clock_space -width *2 -spacing *2
    set count 0
    foreach net [clock_tree_nets [clock_roots]] {
        if {[$net getNonDefaultRule] ne "NULL"} continue
        assign_ndr -ndr clock_space -net [$net getName]
        incr count
    }
    puts "clock nets with twice the width and spacing: $count"
}

# Nets of the ports given (glob patterns)
proc port_nets {patterns} {
    set nets {}
    foreach term [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]] && [$term getNet] ne "NULL"} {
                lappend nets [$term getNet]
                break
            }
        }
    }
    return $nets
}

# Output nets of the cells given (glob patterns)
proc driver_nets {patterns} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {![string match $pattern [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
            }
            break
        }
    }
    return $nets
}

# The nets given and the nets of the buffers and inverters that carry them
proc buffered_nets {pending} {
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next ne "NULL" && [$next getSigType] ni {POWER GROUND}} { lappend pending $next }
            }
        }
    }
    dict values $seen
}

# Twice the spacing for the nets of the ports given, and of the buffers and
# inverters that carry them. The top's scan ports run to lanes across the
# die, and with their coupling counted twice the chains' ends missed their
# port budgets by up to 30 ps.
proc space_port_nets {patterns} {
    puts "port nets with twice the spacing: [space_nets [port_nets $patterns] net_space {-spacing *2}]"
}

# Twice the spacing for the output nets of the cells given and their
# buffers and inverters
proc space_driver_nets {patterns} {
    puts "driver nets with twice the spacing: [space_nets [driver_nets $patterns] net_space {-spacing *2}]"
}

# Rule $rule (created with options $options) on the nets given, their
# buffers' and inverters' nets, except nets that carry a rule already
proc space_nets {nets rule options} {
    set nets [buffered_nets $nets]
    if {![llength $nets]} { return 0 }
    set block [ord::get_db_block]
    if {[lsearch -exact [lmap existing [$block getNonDefaultRules] { $existing getName }] $rule] < 0} {
        create_ndr -name $rule {*}$options
    }
    foreach net $nets {
        if {[$net getNonDefaultRule] eq "NULL"} { assign_ndr -ndr $rule -net [$net getName] }
    }
    llength $nets
}

# Nets of the ports given, through their buffers and inverters, held to the
# layers given. Buffers that repairs add later take the layers over.
proc hold_port_layers {layers patterns} {
    if {![llength $patterns]} return
    set names [lmap net [buffered_nets [port_nets $patterns]] { $net getName }]
    hold_net_layers $layers $names
    puts "port nets held to $layers: [llength $names]"
}

# Removes a net that nothing reads, with the cells that only drove it
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} return
            } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_unread $input }
    }
    odb::dbNet_destroy $net
}

# Worst paths at both corners, and the stage's figures
proc report_stage {stage} {
    set report $::build_dir/reports/${stage}_timing.txt
    report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $report
    report_checks -path_delay min -scenes slow -group_path_count 3 -digits 1 >> $report
    report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 >> $report
    write_figures $stage
}

# Standard cells, the SLVT cells among them and their area in um2
proc cell_counts {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    list $cells $slvt $area
}

# Slack of each corner, the clock's spread and the cells, for the run records
proc write_figures {stage} {
    set figures {}
    foreach scene [sta::scenes] {
        set corner [$scene name]
        foreach {key side} {setup max hold min} {
            lappend figures ${key}_wns_${corner}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
            lappend figures ${key}_tns_${corner}_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
        with_output_to_variable text { report_clock_latency -scenes $corner -digits 1 }
        if {[regexp {\n\s*([-\d.]+)\s+([-\d.]+) latency\n\s*([-\d.]+) skew} $text -> early late skew]} {
            lappend figures latency_${corner}_ps "$early $late" skew_${corner}_ps $skew
        }
    }
    lassign [cell_counts] cells slvt area
    lappend figures cells $cells cell_area_um2 [format %.1f $area] slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]
    set file [open $::build_dir/reports/${stage}_figures.txt w]
    foreach {key value} $figures { puts $file "$key $value" }
    close $file
    puts "$stage figures of $::level: $figures"
}

# Cells of the database with their masters and places, to find what an
# edit of the routed design changed
proc placed_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

# Routing after an edit that began with global_route -start_incremental,
# against the cells as routed. Only new, resized and moved cells go to legal
# places. Only the cells locked here are released again: the database keeps
# the tap cells' FIXED as LOCKED, and released, the legalizer moved 132 of
# them out of the P1 fences, leaving wells there with no tap. The nets of
# every new, resized or moved cell lose their wires.
proc route_changes {routed drc_report} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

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
    space_port_nets $::spaced_ports
    space_driver_nets $::spaced_drivers
    global_route -end_incremental
    detailed_route -output_drc $drc_report -top_routing_layer $::route_top_layer -verbose 1
    dict size $changed
}
