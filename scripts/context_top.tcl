# The top's wires over each lane instance, moved into the lane's
# coordinates, and the top extracted with the lanes' upper wires under it

set started [clock milliseconds]
source [file join [file dirname [info script]] context_wires.tcl]
set check "context extraction"

require_env {CONTEXT_DB CONTEXT_BLOCK CONTEXT_SHAPES CONTEXT_DIR CONTEXT_SPEF CONTEXT_RULES CONTEXT_REPORT} "of the top"
require_files [list $::env(CONTEXT_DB) $::env(CONTEXT_SHAPES) $::env(CONTEXT_SPEF) $::env(CONTEXT_RULES)] "of the top"
if {[catch { read_db $::env(CONTEXT_DB) } message]} {
    fault "database not read: $message"
    finish $check "of the top"
}
set block [ord::get_db_block]
set design [$block getName]
set summary $design
set dbu [$block getDbUnitsPerMicron]
set master_name $::env(CONTEXT_BLOCK)

# Lane wires, in the lane's coordinates from its lower left
set lane_boxes {}
set channel [open $::env(CONTEXT_SHAPES)]
while {[gets $channel line] >= 0} {
    switch [lindex $line 0] {
        block { lassign $line - lane_name lane_width lane_height lane_dbu }
        signal_top { set lane_top [lindex $line 1] }
        box { lappend lane_boxes [lrange $line 1 end] }
        default { fault "unparsed line '$line' in the lane's wires" }
    }
}
close $channel
if {![info exists lane_name] || ![info exists lane_top] || ![llength $lane_boxes]} {
    fault "$::env(CONTEXT_SHAPES) lacks the block line, the signal_top line or any box"
} elseif {$lane_name ne $master_name} {
    fault "the lane's wires are of $lane_name, not $master_name"
} elseif {$lane_dbu != $dbu} {
    fault "$lane_name counts $lane_dbu units a micron, the top $dbu"
}
if {[llength $faults]} { finish $check $summary }

# Lane instances and their placements
set master [[ord::get_db] findMaster $master_name]
if {$master eq "NULL"} {
    fault "no master $master_name"
    finish $check $summary
}
if {[$master getWidth] != $lane_width || [$master getHeight] != $lane_height} {
    fault "$master_name is [$master getWidth] by [$master getHeight] units in the top and $lane_width by $lane_height in its own database"
}
set places {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    if {[catch { dict set places [string map {\\ {}} [$inst getName]] [placement $inst] } message]} { fault $message }
}
if {![dict size $places]} { fault "no instance of $master_name" }
if {[llength $faults]} { finish $check $summary }

# The placement must move each pin of the block onto its instance pin, as
# the database places it
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set name [string map {\\ {}} [$inst getName]]
    set pins_checked 0
    foreach iterm [$inst getITerms] {
        set shapes {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] { lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
        if {![llength $shapes]} continue
        set union [list [tcl::mathfunc::min {*}[lmap box $shapes { lindex $box 0 }]] [tcl::mathfunc::min {*}[lmap box $shapes { lindex $box 1 }]] \
            [tcl::mathfunc::max {*}[lmap box $shapes { lindex $box 2 }]] [tcl::mathfunc::max {*}[lmap box $shapes { lindex $box 3 }]]]
        set placed [$iterm getBBox]
        set expected [list [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]]
        set place [dict get $places $name]
        if {[into_top $union $place] ne $expected || [into_block $expected $place] ne $union} {
            fault "$name: pin [[$iterm getMTerm] getName] moves to [into_top $union $place] and back to [into_block $expected $place], not to $expected and back to $union"
            set pins_checked -1
            break
        }
        incr pins_checked
    }
    if {$pins_checked == 0} { fault "$name: no pin to check the placement by" }
}
if {[llength $faults]} { finish $check $summary }

