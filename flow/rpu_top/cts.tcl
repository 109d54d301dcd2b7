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

proc pin_middle {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

# Each clock gate goes to the middle of the registers that it clocks. Left
# where placement put it, beside its enable logic, one gate stood 153 um from
# its registers, and its long gated tree set the latency that the tree
# builder then padded every other register of its tap to.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [pin_middle $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [pin_middle [$inst findITerm GCLK]] gate_x gate_y
    if {abs($x - $gate_x) + abs($y - $gate_y) > $clock_gate_reach * $dbu} {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    }
}

# Each sink moves to the tap of its column. The SRAMs come off the clock for
# now: the tree builder would put them on a macro tree of their own, clocked
# well before the registers.
set sram_clock_pins {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    $iterm disconnect
    if {[string match fakeram* [$master getName]]} {
        lappend sram_clock_pins $iterm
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

# Branches
# A clock gate whose registers came out well before or after the rest of the
# top's registers, and every SRAM, get a buffer of their own, hung on a net
# of the taps' trees that puts their clock pin nearest an aim. What the
# buffer pushes the net's other sinks is measured and bounded: an SRAM's
# buffer by its pin brought up to 13 fF of wire onto its tree net, and one
# BUFx4 in the middle of tap 3's tree went from 14 to 45 ps of slew, so
# every register below it came 15 ps later.
source scripts/sram_launch.tcl

# Nets that may take a branch: every buffer's output in the taps' trees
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

set_propagated_clock [all_clocks]
set scenes {slow fast}
proc arrivals {pin} {
    set result {}
    foreach scene $::scenes { dict set result $scene [clock_arrival $pin $scene] }
    return $result
}

# Arrivals at each tree net's driver input and other sinks before a branch
# goes on, so that the pick can see what a branch's buffer does to them
proc driver_input {driver} {
    get_pins [[$driver getInst] getName]/A
}
proc measure_tree {} {
    estimate_parasitics -placement
    set ::drivers [tree_drivers $::taps]
    set ::unloaded {}
    foreach driver $::drivers {
        dict set ::unloaded $driver input [arrivals [driver_input $driver]]
        set sinks {}
        foreach iterm [[$driver getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            dict set sinks [get_full_name $pin] [arrivals $pin]
        }
        dict set ::unloaded $driver sinks $sinks
    }
    set ::latest_below {}
    foreach driver [lreverse $::drivers] { latest_below $driver }
}

# Latest register clock pin at SS below a tree net, through buffers and
# clock gates
proc latest_below {driver} {
    if {[dict exists $::latest_below $driver]} { return [dict get $::latest_below $driver] }
    set latest 0.0
    foreach iterm [[$driver getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set latest [expr {max($latest, [latest_below [$inst findITerm Y]])}]
        } elseif {[string match ICG* $master]} {
            set latest [expr {max($latest, [latest_below [$inst findITerm GCLK]])}]
        } elseif {[$inst findITerm CLK] ne "NULL"} {
            set latest [expr {max($latest, [clock_arrival [get_pins [$inst getName]/CLK] slow])}]
        }
    }
    dict set ::latest_below $driver $latest
    return $latest
}

# How much later a branch's buffer makes the other sinks of its net, less
# what the net's own driver came later by, at each scene
proc push {driver} {
    set result {}
    foreach scene $::scenes {
        set shift [expr {[clock_arrival [driver_input $driver] $scene] - [dict get $::unloaded $driver input $scene]}]
        set worst 0.0
        dict for {name times} [dict get $::unloaded $driver sinks] {
            set moved [expr {[clock_arrival [get_pins $name] $scene] - [dict get $times $scene] - $shift}]
            set worst [expr {max($worst, $moved)}]
        }
        dict set result $scene $worst
    }
    return $result
}

# A clock gate's buffer goes beside the driver, on the side that faces the
# gate. An SRAM's buffer stands a little west of the SRAM's clock pin: beside
# the driver, it left up to 80 um of wire between buffer and pin, whose
# routed delay came out up to 25 ps below the placement's estimate and
# moved with the corner unlike the tree's, and whose slew reached 111 ps.
proc hang {buffer driver size iterm} {
    lassign [pin_middle $iterm] pin_x pin_y
    set box [[$driver getInst] getBBox]
    $buffer swapMaster [$::db findMaster $size]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        $buffer setLocation [expr {round($pin_x - $::sram_buffer_offset * $::dbu)}] $pin_y
    } elseif {$pin_x < [$box xMin]} {
        $buffer setLocation [expr {[$box xMin] - [[$buffer getMaster] getWidth]}] [$box yMin]
    } else {
        $buffer setLocation [$box xMax] [$box yMin]
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect [$driver getNet]
}

# Tree nets within reach of the pin that carry no other branch
set branch_buffers {}
proc free_drivers {iterm buffer} {
    lassign [pin_middle $iterm] x y
    set near {}
    foreach driver $::drivers {
        lassign [pin_middle $driver] dx dy
        if {abs($dx - $x) + abs($dy - $y) > $::branch_reach * $::dbu} continue
        set taken 0
        foreach load [[$driver getNet] getITerms] {
            set inst [$load getInst]
            if {[dict exists $::branch_buffers [$inst getName]] && $inst ne $buffer} { set taken 1 }
        }
        if {!$taken} { lappend near $driver }
    }
    return $near
}

# One trial: driver, miss and figures, or nothing if the push or the pin's
# slew is too large and LIMITS is set
proc try_branch {buffer driver size iterm pin aims limits push_limit} {
    hang $buffer $driver $size $iterm
    estimate_parasitics -placement
    set pushed [push $driver]
    set allowed [expr {min($push_limit, max(0.0, [dict get $::middle slow] + $::clock_gate_late - [dict get $::latest_below $driver]))}]
    if {$limits && [tcl::mathfunc::max {*}[dict values $pushed]] > $allowed} {
        incr ::refused(push)
        return ""
    }
    if {$limits && [get_property $pin slew_max] > $::branch_slew} {
        incr ::refused(slew)
        return ""
    }
    set times [arrivals $pin]
    set miss [tcl::mathfunc::max {*}[lmap scene $::scenes { expr {abs([dict get $times $scene] - [dict get $aims $scene])} }]]
    list $driver $miss [dict create driver $driver size $size miss $miss arrivals $times push $pushed]
}

# Branch NAME to clock pin ITERM: it tries every free net within reach whose
# arrival leaves room for a buffer stage before the aims, with each of the
# buffer SIZES (the first is the one created), and keeps the one that puts
# the pin nearest its aims at the worse scene. A buffer may push the other
# sinks of its net later by PUSH_LIMIT at most, and only as far as the
# latest register below that net stays within clock_gate_late of the top's
# median register at SS, so that no branch makes a register of the top late.
proc branch {name iterm aims sizes push_limit} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set buffer [odb::dbInst_create $::block [$::db findMaster [lindex $sizes 0]] clkbuf_$name]
    set net [odb::dbNet_create $::block clk_$name]
    $net setSigType CLOCK
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setPlacementStatus PLACED
    dict set ::branch_buffers [$buffer getName] $name

    array set ::refused {push 0 slew 0}
    # Every net with the probe size first, then every size within the limits
    # on the nets that came nearest, a few at a time until one passes
    set tried 0
    set probes {}
    foreach driver [free_drivers $iterm $buffer] {
        set room [expr {[dict get $aims slow] - [dict get $::unloaded $driver input slow]}]
        if {$room < $::branch_stage_min || $room > $::branch_stage_max} continue
        lappend probes [try_branch $buffer $driver $::branch_probe_size $iterm $pin $aims 0 $push_limit]
        incr tried
    }
    set best ""
    set probes [lsort -real -index 1 $probes]
    while {$best eq "" && [llength $probes]} {
        foreach probe [lrange $probes 0 [expr {$::branch_nets_sized - 1}]] {
            foreach size $sizes {
                set trial [try_branch $buffer [lindex $probe 0] $size $iterm $pin $aims 1 $push_limit]
                incr tried
                if {$trial ne "" && ($best eq "" || [lindex $trial 1] < [lindex $best 1])} { set best $trial }
            }
        }
        set probes [lrange $probes $::branch_nets_sized end]
    }
    set best [expr {$best eq "" ? "" : [lindex $best 2]}]
    if {$best eq ""} {
        error "[get_full_name $pin]: none of $tried trials on the free clock tree nets within $::branch_reach um keeps the push within $push_limit ps ($::refused(push) refused) and the slew within $::branch_slew ps ($::refused(slew) refused)"
    }
    hang $buffer [dict get $best driver] [dict get $best size] $iterm
    puts [format "branch %s to %s on %s by %s: %s ps, aims %s ps, push %s ps, %d trials" $name [get_full_name $pin] \
        [[[dict get $best driver] getInst] getName] [dict get $best size] \
        [join [lmap scene $::scenes { format %.1f [dict get $best arrivals $scene] }] /] \
        [join [lmap scene $::scenes { format %.1f [dict get $aims $scene] }] /] \
        [join [lmap scene $::scenes { format %.1f [dict get $best push $scene] }] /] $tried]
    return $buffer
}

# Clock gate groups
# The tree builder balances each gated tree only roughly against the taps'
# trees. A gate whose registers reach past the top's median register by more
# than clock_gate_late, or fall before it by more than clock_gate_early, at
# SS, is moved so that its registers' mean lands on that median.
proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}
proc gate_registers {gate} {
    set found {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[$inst findITerm CLK] ne "NULL"} {
                lappend found [get_pins [$inst getName]/CLK]
            }
        }
    }
    return $found
}
estimate_parasitics -placement
set top_registers {}
foreach pin [register_clock_pins core_clk] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![[$inst getMaster] isBlock]} { lappend top_registers [get_full_name $pin] }
}
set middle {}
foreach scene $scenes {
    dict set middle $scene [median [lmap name $top_registers { clock_arrival [get_pins $name] $scene }]]
}
measure_tree
set gates_moved 0
set core_drivers {}
foreach driver $drivers { dict set core_drivers [[$driver getNet] getName] 1 }
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    if {![dict exists $core_drivers [[[$gate findITerm CLK] getNet] getName]]} continue
    set registers [gate_registers $gate]
    if {![llength $registers]} continue
    set gate_pin [get_pins [$gate getName]/CLK]
    set slow [lmap pin $registers { clock_arrival $pin slow }]
    set latest [tcl::mathfunc::max {*}$slow]
    set earliest [tcl::mathfunc::min {*}$slow]
    if {$latest <= [dict get $middle slow] + $clock_gate_late && $earliest >= [dict get $middle slow] - $clock_gate_early} continue
    set aims {}
    foreach scene $scenes {
        set times [lmap pin $registers { clock_arrival $pin $scene }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set aims $scene [expr {[clock_arrival $gate_pin $scene] + [dict get $middle $scene] - $mean}]
    }
    puts [format "clock gate %s: %d registers at %.1f to %.1f ps, median %.1f ps" [$gate getName] [llength $registers] \
        $earliest $latest [dict get $middle slow]]
    branch gate_$gates_moved [$gate findITerm CLK] $aims $gate_buffer_sizes $gate_branch_push
    incr gates_moved
}

