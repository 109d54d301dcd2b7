# The lane's upper wires for the top's extraction (step shapes), and the
# lane extracted once for each of its instances with the top's wires over it
# (step extract)

set started [clock milliseconds]
source [file join [file dirname [info script]] context_wires.tcl]
set check "context extraction"

require_env {CONTEXT_STEP CONTEXT_DB CONTEXT_DIR CONTEXT_REPORT} "of the lane"
set step $::env(CONTEXT_STEP)
if {$step ni {shapes extract}} {
    fault "step '$step' is neither shapes nor extract"
    finish $check "of the lane"
}
require_files [list $::env(CONTEXT_DB)] "of the lane, $step"
if {[catch { read_db $::env(CONTEXT_DB) } message]} {
    fault "database not read: $message"
    finish $check "of the lane, $step"
}
set block [ord::get_db_block]
set design [$block getName]
set summary "$design, $step"
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [$die xMin]
set die_bottom [$die yMin]
set width [expr {[$die xMax] - $die_left}]
set height [expr {[$die yMax] - $die_bottom}]

if {$step eq "shapes"} {
    # Levels that the top sees: the lane's two highest signal layers and
    # its supply straps above them
    set top_level [signal_top_level $block]
    if {!$top_level} {
        fault "$design has no signal wires"
        finish $check $summary
    }
    set highest [highest_routing_level]
    set levels [levels_between [expr {$top_level - $context_depth + 1}] $highest]

    # The top's wires end on the signal pins, so lane metal over a pin would
    # touch them and stop the top's extraction; it is left out.
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set reach {}
    dict for {layer boxes} $pins {
        set xs0 [lmap box $boxes { lindex $box 0 }]
        set ys0 [lmap box $boxes { lindex $box 1 }]
        set xs1 [lmap box $boxes { lindex $box 2 }]
        set ys1 [lmap box $boxes { lindex $box 3 }]
        dict set reach $layer [list [tcl::mathfunc::min {*}$xs0] [tcl::mathfunc::min {*}$ys0] [tcl::mathfunc::max {*}$xs1] [tcl::mathfunc::max {*}$ys1]]
    }
    proc over_pin {layer x0 y0 x1 y1} {
        if {![dict exists $::reach $layer]} { return 0 }
        lassign [dict get $::reach $layer] a0 b0 a1 b1
        if {$x1 < $a0 || $x0 > $a1 || $y1 < $b0 || $y0 > $b1} { return 0 }
        foreach box [dict get $::pins $layer] {
            lassign $box a0 b0 a1 b1
            if {$x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0} { return 1 }
        }
        return 0
    }

    file mkdir $::env(CONTEXT_DIR)
    set path [file join $::env(CONTEXT_DIR) ${design}_shapes.txt]
    set channel [open $path w]
    puts $channel [list block $design $width $height $dbu]
    puts $channel [list signal_top [[[ord::get_db_tech] findRoutingLayer $top_level] getName]]
    set counts {}
    set skipped 0
    foreach net [$block getNets] {
        set kind [net_kind $net]
        set boxes [expr {[$net isSpecial] ? [special_boxes $net $levels] : [net_boxes $net $levels]}]
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            if {$kind eq "signal" && [over_pin $layer $x0 $y0 $x1 $y1]} {
                incr skipped
                continue
            }
            puts $channel [list box $kind $layer [$net getName] [expr {$x0 - $die_left}] [expr {$y0 - $die_bottom}] \
                [expr {$x1 - $die_left}] [expr {$y1 - $die_bottom}]]
            dict incr counts "$layer $kind"
        }
    }
    close $channel

    say "Wires of $design that the top's extraction sees, in boxes by layer and kind"
    foreach key [lsort [dict keys $counts]] { say [format "  %-4s %-8s %8d" {*}$key [dict get $counts $key]] }
    say "  $skipped signal boxes over the signal pins left out"
    say
    if {![dict size $counts]} { fault "no wires of $design on [join $levels {, }]" }
    finish $check $summary
}

# Extraction under the top's wires, one instance at a time
require_env {CONTEXT_SHAPES CONTEXT_SPEF CONTEXT_RULES CONTEXT_TOP_SPEF CONTEXT_MANIFEST} $summary
require_files [list $::env(CONTEXT_SHAPES) $::env(CONTEXT_SPEF) $::env(CONTEXT_RULES) $::env(CONTEXT_TOP_SPEF)] $summary
file delete $::env(CONTEXT_MANIFEST)

