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

# SRAM clocks
# Each SRAM gets a buffer of its own beside its clock pin. The net of the
# taps' trees that drives it and the buffer's size are picked so that the
# pin arrives nearest its aim, a little before the earliest register that
# launches into the SRAM. Hung on the net above the nearest leaf, as the
# tree's leaves are, the SRAMs were clocked 25 to 46 ps after those
# registers at SS, and hold into them missed under crosstalk.
proc pin_middle {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets that may clock an SRAM: every buffer's output in the taps' trees
proc tree_drivers {taps} {
    set drivers {}
    set pending [lmap tap $taps { $tap getFirstOutput }]
    while {[llength $pending]} {
        set pending [lassign $pending driver]
        lappend drivers $driver
        foreach iterm [[$driver getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [$inst findITerm Y]
            }
        }
    }
    return $drivers
}
set drivers [tree_drivers $taps]

# Registers whose outputs reach the SRAM's inputs through logic
proc launch_registers {inst} {
    set found {}
    set seen {}
    set pending {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        if {[[$cell getMaster] isBlock]} continue
        if {[$cell findITerm CLK] ne "NULL" && ![string match ICG* [[$cell getMaster] getName]]} {
            dict set found $cell 1
            continue
        }
        foreach input [$cell getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
        }
    }
    dict keys $found
}

# Tree nets within reach of an SRAM that clock no other SRAM, nearest first.
# One SRAM a net, so that moving one leaves the others' arrivals as they were.
proc free_drivers {iterm buffer} {
    lassign [pin_middle $iterm] x y
    set near {}
    foreach driver $::drivers {
        lassign [pin_middle $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance > $::sram_clock_reach * $::dbu} continue
        set taken 0
        foreach load [[$driver getNet] getITerms] {
            if {[string match clkbuf_sram_* [[$load getInst] getName]] && [$load getInst] ne $buffer} { set taken 1 }
        }
        if {!$taken} { lappend near [list $distance $driver] }
    }
    if {![llength $near]} { error "[[$iterm getInst] getName]: no free clock tree net within $::sram_clock_reach um" }
    lmap entry [lsort -integer -index 0 $near] { lindex $entry 1 }
}

set srams_buffered {}
set index 0
foreach iterm $srams {
    lassign [pin_middle $iterm] pin_x pin_y
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $sram_clock_buffers 0]] clkbuf_sram_$index]
    set net [odb::dbNet_create $block clk_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {round($pin_x - $sram_buffer_offset * $dbu)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[lindex [free_drivers $iterm $buffer] 0] getNet]
    lappend srams_buffered [list $iterm $buffer]
    incr index
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set scenes {slow fast}
set aims {}
foreach pair $srams_buffered {
    set sram [[lindex $pair 0] getInst]
    set registers [launch_registers $sram]
    if {![llength $registers]} { error "[$sram getName]: no register launches into it" }
    foreach scene $scenes {
        set earliest [tcl::mathfunc::min {*}[lmap register $registers { clock_arrival [get_pins [$register getName]/CLK] $scene }]]
        dict set aims [$sram getName] $scene [expr {$earliest - [dict get $sram_clock_lead $scene]}]
    }
}

# Arrivals at the SRAMs and at the tree's nets, and each SRAM's stage from
# its net to its pin (the buffer and both wires)
proc measure {} {
    estimate_parasitics -placement
    set ::arrival_at {}
    foreach driver $::drivers {
        set pin [get_pins [[$driver getInst] getName]/Y]
        foreach scene $::scenes { dict set ::arrival_at $driver $scene [clock_arrival $pin $scene] }
    }
    set stages {}
    foreach pair $::srams_buffered {
        lassign $pair iterm buffer
        set sram [[$iterm getInst] getName]
        set driver [[[$buffer findITerm A] getNet] getFirstOutput]
        foreach scene $::scenes {
            set arrival [clock_arrival [get_pins $sram/clk] $scene]
            dict set stages $sram $scene [expr {$arrival - [dict get $::arrival_at $driver $scene]}]
        }
    }
    return $stages
}
proc sram_miss {arrivals aims} {
    tcl::mathfunc::max {*}[lmap scene $::scenes { expr {abs([dict get $arrivals $scene] - [dict get $aims $scene])} }]
}

# Each size's stage, measured on the first nets
set stage_of {}
foreach size $sram_clock_buffers {
    foreach pair $srams_buffered { [lindex $pair 1] swapMaster [$db findMaster $size] }
    dict for {sram stage} [measure] { dict set stage_of $sram $size $stage }
}

# Each round moves every SRAM to the free net and size whose arrival plus
# stage lands nearest the aim at the worse of the two corners, then
# measures again and corrects that SRAM's stages by what it saw: a stage
# changes a little with the net's load and the stub to the buffer.
for {set round 1} {1} {incr round} {
    set moved 0
    foreach pair $srams_buffered {
        lassign $pair iterm buffer
        set sram [[$iterm getInst] getName]
        set aim [dict get $aims $sram]
        set best ""
        foreach driver [free_drivers $iterm $buffer] {
            foreach size $sram_clock_buffers {
                set predicted [dict map {scene time} [dict get $arrival_at $driver] {
                    expr {$time + [dict get $stage_of $sram $size $scene]}
                }]
                set miss [sram_miss $predicted $aim]
                if {$best eq "" || $miss < $best_miss - 0.5} {
                    set best [list $driver $size]
                    set best_miss $miss
                }
            }
        }
        lassign $best driver size
        set input [$buffer findITerm A]
        if {[$input getNet] ne [$driver getNet] || [[$buffer getMaster] getName] ne $size} {
            $input disconnect
            $input connect [$driver getNet]
            $buffer swapMaster [$db findMaster $size]
            incr moved
        }
    }
    set stages [measure]
    foreach pair $srams_buffered {
        lassign $pair iterm buffer
        set sram [[$iterm getInst] getName]
        set size [[$buffer getMaster] getName]
        set driver [[[$buffer findITerm A] getNet] getFirstOutput]
        set arrivals [dict map {scene time} [dict get $arrival_at $driver] { expr {$time + [dict get $stages $sram $scene]} }]
        puts [format "round %d: %s on %s by %s at %s ps, aims %s ps" $round $sram [[$driver getInst] getName] $size \
            [join [lmap scene $scenes { format %.1f [dict get $arrivals $scene] }] /] \
            [join [lmap scene $scenes { format %.1f [dict get $aims $sram $scene] }] /]]
        foreach scene $scenes {
            set drift [expr {[dict get $stages $sram $scene] - [dict get $stage_of $sram $size $scene]}]
            foreach other $sram_clock_buffers {
                dict set stage_of $sram $other $scene [expr {[dict get $stage_of $sram $other $scene] + $drift}]
            }
        }
    }
    if {!$moved || $round == $sram_clock_rounds} break
}
detailed_placement
