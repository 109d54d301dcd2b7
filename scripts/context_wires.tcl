# Wires of one level as context for the other's extraction

source [file join [file dirname [info script]] check_report.tcl]

# Signal layers of the lane, from its highest down, that the top's
# extraction sees
set context_depth 2

proc finish {check summary} {
    say [format "Run time %.0f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
    say
    finish_report $check CONTEXT_REPORT $summary [join $::faults {; }]
}

proc require_env {names summary} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} { fault "$name is not set" }
    }
    if {[llength $::faults]} { finish $::check $summary }
}

proc require_files {files summary} {
    foreach file $files {
        if {![file readable $file]} { fault "$file is missing" }
    }
    if {[llength $::faults]} { finish $::check $summary }
}

# File stem of an instance's context parasitics (g_lane[3].u_lane gives
# g_lane_3__u_lane)
proc context_name {instance} {
    string map {[ _ ] _ . _ / _} $instance
}

proc level_of_layer {name} {
    [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

# Highest routing level that a signal wire of the block reaches
proc signal_top_level {block} {
    set top 0
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} continue
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level > $top} { set top $level }
        }
    }
    return $top
}

# Metal boxes of a routed net on the given levels, as {layer x0 y0 x1 y1}
proc net_boxes {net levels} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getRoutingLevel] ni $levels} continue
                lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        } else {
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] ni $levels} continue
            lappend boxes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $boxes
}

# Metal boxes of a supply net's special wires on the given levels
proc special_boxes {net levels} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set parts [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
            foreach part $parts {
                set layer [$part getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] ni $levels} continue
                lappend boxes [list [$layer getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
            }
        }
    }
    return $boxes
}

# Kind of a net's wires as context: signal, or the supply it belongs to
proc net_kind {net} {
    set type [$net getSigType]
    expr {$type in {POWER GROUND} ? $type : "signal"}
}

# Highest routing level of the technology
proc highest_routing_level {} {
    set highest 0
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $highest} { set highest [$layer getRoutingLevel] }
    }
    return $highest
}

# Routing levels from the first to the last given
proc levels_between {first last} {
    set levels {}
    for {set level $first} {$level <= $last} {incr level} { lappend levels $level }
    return $levels
}

# Placement of a block instance: orientation, lower left and size. Only the
# four orientations that keep the block upright are handled.
proc placement {inst} {
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} { error "[$inst getName] is placed $orient, which is not handled" }
    set box [$inst getBBox]
    list $orient [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# A box of the top, clipped to the instance and moved into the block's
# coordinates (from its lower left), or "" where they do not overlap
proc into_block {box place} {
    lassign $box x0 y0 x1 y1
    lassign $place orient left bottom right top
    set x0 [expr {max($x0, $left)}]
    set y0 [expr {max($y0, $bottom)}]
    set x1 [expr {min($x1, $right)}]
    set y1 [expr {min($y1, $top)}]
    if {$x0 >= $x1 || $y0 >= $y1} { return "" }
    switch $orient {
        R0 { list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 - $left}] [expr {$y1 - $bottom}] }
        MX { list [expr {$x0 - $left}] [expr {$top - $y1}] [expr {$x1 - $left}] [expr {$top - $y0}] }
        MY { list [expr {$right - $x1}] [expr {$y0 - $bottom}] [expr {$right - $x0}] [expr {$y1 - $bottom}] }
        R180 { list [expr {$right - $x1}] [expr {$top - $y1}] [expr {$right - $x0}] [expr {$top - $y0}] }
    }
}

# The reverse: a box in the block's coordinates placed into the top
proc into_top {box place} {
    lassign $box x0 y0 x1 y1
    lassign $place orient left bottom right top
    switch $orient {
        R0 { list [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}] }
        MX { list [expr {$left + $x0}] [expr {$top - $y1}] [expr {$left + $x1}] [expr {$top - $y0}] }
        MY { list [expr {$right - $x1}] [expr {$bottom + $y0}] [expr {$right - $x0}] [expr {$bottom + $y1}] }
        R180 { list [expr {$right - $x1}] [expr {$top - $y1}] [expr {$right - $x0}] [expr {$top - $y0}] }
    }
}

# The supply net of a kind in the block, which must be exactly one
proc supply_net {block kind} {
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] && [$net getSigType] eq $kind} { lappend found $net }
    }
    if {[llength $found] != 1} { error "[llength $found] special nets of type $kind, not one" }
    lindex $found 0
}

