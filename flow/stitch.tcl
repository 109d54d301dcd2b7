# Scan chains, stitched by location after global placement
# Each chain takes the flops of one vertical slab of the die and runs up its
# west half and down its east half, so that both of its ends lie on the
# south side. SDFH has only QN, so every stage inverts the shifted data.

proc flop_order {flops} {
    set placed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend placed [list $flop $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set middle [expr {[llength $placed] / 2}]
    set up [lsort -integer -index 2 [lrange $placed 0 [expr {$middle - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $placed $middle end]]
    return [lmap entry [concat $up $down] { lindex $entry 0 }]
}

proc stitch_chain {flops scan_in scan_out} {
    set block [ord::get_db_block]
    # The chain must not end on a synchronizer's first stage
    set last [lindex $flops end]
    if {[string match $::sync_first_stage [$last getName]]} {
        set flops [linsert [lrange $flops 0 end-1] 0 $last]
    }

    set port [$block findBTerm $scan_in]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block $scan_in]
        $port connect $previous
    }
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
            [$flop findITerm QN] connect $previous
        }
    }

    # The RTL drives the scan output with a constant until now
    set port [$block findBTerm $scan_out]
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL"} { remove_unread $old }
    $port connect $previous
}

# Chains of this level, from the settings
set block [ord::get_db_block]
foreach chain $scan_chains {
    lassign $chain scan_in scan_out clock slab_index slab_count
    set members {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend members $inst }
    }
    # Slabs split the flops of one clock by x into equal counts
    set by_x [lsort -integer -index 1 [lmap inst $members { list $inst [lindex [$inst getLocation] 0] }]]
    set size [expr {int(ceil([llength $by_x] / double($slab_count)))}]
    set slab [lrange $by_x [expr {$slab_index * $size}] [expr {($slab_index + 1) * $size - 1}]]
    if {![llength $slab]} {
        puts "scan chain $scan_in -> $scan_out: no flops on $clock, output left as it is"
        continue
    }
    set flops [flop_order [lmap entry $slab { lindex $entry 0 }]]
    stitch_chain $flops $scan_in $scan_out
    puts "scan chain $scan_in -> $scan_out: [llength $flops] flops on $clock"
}

set tie_net [$block findNet scan_tie_lo]
if {[llength [$tie_net getITerms]] > 1} { error "flops left on the scan tie: [expr {[llength [$tie_net getITerms]] - 1}]" }
remove_unread $tie_net
