# Scan chains reordered by clock arrival once the tree stands
# A chain keeps its flops, ports, length and end flops. Its flops are grouped by the
# clock net that reaches them, the groups are taken latest clock first, and
# within a group the chain steps to the nearest flop. A hop's capture flop
# then clocks no later than its launch flop, except between groups that
# arrive within a few ps of each other, and shift hold needs few buffers.

# The scan inputs and the output port that a net reaches through buffers
# and pairs of inverters (repairs rebuild some hops that way)
proc scan_loads {net} {
    set found {}
    set pending [list $net 0]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "OUTPUT" && !$inverted} { lappend found [list port $term $net] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                if {!$inverted} { lappend found [list flop $inst $net] }
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next [expr {[regexp {^(INV|CKINV)} $master] ? !$inverted : $inverted}]
                }
            }
        }
    }
    return $found
}

# Flops of a chain in order
proc chain_walk {scan_in scan_out} {
    set net [[[ord::get_db_block] findBTerm $scan_in] getNet]
    set flops {}
    while {1} {
        set found [scan_loads $net]
        if {[llength $found] != 1} {
            error "$scan_in: [llength $found] scan loads after [llength $flops] flops"
        }
        lassign [lindex $found 0] kind object
        if {$kind eq "port"} {
            if {[$object getName] ne $scan_out} { error "$scan_in ends on [$object getName]" }
            return $flops
        }
        lappend flops $object
        set net [[$object findITerm QN] getNet]
    }
}

proc flop_middle {flop} {
    set box [$flop getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups by clock net, latest first; groups whose mean arrivals lie within
# group_tie of the latest one left are taken nearest first
proc arrival_order {flops scene group_tie} {
    set groups {}
    foreach flop $flops {
        set clock_net [[[$flop findITerm CLK] getNet] getName]
        dict lappend groups $clock_net $flop
    }
    set means {}
    set arrivals {}
    dict for {clock_net members} $groups {
        set sum 0.0
        foreach flop $members {
            set time [clock_arrival [get_pins [$flop getName]/CLK] $scene]
            dict set arrivals $flop $time
            set sum [expr {$sum + $time}]
        }
        dict set means $clock_net [expr {$sum / [llength $members]}]
    }

    set order {}
    set here [flop_middle [lindex $flops 0]]
    set left [dict keys $groups]
    while {[llength $left]} {
        set latest [tcl::mathfunc::max {*}[lmap clock_net $left { dict get $means $clock_net }]]
        set best ""
        foreach clock_net $left {
            if {[dict get $means $clock_net] < $latest - $group_tie} continue
            set distance [nearest_distance [dict get $groups $clock_net] $here]
            if {$best eq "" || $distance < $best_distance} {
                set best $clock_net
                set best_distance $distance
            }
        }
        set left [lsearch -all -inline -not -exact $left $best]

        # Nearest flop next within the group
        set members [dict get $groups $best]
        while {[llength $members]} {
            set next ""
            foreach flop $members {
                lassign [flop_middle $flop] x y
                set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                if {$next eq "" || $distance < $next_distance} {
                    set next $flop
                    set next_distance $distance
                }
            }
            lappend order $next
            set here [flop_middle $next]
            set members [lsearch -all -inline -not -exact $members $next]
        }
    }
    list $order $arrivals
}

proc nearest_distance {flops here} {
    lassign $here hx hy
    set best ""
    foreach flop $flops {
        lassign [flop_middle $flop] x y
        set distance [expr {abs($x - $hx) + abs($y - $hy)}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}

# Hops whose capture flop clocks more than 1 ps after its launch flop
proc late_hops {order arrivals} {
    set count 0
    for {set i 1} {$i < [llength $order]} {incr i} {
        if {[dict get $arrivals [lindex $order $i]] > [dict get $arrivals [lindex $order $i-1]] + 1.0} { incr count }
    }
    return $count
}

# The first and last flops stay, because the stitch put them next to the
# ports: a chain that ended on its earliest flop, anywhere in the lane, missed
# the top's scan_out budget by 43 ps under crosstalk by windows. Their own
# connections to the ports are left as they are.
proc restitch_chain {scan_in scan_out clock} {
    set flops [chain_walk $scan_in $scan_out]
    lassign [arrival_order [lrange $flops 1 end-1] fast $::scan_group_tie] middle arrivals
    set order [concat [lindex $flops 0] $middle [lindex $flops end]]
    foreach flop [list [lindex $flops 0] [lindex $flops end]] {
        dict set arrivals $flop [clock_arrival [get_pins [$flop getName]/CLK] fast]
    }
    set before [late_hops $flops $arrivals]

    set old_nets {}
    for {set i 1} {$i < [llength $order]} {incr i} {
        set si [[lindex $order $i] findITerm SI]
        lappend old_nets [$si getNet]
        $si disconnect
        $si connect [[[lindex $order $i-1] findITerm QN] getNet]
    }
    foreach net [lsort -unique $old_nets] { remove_unread $net }
    puts "scan chain $scan_in -> $scan_out: [llength $order] flops on $clock"
    puts "  hops clocked later at capture: $before before, [late_hops $order $arrivals] after"
}

foreach chain $scan_chains {
    lassign $chain scan_in scan_out clock
    restitch_chain $scan_in $scan_out $clock
}