# SRAM clocks
# Each SRAM aims a little before the earliest register that launches into
# it, as the clock report counts them.
measure_tree
set core_clock_pins {}
foreach pin [register_clock_pins core_clk] { dict set core_clock_pins [get_full_name $pin] $pin }
set srams {}
foreach iterm $sram_clock_pins {
    set sram [[$iterm getInst] getName]
    set registers [sram_launch_registers $sram $core_clock_pins]
    foreach scene $scenes {
        set earliest [tcl::mathfunc::min {*}[lmap pin $registers { clock_arrival $pin $scene }]]
        dict set srams $sram aim $scene [expr {$earliest - [dict get $sram_clock_lead $scene]}]
    }
    dict set srams $sram iterm $iterm
}
set index 0
foreach sram [dict keys $srams] {
    dict set srams $sram buffer [branch sram_$index [dict get $srams $sram iterm] [dict get $srams $sram aim] $sram_buffer_sizes $sram_branch_push]
    incr index
}
detailed_placement

# Each branch's net as legalized: its driver, load and slew and the other
# sinks' latest arrival without the branch's buffer and with it
proc net_state {driver} {
    estimate_parasitics -placement
    set net [[$driver getNet] getName]
    with_output_to_variable text { report_net -digits 3 $net }
    if {![regexp {Pin capacitance: ([\d.]+)} $text -> pins] || ![regexp {Wire capacitance: ([\d.]+)} $text -> wire]} {
        error "no load read for $net"
    }
    set slew [get_property [get_pins [[$driver getInst] getName]/Y] slew_max]
    set latest {}
    foreach scene $::scenes {
        set times {}
        foreach iterm [[$driver getNet] getITerms] {
            if {![$iterm isInputSignal] || [dict exists $::branch_buffers [[$iterm getInst] getName]]} continue
            lappend times [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $scene]
        }
        lappend latest [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : 0.0}]
    }
    format "%.2f %.2f %.1f %.1f %.1f" $pins $wire $slew {*}$latest
}
set report [open $build_dir/reports/clock_branches.txt w]
puts $report "# Clock branches on the placement's wires: branch net driver other_sinks | pin and wire load (fF), slew at the driver (ps), latest other sink at SS and FF (ps), without the branch buffer, then with it | branch pin at SS and FF (ps)"
dict for {name label} $branch_buffers {
    set buffer [$block findInst $name]
    set input [$buffer findITerm A]
    set net [$input getNet]
    set driver [$net getFirstOutput]
    set with [net_state $driver]
    $input disconnect
    set without [net_state $driver]
    $input connect $net
    estimate_parasitics -placement
    set sink [lindex [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set times [arrivals [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]]
    puts $report [format "%s %s %s %d | %s | %s | %.1f %.1f" $label [$net getName] [[[$driver getInst] getMaster] getName] \
        [expr {[llength [$net getITerms]] - 2}] $without $with [dict get $times slow] [dict get $times fast]]
}
close $report