# Adds context boxes, each {kind layer x0 y0 x1 y1}, to the block. Signal
# wires of the other level go onto one special net without pins, which the
# extractor takes as grounded metal and never writes out; supply wires join
# the block's own supply net of their kind, which they may touch. Returns
# the special wires made, for remove_context.
proc add_context {block boxes} {
    set tech [ord::get_db_tech]
    set supplies [lmap kind {POWER GROUND} { supply_net $block $kind }]
    if {[$block findNet context_wires] ne "NULL"} { error "the block already has a net context_wires" }
    set net [odb::dbNet_create $block context_wires]
    $net setSpecial
    $net setSigType GROUND
    set swires [dict create signal [odb::dbSWire_create $net ROUTED]]
    foreach kind {POWER GROUND} supply $supplies {
        dict set swires $kind [odb::dbSWire_create $supply ROUTED]
    }
    foreach entry $boxes {
        lassign $entry kind layer x0 y0 x1 y1
        odb::dbSBox_create [dict get $swires $kind] [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
    }
    list $net [dict values $swires]
}

proc remove_context {added} {
    lassign $added net swires
    foreach swire $swires { odb::dbSWire_destroy $swire }
    odb::dbNet_destroy $net
}

# Total capacitance (fF) of every net of a SPEF file
proc spef_totals {file} {
    set names {}
    set totals {}
    set scale ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> name total]} {
            if {[dict exists $names $name]} { set name [dict get $names $name] }
            dict set totals $name [expr {$total * $scale}]
        } elseif {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
            dict set names $index $name
        } elseif {[regexp {^\*C_UNIT 1 (PF|FF)$} $line -> unit]} {
            set scale [expr {$unit eq "PF" ? 1000.0 : 1.0}]
        }
    }
    close $channel
    if {$scale eq ""} { error "$file gives no capacitance unit of 1 PF or 1 FF" }
    if {![dict size $totals]} { error "$file holds no nets" }
    return $totals
}

# Compares a context extraction with the level's own totals. Both must hold
# the same nets, and the context may only add capacitance on the whole.
# Returns {nets before after grown shrunk {net before after}}, the last for
# the net that gained most.
proc compare_totals {label before after_file} {
    set after [spef_totals $after_file]
    set extra {}
    set lost {}
    foreach net [dict keys $after] {
        if {![dict exists $before $net]} { lappend extra $net }
    }
    foreach net [dict keys $before] {
        if {![dict exists $after $net]} { lappend lost $net }
    }
    if {[llength $extra]} { fault "$label: [llength $extra] nets that the level's own parasitics lack, first [lindex $extra 0]" }
    if {[llength $lost]} { fault "$label: [llength $lost] nets of the level's own parasitics missing, first [lindex $lost 0]" }
    set sum_before 0.0
    set sum_after 0.0
    set grown 0
    set shrunk 0
    set largest {"" 0 0}
    dict for {net value} $after {
        if {![dict exists $before $net]} continue
        set old [dict get $before $net]
        set sum_before [expr {$sum_before + $old}]
        set sum_after [expr {$sum_after + $value}]
        if {$value > $old + 1e-6} { incr grown }
        if {$value < $old - 1e-6} { incr shrunk }
        if {$value - $old > [lindex $largest 2] - [lindex $largest 1]} { set largest [list $net $old $value] }
    }
    if {$sum_after <= $sum_before} {
        fault [format "%s: the context adds no capacitance (%.1f fF with it, %.1f fF without)" $label $sum_after $sum_before]
    }
    list [dict size $after] $sum_before $sum_after $grown $shrunk $largest
}

# Signal boxes of the other level on the layers next to a net's own wires
# and crossing them, by that level's net: {net crossings} with the most
# crossings first
proc nets_over {block net_name context levels} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { return {} }
    set own [net_boxes $net $levels]
    if {![llength $own]} { return {} }
    set left [tcl::mathfunc::min {*}[lmap box $own { lindex $box 1 }]]
    set bottom [tcl::mathfunc::min {*}[lmap box $own { lindex $box 2 }]]
    set right [tcl::mathfunc::max {*}[lmap box $own { lindex $box 3 }]]
    set top [tcl::mathfunc::max {*}[lmap box $own { lindex $box 4 }]]
    set near {}
    foreach entry $context {
        lassign $entry kind layer other a0 b0 a1 b1
        if {$kind ne "signal" || $a1 <= $left || $a0 >= $right || $b1 <= $bottom || $b0 >= $top} continue
        lappend near [list [level_of_layer $layer] "$other $layer" $a0 $b0 $a1 $b1]
    }
    set counts {}
    foreach box $own {
        lassign $box layer x0 y0 x1 y1
        set level [level_of_layer $layer]
        foreach entry $near {
            lassign $entry other_level other a0 b0 a1 b1
            if {abs($other_level - $level) != 1} continue
            if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} { dict incr counts $other }
        }
    }
    lsort -integer -decreasing -stride 2 -index 1 $counts
}