# The top's wires over the lanes: every layer above the lane's highest
# signal layer, signal and supply
set highest [highest_routing_level]
set above [levels_between [expr {[level_of_layer $lane_top] + 1}] $highest]
file mkdir $::env(CONTEXT_DIR)
set context_path [file join $::env(CONTEXT_DIR) ${master_name}_context.txt]
set channel [open $context_path w]
puts $channel [list block $master_name $lane_width $lane_height $dbu]
dict for {name place} $places { puts $channel [list instance $name [lindex $place 0]] }
set counts {}
foreach net [$block getNets] {
    set kind [net_kind $net]
    set boxes [expr {[$net isSpecial] ? [special_boxes $net $above] : [net_boxes $net $above]}]
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        dict for {name place} $places {
            lassign $place orient left bottom right top
            if {$x1 <= $left || $x0 >= $right || $y1 <= $bottom || $y0 >= $top} continue
            set moved [into_block [lrange $box 1 4] $place]
            if {$moved eq ""} continue
            puts $channel [list box $name $kind $layer [$net getName] {*}$moved]
            dict incr counts $name
            dict incr counts "$name $layer"
        }
    }
}
close $channel

say "Context extraction of $design with the wires of every $master_name under it"
say "The top's wires over each instance, on [join [lmap level $above { [[ord::get_db_tech] findRoutingLayer $level] getName }] {, }], go to its lane extraction"
set layers {}
foreach level $above {
    set layer [[[ord::get_db_tech] findRoutingLayer $level] getName]
    if {[llength [dict filter $counts key "* $layer"]]} { lappend layers $layer }
}
say [format "  %-18s %-6s %8s[string repeat { %7s} [llength $layers]]" instance orient boxes {*}$layers]
foreach name [lsort -dictionary [dict keys $places]] {
    set row [list $name [lindex [dict get $places $name] 0]]
    foreach key [list $name {*}[lmap layer $layers { string cat "$name $layer" }]] {
        lappend row [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
    }
    say [format "  %-18s %-6s %8d[string repeat { %7d} [llength $layers]]" {*}$row]
    if {![lindex $row 2]} { fault "$name has no wires of the top over it" }
}
say

# The lanes' wires, placed into the top
set context {}
dict for {name place} $places {
    foreach box $lane_boxes {
        lassign $box kind layer net x0 y0 x1 y1
        lappend context [list $kind $layer "$name/$net" {*}[into_top [list $x0 $y0 $x1 $y1] $place]]
    }
}
set_extraction_rules_file $::env(CONTEXT_RULES)
if {[catch {
    add_context $block [lmap entry $context { lreplace $entry 2 2 }]
    extract_parasitics
} message]} {
    fault "extraction failed: $message"
    finish $check $summary
}
set spef [file join $::env(CONTEXT_DIR) $design.spef]
write_spef $spef

lassign [compare_totals $design [spef_totals $::env(CONTEXT_SPEF)] $spef] nets sum_before sum_after grown shrunk gain
say "The top with the lanes' wires under it, [llength $context] boxes of [dict size $places] instances"
say [format "  %-18s %8s %7s %7s %7s %12s %12s %10s %8s" level boxes nets grown shrunk "before (fF)" "after (fF)" "added (fF)" "added (%)"]
say [format "  %-18s %8d %7d %7d %7d %12.1f %12.1f %+10.1f %+8.2f" $design [llength $context] $nets $grown $shrunk \
    $sum_before $sum_after [expr {$sum_after - $sum_before}] [expr {100.0 * ($sum_after - $sum_before) / $sum_before}]]
say
lassign $gain net old new
if {$net ne ""} {
    set over [nets_over $block $net $context [levels_between 1 $highest]]
    set wires [tcl::mathop::+ 0 {*}[dict values $over]]
    say [format "Largest gain: %s net %s, %.3f fF without the lanes' wires and %.3f fF with them (%+.3f fF, %+.1f%%)" \
        $design [string map {\\ {}} $net] $old $new [expr {$new - $old}] [expr {100.0 * ($new - $old) / $old}]]
    if {$wires} {
        say "  over $wires crossings of the lanes' signal wires on the next layers, most of [string map {\\ {}} [lindex [dict keys $over] 0]] ([lindex [dict values $over] 0])"
    } else {
        say "  with no signal wire of a lane crossing it on the next layers"
    }
    say
}
finish $check $summary
