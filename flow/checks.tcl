# Checks of a saved step (CHECK_STEP): constraints, supplies, thresholds and
# macros
# A check that fails stops the script with an error.

source flow/common.tcl
set step $::env(CHECK_STEP)
set legal [expr {$step in {place}}]

# Constraints as sign-off reads them; a query that matches nothing stops
# read_constraints
load_kit
read_db $build_dir/$step.odb
read_constraints 0
set block [ord::get_db_block]
set faults {}

# A test case may damage the design here, to show that the checks see it
if {[info exists ::env(CHECK_DAMAGE)]} { source $::env(CHECK_DAMAGE) }

# Every endpoint constrained, every clock pin clocked
# The design is timed once ahead, so that the timer's own notes go to the
# log and not into the check. Asynchronous inputs are bounded by their
# set_max_delay alone, as sign-off takes them; a zero arrival on their clock
# lets the check see that bound.
report_wns
foreach {port clock} $async_inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
}
check_setup -verbose > $build_dir/reports/$step.check_setup.txt
set text [string trim [read [set file [open $build_dir/reports/$step.check_setup.txt]]]][close $file]
if {$text ne ""} { lappend faults "constraints: $text" }

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
if {$unconnected} { lappend faults "$unconnected supply pins on no supply net" }
foreach net {VDD VSS} {
    if {$legal} {
        set failed [catch {check_power_grid -net $net} message]
    } else {
        set failed [catch {check_power_grid -net $net -floorplanning} message]
    }
    if {$failed} { lappend faults "power grid $net: $message" }
}

# SLVT at most 35% of the standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $name]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
}
if {$cells && $slvt > 0.35 * $cells} {
    lappend faults [format "SLVT cells are %.1f%% of the standard cells, over 35%%" [expr {100.0 * $slvt / $cells}]]
}

# Macros: placed, fixed, inside the die and apart from each other
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "macro $name is not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "macro $name lies outside the die"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {$legal && [catch {check_placement -verbose} message]} { lappend faults "placement: $message" }

# Fences: each holds every cell that its patterns name
if {[info exists plane_copy_cells]} {
    foreach patterns $plane_copy_cells half {0 1} {
        set group [$block findGroup plane_copy_$half]
        set members [expr {$group eq "NULL" ? 0 : [llength [$group getInsts]]}]
        set named 0
        foreach inst [$block getInsts] {
            foreach pattern $patterns {
                if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
                    incr named
                    break
                }
            }
        }
        if {$members != $named} { lappend faults "fence plane_copy_$half holds $members of the $named cells that its patterns name" }
    }
}

if {[llength $faults]} {
    foreach fault $faults { puts "FAIL $level $step: $fault" }
    error "[llength $faults] checks failed on $level $step"
}
puts "PASS $level $step: constraints, supplies and [llength $macros] macros"
