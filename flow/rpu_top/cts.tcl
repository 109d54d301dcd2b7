# Top clock tree: core_clk drops from its pin in the centre channel to a root
# buffer at the spine centre, which drives a trunk buffer in each half, and
# each of those drives the taps of its four columns of lanes. A tap feeds the
# upper and lower lane of its column and the spine's registers nearest to it;
# the outer taps also take the spine's ends.
# The tree builder then balances what hangs below the taps, counting the
# lanes' own insertion from their timing views.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

lane_geometry
set spine_middle [expr {$end_margin + $lane_height + $spine_height / 2}]

proc column_middle {column} {
    expr {$::west_end + $::side_margin + $column * $::pitch + $::lane_width / 2}
}

# A buffer clkbuf_NAME driving the net clk_NAME (a netlist can't give a cell
# and a net one name)
proc add_trunk_buffer {name x y input} {
    set master [$::db findMaster $::trunk_buffer]
    set inst [odb::dbInst_create $::block $master clkbuf_$name]
    set net [odb::dbNet_create $::block clk_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    set x [expr {$x - double([$master getWidth]) / $::dbu / 2}]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $net
}

# Trunk and taps
set clock_net [[$block findBTerm core_clk] getNet]
set sinks [$clock_net getITerms]
set root [add_trunk_buffer root $channel_middle $spine_middle $clock_net]
set half [expr {$lane_columns / 2}]
set west [add_trunk_buffer trunk_west [column_middle [expr {($half - 1) / 2.0}]] $spine_middle $root]
set east [add_trunk_buffer trunk_east [column_middle [expr {$half + ($half - 1) / 2.0}]] $spine_middle $root]
set taps {}
for {set column 0} {$column < $lane_columns} {incr column} {
    set trunk [expr {$column < $half ? $west : $east}]
    lappend taps [add_trunk_buffer tap_$column [column_middle $column] $spine_middle $trunk]
}

# Each sink moves to the tap of its column. The SRAMs come off the clock for
# now: the tree builder would put them on a macro tree of their own, clocked
# well before the registers.
set srams {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    $iterm disconnect
    if {[string match fakeram* [$master getName]]} {
        lappend srams $iterm
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set column [expr {int(floor(($x - $west_end - $side_margin + $channel / 2) / $pitch))}]
    set column [expr {min(max($column, 0), $lane_columns - 1)}]
    $iterm connect [lindex $taps $column]
}

detailed_placement
set trunk_nets [list $clock_net $root $west $east]
foreach net [concat $root $west $east $taps] {
    set name clkbuf_[string range [$net getName] 4 end]
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set_dont_touch $name
}

# The trunk gets twice the width and spacing of its layers
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_dont_touch [$net getName]
}

# Gated branches first, so that the taps' trees count the time behind each
# clock gate when they balance its registers against the lanes
set gated {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $gated -buf_list $clock_buffers -max_skew $clock_max_skew
clock_tree_synthesis -clk_nets [concat [lmap tap $taps { $tap getName }] ring_clk] \
    -buf_list $clock_buffers -max_skew $clock_max_skew

# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# net above the nearest leaf of the taps' trees, so that it stands in for a
# leaf buffer and clocks the SRAM with the registers around it. Hung on the
# leaf itself, the SRAM's pin slowed that leaf's registers too.
proc leaf_nets {net} {
    set leaves {}
    set drives_register 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match BUF* $name] || [string match INV* $name]} {
            set leaves [concat $leaves [leaf_nets [[$inst findITerm Y] getNet]]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $name]} {
            set drives_register 1
        }
    }
    if {$drives_register} { lappend leaves $net }
    return $leaves
}

proc middle {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set drivers {}
foreach tap $taps {
    foreach net [leaf_nets $tap] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers $iterm }
        }
    }
}
set index 0
foreach iterm $srams {
    lassign [middle $iterm] pin_x pin_y
    set best ""
    foreach driver $drivers {
        lassign [middle $driver] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set leaf_buffer [$best getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] clkbuf_sram_$index]
    set net [odb::dbNet_create $block clk_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {round($pin_x - $sram_buffer_offset * $dbu)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "%s/clk from clkbuf_sram_%d beside %s" [[$iterm getInst] getName] $index [$leaf_buffer getName]]
    incr index
}
detailed_placement
