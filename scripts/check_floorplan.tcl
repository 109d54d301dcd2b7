# Holds a placed level and its flow settings to the floorplan targets
#   openroad -exit scripts/check_floorplan.tcl with LEVEL, LEFS, CHECK_DEF and
#   CHECK_SETTINGS (the level's settings file) set; exits 1 on a miss

set level $::env(LEVEL)
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
source $::env(CHECK_SETTINGS)
if {[info exists ::env(CHECK_DAMAGE)]} { source $::env(CHECK_DAMAGE) }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set misses {}

proc um {value} { expr {double($value) / $::dbu} }
proc miss {text} { lappend ::misses $text }

# Flops are scan flops
set flops 0
set plain 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} { incr flops }
    if {[regexp {^DFF} $name]} { incr plain; incr flops }
}
if {$plain} { miss "$plain of $flops flops are not scan flops" }

if {$level eq "rpu_lane"} {
    # Utilization 58% +- 2 of the core, by the cells and taps
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
    if {abs($utilization - 58.0) > 2.0} { miss [format "utilization %.1f%% is not 58%% +- 2" $utilization] }
    if {abs($utilization_target - 0.58) > 1e-6} { miss "settings aim at utilization $utilization_target, not 0.58" }

    # Aspect 1:2, width to height
    set aspect [expr {[um [$die dy]] / [um [$die dx]]}]
    if {abs($aspect - 2.0) > 0.04} { miss [format "outline %.3f x %.3f um is not 1:2" [um [$die dx]] [um [$die dy]]] }
    if {abs($aspect_target - 2.0) > 1e-6} { miss "settings aim at aspect $aspect_target, not 2" }

    # Every signal pin on the south edge, on M3 or M5
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M3 M5}} { miss "pin [$term getName] is on $layer" }
                if {[$box yMin] != [$die yMin]} { miss "pin [$term getName] is off the south edge" }
            }
        }
    }
    set top_layer M6
} else {
    # Lanes: half above the spine in R0, half below it in MX, channels of
    # 10 um at most between neighbours
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $lane_master} { lappend lanes $inst }
    }
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set rows {above {} below {}}
    foreach lane $lanes {
        set box [$lane getBBox]
        set orient [$lane getOrient]
        if {[$box yMin] >= $middle} {
            if {$orient ne "R0"} { miss "lane [$lane getName] above the spine is $orient" }
            dict lappend rows above [list [$box xMin] [$box xMax]]
        } else {
            if {$orient ne "MX"} { miss "lane [$lane getName] below the spine is $orient" }
            dict lappend rows below [list [$box xMin] [$box xMax]]
        }
    }
    dict for {side spans} $rows {
        if {[llength $spans] != [llength $lanes] / 2} { miss "[llength $spans] lanes $side the spine, not [expr {[llength $lanes] / 2}]" }
        set spans [lsort -integer -index 0 $spans]
        for {set i 1} {$i < [llength $spans]} {incr i} {
            set gap [um [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]]
            if {$gap > 10.0} { miss [format "channel of %.3f um $side the spine" $gap] }
            if {$gap < 0} { miss "lanes overlap $side the spine" }
        }
    }
    if {[llength $lanes] != 16} { miss "[llength $lanes] lanes, not 16" }

    # About 2:1, read as 1.9 to 2.1 times as wide as tall
    set aspect [expr {double([$die dx]) / [$die dy]}]
    if {$aspect < 1.9 || $aspect > 2.1} {
        miss [format "outline %.3f x %.3f um is %.2f:1, not about 2:1" [um [$die dx]] [um [$die dy]] $aspect]
    }

    # SRAMs inside the spine, between the lane rows
    set spine_bottom [$die yMin]
    set spine_top [$die yMax]
    foreach lane $lanes {
        set box [$lane getBBox]
        if {[$box yMin] >= $middle} {
            set spine_top [expr {min($spine_top, [$box yMin])}]
        } else {
            set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
        }
    }
    foreach inst [$block getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
            miss "SRAM [$inst getName] leaves the spine"
        }
    }

    # Streams west, pixels east, ring and clocks north. Scan chains 8 to 15
    # and 24 to 31 belong to the lanes of the east half and leave east.
    set sides {depth_* west texel_* west scan_en west pixel_* east ring_* north core_clk north}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set name [$term getName]
        set side ""
        foreach {pattern wanted} $sides {
            if {[string match $pattern $name]} {
                set side $wanted
                break
            }
        }
        if {[regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> chain]} {
            set side [expr {($chain >= 8 && $chain <= 15) || ($chain >= 24 && $chain <= 31) ? "east" : "west"}]
        }
        if {$side eq ""} continue
        foreach pin [$term getBPins] {
            set box [$pin getBBox]
            set at [dict get [list west [expr {[$box xMin] == [$die xMin]}] \
                east [expr {[$box xMax] == [$die xMax]}] north [expr {[$box yMax] == [$die yMax]}]] $side]
            if {!$at} { miss "pin $name is off the $side edge" }
        }
    }
    set top_layer M7
}

# Macros inside the die
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        miss "macro [$inst getName] lies outside the die"
    }
}

# Routing layers
if {$signal_top_layer ne $top_layer || ![string match *-$top_layer $routing_layers]} {
    miss "routing ends on $signal_top_layer ($routing_layers), not $top_layer"
}

foreach text $misses { puts "FLOORPLAN MISS $level: $text" }
if {[llength $misses]} {
    puts "floorplan check of $level: [llength $misses] misses"
    exit 1
}
puts "floorplan check of $level: all targets held ($flops scan flops)"