set instances {}
set boxes {}
set channel [open $::env(CONTEXT_SHAPES)]
while {[gets $channel line] >= 0} {
    switch [lindex $line 0] {
        block {
            lassign $line - master master_width master_height master_dbu
            if {$master ne $design} { fault "the context is of block $master, not $design" }
            if {$master_dbu != $dbu} { fault "the top counts $master_dbu units a micron, $design $dbu" }
            if {$master_width != $width || $master_height != $height} {
                fault "$design is $master_width by $master_height units in the top and $width by $height here"
            }
        }
        instance {
            lassign $line - name orient
            dict set instances $name $orient
        }
        box {
            lassign $line - name kind layer net x0 y0 x1 y1
            dict lappend boxes $name [list $kind $layer $net [expr {$x0 + $die_left}] [expr {$y0 + $die_bottom}] \
                [expr {$x1 + $die_left}] [expr {$y1 + $die_bottom}]]
        }
        default { fault "unparsed line '$line' in the context" }
    }
}
close $channel
if {![dict size $instances]} { fault "the context names no instance of $design" }
if {[llength $faults]} { finish $check $summary }

set_extraction_rules_file $::env(CONTEXT_RULES)
set before [spef_totals $::env(CONTEXT_SPEF)]
set levels [levels_between 1 [signal_top_level $block]]

say "Context extraction of $design under the top: each instance with the top's wires over it"
say [format "  %-18s %-6s %8s %7s %7s %7s %12s %12s %10s %8s" instance orient boxes nets grown shrunk "before (fF)" "after (fF)" "added (fF)" "added (%)"]
set manifest [list [list {} $::env(CONTEXT_TOP_SPEF)]]
set largest {}
foreach name [lsort -dictionary [dict keys $instances]] {
    if {![dict exists $boxes $name]} {
        fault "$name has no context wires"
        continue
    }
    set context [dict get $boxes $name]
    if {[catch { set added [add_context $block [lmap entry $context { lreplace $entry 2 2 }]] } message]} {
        fault "$name: context not added: $message"
        break
    }
    if {[catch { extract_parasitics } message]} {
        fault "$name: extraction failed: $message"
        remove_context $added
        continue
    }
    set spef [file join $::env(CONTEXT_DIR) [context_name $name].spef]
    write_spef $spef
    remove_context $added
    lassign [compare_totals $name $before $spef] nets sum_before sum_after grown shrunk gain
    say [format "  %-18s %-6s %8d %7d %7d %7d %12.1f %12.1f %+10.1f %+8.2f" $name [dict get $instances $name] \
        [llength $context] $nets $grown $shrunk $sum_before $sum_after [expr {$sum_after - $sum_before}] \
        [expr {100.0 * ($sum_after - $sum_before) / $sum_before}]]
    lappend manifest [list $name $spef]
    lassign $gain net old new
    if {![llength $largest] || $new - $old > [lindex $largest 3] - [lindex $largest 2]} {
        set largest [list $name $net $old $new $context]
    }
}
say

# The net that gained most, and the top's wires over it
if {[llength $largest]} {
    lassign $largest name net old new context
    set over [nets_over $block $net $context $levels]
    set wires [tcl::mathop::+ 0 {*}[dict values $over]]
    say [format "Largest gain: %s net %s, %.3f fF without the top's wires and %.3f fF with them (%+.3f fF, %+.1f%%)" \
        $name [string map {\\ {}} $net] $old $new [expr {$new - $old}] [expr {100.0 * ($new - $old) / $old}]]
    if {!$wires} {
        fault "$name net [string map {\\ {}} $net] gained most, but no signal wire of the top crosses it"
    } else {
        say "  under $wires crossings of the top's signal wires on the next layer up, most of [string map {\\ {}} [lindex [dict keys $over] 0]] ([lindex [dict values $over] 0])"
    }
    say
}

if {![llength $faults]} {
    set channel [open $::env(CONTEXT_MANIFEST) w]
    foreach entry $manifest { puts $channel $entry }
    close $channel
    say "Manifest $::env(CONTEXT_MANIFEST) with [expr {[llength $manifest] - 1}] instances and the top"
    say
}
finish $check "$summary, [expr {[llength $manifest] - 1}] instances"
