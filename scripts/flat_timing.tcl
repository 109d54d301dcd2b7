# Setup and hold of rpu_top flat, on every lane's own netlist and wires, one corner and mode a session.
# The wires may be those extracted with the other level's as context (FLAT_CONTEXT).

set lane_count 16
set report_count 20
set started [clock milliseconds]

# Sign-off of each level alone, from the run table, printed beside the flat
# figures. Sign-off records the worst setup at SS and hold at FF.
set alone {}
set table [open runs/signoff.csv]
foreach row [lrange [split [string trim [read $table]] \n] 1 end] {
    lassign [split $row ,] name figure value
    set level [dict get {rpu_lane lanes rpu_top top} $name]
    switch $figure {
        setup_slack_ns { dict set alone $level setup [list [expr {$value * 1000.0}] SS] }
        hold_slack_ns { dict set alone $level hold [list [expr {$value * 1000.0}] FF] }
    }
}
close $table

source [file join [file dirname [info script]] check_report.tcl]

# What is written before a stop still reaches the report
proc finish {summary} {
    global faults started
    set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    set memory "unknown"
    if {![catch {open /proc/self/status} status]} {
        foreach line [split [read $status] \n] {
            if {[regexp {^VmHWM:\s+(\d+) kB} $line -> kilobytes]} { set memory [format "%.1f GB" [expr {$kilobytes / 1048576.0}]] }
        }
        close $status
    }
    say [format "Run time %.0f s, peak memory %s" $seconds $memory]
    say
    finish_report "flat timing" FLAT_REPORT $summary [join $faults {; }]
}

# Inputs
foreach name {FLAT_LIBS FLAT_NETLISTS FLAT_TOP FLAT_BLOCK FLAT_SDC FLAT_SPEF FLAT_REPORT FLAT_CORNER FLAT_MODE} {
    if {![info exists ::env($name)]} { fault "$name is not set" }
}
if {[llength $faults]} { finish "not run" }
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set summary "$corner $mode"
if {$mode ni {func shift}} {
    fault "mode $mode is neither func nor shift"
    finish $summary
}

# Reading of crosstalk: plain (coupling as extracted), bound (every coupling
# capacitance times the high factor in one scene and the low one in the
# other, each check judged over both), strict (the high factor on late wires
# and the low one on early wires in one scene, so that setup takes its data
# and launch clock late and its capture clock early, hold the reverse, with
# the common clock path's pessimism removed) or windowed (the timing tool's
# crosstalk analysis by timing windows, from the timing hook)
set reading plain
if {[info exists ::env(FLAT_READING)] && $::env(FLAT_READING) ne ""} { set reading $::env(FLAT_READING) }
if {$reading ni {plain bound strict windowed}} {
    fault "reading '$reading' is none of plain, bound, strict and windowed"
    finish $summary
}
set coupling {}
if {$reading in {bound strict}} {
    if {![info exists ::env(FLAT_COUPLING)] || ![regexp {^\s*(\d+(?:\.\d+)?)\s+(\d+(?:\.\d+)?)\s*$} $::env(FLAT_COUPLING) -> high low]} {
        fault "the $reading reading needs FLAT_COUPLING, two factors, high and low"
        finish $summary
    }
    set coupling [list $high $low]
}
if {$reading eq "windowed"} {
    if {![info exists ::env(TIMING_HOOK)] || ![file readable $::env(TIMING_HOOK)]} {
        fault "windowed reading: no timing hook"
        finish $summary
    }
    source $::env(TIMING_HOOK)
    if {[info commands time_crosstalk_windows] eq ""} {
        fault "windowed reading: the timing tool has no crosstalk analysis by timing windows"
        finish $summary
    }
}
if {$reading ne "plain"} { append summary ", $reading" }
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC)] {
    if {![file readable $file]} { fault "$file is missing" }
}
foreach {path file} $::env(FLAT_SPEF) {
    if {![file readable $file]} { fault "$file is missing" }
}

# Wires extracted with the other level's as context: every file read must
# be the one that the context manifest gives its instance, and every
# instance of the manifest must be read
set context ""
if {[info exists ::env(FLAT_CONTEXT)] && $::env(FLAT_CONTEXT) ne ""} {
    set context $::env(FLAT_CONTEXT)
    append summary ", context"
    if {![file readable $context]} {
        fault "context: the manifest $context is missing"
    } else {
        set channel [open $context]
        set listed {}
        foreach line [split [string trim [read $channel]] \n] {
            lassign $line path file
            dict set listed $path $file
        }
        close $channel
        set read_paths {}
        foreach {path file} $::env(FLAT_SPEF) {
            set what [expr {$path eq "" ? "the top" : $path}]
            dict set read_paths $path 1
            if {![dict exists $listed $path]} {
                fault "context: $what is not in the manifest"
            } elseif {[file normalize $file] ne [file normalize [dict get $listed $path]]} {
                fault "context: $what reads $file, not its context extraction [dict get $listed $path]"
            }
        }
        dict for {path file} $listed {
            if {![dict exists $read_paths $path]} { fault "context: [expr {$path eq "" ? "the top" : $path}] of the manifest is not read" }
        }
    }
}
if {[llength $faults]} { finish $summary }

say "Flat timing of $::env(FLAT_TOP) at $corner in $mode mode"
switch $reading {
    plain { say "Coupling capacitance as extracted" }
    bound {
        say [format "Coupling capacitance times %s in one scene and times %s in the other, each check judged over both" {*}$coupling]
        say "This is a bound on the delay that crosstalk adds or takes away, not a sign-off crosstalk analysis."
    }
    strict {
        say [format "Coupling capacitance times %s on late wires and times %s on early wires, common clock pessimism removed" {*}$coupling]
        say "Setup takes data and launch clock late and the capture clock early, hold the reverse."
    }
    windowed {
        say "Crosstalk by timing windows: a neighbour delays or speeds an edge where its timing window meets the victim's"
        say "The delays are the tables' with crosstalk added, and no other term."
    }
}
if {$context ne ""} { say "Context: each level extracted with the other level's wires over or under it" }
say

# Libraries of one corner
# Cell libraries carry the corner in their names. A library without one
# (the SRAMs) has a single view, which is listed here with its conditions.
foreach lib $::env(FLAT_LIBS) {
    set name [file tail $lib]
    if {[string match asap7sc7p5t_* $name]} {
        if {![string match *_${corner}_* $name]} { fault "$name is not of corner $corner" }
        continue
    }
    set conditions "none named"
    set channel [open $lib]
    if {[regexp {operating_conditions\s*\(\s*"?([^")]+)"?\s*\)} [read $channel 4000] -> found]} { set conditions $found }
    close $channel
    say "$name has one view (operating conditions $conditions), used at every corner"
}
if {[llength $faults]} { finish $summary }

# Design and constraints
# The bound has a scene for each factor, with the same libraries in both.
set scenes {}
if {$reading eq "bound"} {
    set scenes {high low}
    define_corners {*}$scenes
}
if {[catch {
    foreach lib $::env(FLAT_LIBS) {
        if {[llength $scenes]} {
            foreach scene $scenes { read_liberty -corner $scene $lib }
        } else {
            read_liberty $lib
        }
    }
    foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
    link_design $::env(FLAT_TOP)
} message]} {
    fault "design not linked: $message"
    finish $summary
}
# The layout flow's switches would time scan_en as an input and drop the
# driving cells, so they are cleared for the sign-off constraints.
unset -nocomplain ::env(SCAN_EN_FREE) ::env(TIMING_VIEW)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
# For the bound each file is read once into each scene, with every coupling
# capacitance of that scene's wires multiplied by its factor, so that a
# path's data and both its clocks see the same factor. Setup and hold are
# then the worst over both scenes. For the strict reading each file is read
# once as late wires and once as early wires. Couplings are kept by pairs of
# nets, so that a path's aggressors can be listed; the timer counts them
# to ground all the same.
proc read_wires {args} {
    switch $::reading {
        bound {
            lassign $::coupling high low
            read_spef -keep_capacitive_coupling -corner high -coupling_reduction_factor $high {*}$args
            read_spef -keep_capacitive_coupling -corner low -coupling_reduction_factor $low {*}$args
        }
        strict {
            lassign $::coupling high low
            read_spef -keep_capacitive_coupling -max -coupling_reduction_factor $high {*}$args
            read_spef -keep_capacitive_coupling -min -coupling_reduction_factor $low {*}$args
        }
        default { read_spef -keep_capacitive_coupling {*}$args }
    }
}

# Parasitics, the top's own and each lane's under its instance
proc read_all_wires {} {
    set ::spef_paths {}
    if {[catch {
        foreach {path spef} $::env(FLAT_SPEF) {
            if {$path eq ""} {
                read_wires $spef
            } else {
                read_wires -path $path $spef
                lappend ::spef_paths $path
            }
        }
    } message]} {
        fault "parasitics not read: $message"
        finish $::summary
    }
}

# As in sign-off, the wires are read before the constraints, so that the
# port budgets' register is picked by arrivals on them, and again after,
# since the constraints' loads do not reach wires read before them
read_all_wires

# The port budgets count from the register nearest the mean clock arrival
# of the top's own registers, as in the top's sign-off and hand-off. Among
# the lanes' registers as well, the pick read the top's input hold up to
# 5.1 ps worse than the top alone did. The override works only while the
# SDC's helper finds its registers through all_registers, so the register
# is read back from the applied constraints under the port budgets below.
set block_prefixes [lmap cell [get_cells -quiet -filter "ref_name == $::env(FLAT_BLOCK)"] { string cat [get_full_name $cell] / }]
rename all_registers ::_flat_all_registers
proc all_registers {args} {
    set found {}
    foreach pin [::_flat_all_registers {*}$args] {
        set name [get_full_name $pin]
        set inside 0
        foreach prefix $::block_prefixes {
            if {[string first $prefix $name] == 0} {
                set inside 1
                break
            }
        }
        if {!$inside} { lappend found $pin }
    }
    return $found
}
set failed [catch { read_sdc $::env(FLAT_SDC) } message]
rename all_registers {}
rename ::_flat_all_registers all_registers
if {$failed} {
    fault "constraints not read: $message"
    finish $summary
}
set_propagated_clock [all_clocks]
read_all_wires
if {$reading eq "windowed"} { time_crosstalk_windows }
if {[info exists ::env(FLAT_DAMAGE)]} { source $::env(FLAT_DAMAGE) }

# Lane instances
set lanes [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == $::env(FLAT_BLOCK)"] { get_full_name $cell }]]
if {[llength $lanes] != $lane_count} {
    fault "[llength $lanes] instances of $::env(FLAT_BLOCK), not $lane_count"
}
set wired 0
foreach lane $lanes {
    if {$lane in $spef_paths} {
        incr wired
    } else {
        fault "parasitics: $lane has no parasitics file"
    }
}
proc level_of {name} {
    foreach lane $::lanes {
        if {[string first "$lane/" $name] == 0} { return $lane }
    }
    return top
}

# Annotation
# A driver whose net has no other pin and leaves no instance (an unused
# adder or SRAM output) has no wire to extract, so it is counted apart and
# does not fail the check.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set state start
set unannotated {}
set partial {}
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set state unannotated
        set unannotated_count $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set state partial
        set partial_count $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $state ne "start"} {
        lappend $state $name
    } elseif {[string trim $line] ne ""} {
        fault "parasitics: unparsed line '$line'"
    }
}
if {![info exists unannotated_count] || ![info exists partial_count]} {
    fault "parasitics: no annotation counts in the report"
} elseif {[llength $unannotated] != $unannotated_count || [llength $partial] != $partial_count} {
    fault "parasitics: the annotation report lists [llength $unannotated] and [llength $partial] drivers, not $unannotated_count and $partial_count"
}
set dangling 0
set bare {}
foreach name $unannotated {
    set object [get_pins -quiet $name]
    if {![llength $object]} { set object [get_ports -quiet $name] }
    if {![llength $object]} {
        fault "parasitics: driver $name not found"
        continue
    }
    set net [get_nets -quiet -of_objects $object]
    set others 0
    if {[llength $net]} {
        set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]
            + [llength [get_pins -quiet [get_full_name $net]]] - 1}]
    }
    if {!$others} {
        incr dangling
    } else {
        dict incr bare [level_of [get_full_name $object]]
    }
}
say "Parasitics"
say "  $wired of $lane_count lane instances with their own parasitics"
say [format "  %d driven nets without parasitics, %d partly annotated, %d unused outputs without a wire" \
    [tcl::mathop::+ 0 {*}[dict values $bare]] [llength $partial] $dangling]
dict for {level count} $bare {
    fault "parasitics: $count driven nets in $level have none"
}
if {[llength $partial]} { fault "parasitics: [llength $partial] nets partly annotated, first [lindex $partial 0]" }
say

# Worst slack of paths chosen by the options, and the endpoints they reach
proc worst {side count args} {
    set slack ""
    set reached {}
    foreach end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 {*}$args] {
        set value [sta::time_sta_ui [$end slack]]
        dict set reached [get_full_name [[$end path] pin]] 1
        if {$slack eq "" || $value < $slack} { set slack $value }
    }
    list $slack [dict size $reached]
}
proc shown {slack} {
    if {$slack eq ""} { return none }
    format %+.1f $slack
}

# Whole design
set checks {setup max hold min}
set wns(setup) [worst_slack -max]
set wns(hold) [worst_slack -min]
set tns(setup) [total_negative_slack -max]
set tns(hold) [total_negative_slack -min]
foreach check {setup hold} {
    set level_worst($check) {}
    set failing($check) {}
}
foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    set level [level_of $name]
    if {$level ne "top"} { set level lanes }
    lappend level_ends($level) $pin
    foreach {check side} $checks {
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e20} continue
        if {![dict exists $level_worst($check) $level] || $slack < [dict get $level_worst($check) $level]} {
            dict set level_worst($check) $level $slack
        }
        if {$slack < 0} { lappend failing($check) [list $slack $name] }
    }
}
foreach check {setup hold} {
    if {![dict size $level_worst($check)]} {
        fault "$check: no constrained endpoint"
        finish $summary
    }
    set scanned [tcl::mathfunc::min {*}[dict values $level_worst($check)]]
    if {abs($scanned - $wns($check)) > 0.05} {
        fault [format "%s: endpoint scan found %.2f ps, the timer %.2f ps" $check $scanned $wns($check)]
    }
}

# Worst path to each failing endpoint, and whether a port launched it
foreach {check side} $checks {
    set failing($check) [lsort -real -index 0 $failing($check)]
    set from_ports($check) 0
    set ends($check) {}
    foreach entry $failing($check) {
        set pin [get_pins -quiet [lindex $entry 1]]
        if {![llength $pin]} { set pin [get_ports [lindex $entry 1]] }
        set end [lindex [find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
        lappend ends($check) $end
        if {$end eq ""} {
            fault "$check: no path found to failing endpoint [lindex $entry 1]"
            continue
        }
        if {[get_property [$end startpoint] is_port]} { incr from_ports($check) }
    }
}
say "Whole design"
say [format "  %-6s %10s %10s %18s %18s" check "WNS (ps)" "TNS (ps)" "failing endpoints" "launched at ports"]
foreach check {setup hold} {
    set count [llength $failing($check)]
    say [format "  %-6s %10.1f %10.1f %18d %18d" $check $wns($check) $tns($check) $count $from_ports($check)]
    if {$count} {
        fault [format "%s WNS %.1f ps, TNS %.1f ps over %d endpoints, %d of them launched at ports" \
            $check $wns($check) $tns($check) $count $from_ports($check)]
    }
}
say
say "By level: worst slack at each level's endpoints, flat and signed off alone (ps)"
say [format "  %-6s %-6s %8s %22s %12s" level check flat "flat, register starts" alone]
set launchers [all_registers -clock_pins]
foreach level {lanes top} {
    foreach {check side} $checks {
        set flat none
        if {[dict exists $level_worst($check) $level]} { set flat [format %+.1f [dict get $level_worst($check) $level]] }
        set registers none
        if {[info exists level_ends($level)]} {
            set registers [shown [lindex [worst $side 1 -from $launchers -to $level_ends($level)] 0]]
        }
        say [format "  %-6s %-6s %8s %22s %12s" $level $check $flat $registers [format "%+.1f at %s" {*}[dict get $alone $level $check]]]
    }
}
say

# Port budgets
# Mean core_clk arrival over the top's own registers, among which the SDC
# picks the budgets' register, and over every register
set arrivals {}
foreach pin [all_registers -clock_pins -clock core_clk] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e20} continue
    set level [expr {[level_of [get_full_name $pin]] eq "top" ? "top" : "lanes"}]
    dict lappend arrivals $level [expr {($early + $late) / 2}]
    dict lappend arrivals all [expr {($early + $late) / 2}]
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }
if {[dict exists $arrivals top] && [dict exists $arrivals lanes]} {
    say [format "Mean core_clk arrival at the registers: %.1f ps over the top's own %d, %.1f ps over all %d." \
        [mean [dict get $arrivals top]] [llength [dict get $arrivals top]] [mean [dict get $arrivals all]] [llength [dict get $arrivals all]]]
} else {
    fault "no clock arrival at the registers of the top or the lanes"
}

# Register of each clock's port budgets
# The timer gives a port delay's reference pin back only through write_sdc.
set budgets {}
set channel [file tempfile applied_sdc .sdc]
close $channel
if {[catch { write_sdc $applied_sdc } message]} {
    fault "port budgets: constraints not written back: $message"
} else {
    set channel [open $applied_sdc]
    foreach line [split [read $channel] \n] {
        if {![regexp {^set_(input|output)_delay } $line]} continue
        if {![regexp {^set_(?:input|output)_delay \S+ -clock \[get_clocks \{([^{}]+)\}\] (.*)\[get_ports \{([^{}]+)\}\]$} $line -> clock options port]} {
            fault "port budgets: unparsed line '$line'"
            continue
        }
        set register ""
        regexp -- {-reference_pin \[get_pins \{([^{}]+)\}\]} $options -> register
        dict set budgets $clock $register $port 1
    }
    close $channel
}
file delete $applied_sdc
foreach clock {core_clk ring_clk} {
    if {![dict exists $budgets $clock]} {
        fault "port budgets: no port delay of $clock"
        continue
    }
    dict for {register ports} [dict get $budgets $clock] {
        if {$register eq ""} {
            fault "port budgets: [dict size $ports] ports of $clock have no reference register, first [lindex [dict keys $ports] 0]"
            continue
        }
        set level [level_of $register]
        say "Port budgets of $clock count from $register, a register of [expr {$level eq "top" ? "the top" : $level}], for [dict size $ports] ports"
        if {$level ne "top"} { fault "port budgets: $clock counts from $register, a register of lane $level" }
    }
    if {[dict size [dict get $budgets $clock]] > 1} {
        fault "port budgets: $clock counts from [dict size [dict get $budgets $clock]] registers"
    }
}
say

# A table entry fails without a path or below zero
proc judge {what lane check slack} {
    if {$slack eq ""} {
        fault "no $check path: $what $lane"
    } elseif {$slack < 0} {
        fault [format "%s %s %s %.1f ps" $what $lane $check $slack]
    }
}

# Worst setup and hold of the paths chosen by the options, each judged
proc setup_hold {what lane args} {
    lassign [worst max 1 {*}$args] setup
    lassign [worst min 1 {*}$args] hold
    judge $what $lane setup $setup
    judge $what $lane hold $hold
    list $setup $hold
}

# Pins of each lane by port
set earlier [llength $faults]
foreach lane $lanes {
    foreach pin [get_pins -of_objects [get_cells $lane]] {
        regsub {\[\d+\]$} [get_name $pin] "" port
        lappend lane_pins($lane,$port) $pin
    }
}
foreach lane $lanes {
    foreach port {stall plane_data plane_load lane_row core_rst_n read_col read_u read_v read_state} {
        if {![info exists lane_pins($lane,$port)]} { fault "$lane has no pin $port" }
    }
}
if {[llength $faults] > $earlier} { finish $summary }

# Stall into the lanes' clock gates
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    dict lappend gates [level_of [get_full_name $gate]] [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
}
say "Stall into each lane's clock gates (ENA)"
say [format "  %-18s %6s %8s %12s %12s" lane gates reached "setup (ps)" "hold (ps)"]
set all_stall {}
set all_enable {}
foreach lane $lanes {
    set stall $lane_pins($lane,stall)
    set enable {}
    if {[dict exists $gates $lane]} { set enable [dict get $gates $lane] }
    lappend all_stall {*}$stall
    lappend all_enable {*}$enable
    if {![llength $enable]} {
        fault "$lane has no clock gate"
        continue
    }
    lassign [worst max 1000 -through $stall -to $enable] setup reached
    lassign [worst min 1000 -through $stall -to $enable] hold
    say [format "  %-18s %6d %8d %12s %12s" $lane [llength $enable] $reached [shown $setup] [shown $hold]]
    judge "stall into" $lane setup $setup
    judge "stall into" $lane hold $hold
}
say

# Plane bus
# P0 in the setup unit, P1 once in each half of the die, P2 at each lane's
# plane pins.
set p0 [get_cells -quiet {u_setup.p0_* u_setup.plane_load_p0*}]
foreach cell [get_cells -quiet u_plane_fanout.g_half*] {
    if {[regexp {^u_plane_fanout\.g_half\[(\d+)\]} [get_full_name $cell] -> half]} { dict lappend p1 $half $cell }
}
say "Plane bus"
say [format "  %-24s %12s %12s" stage "setup (ps)" "hold (ps)"]
if {![llength $p0] || ![info exists p1] || [dict size $p1] != 2} {
    fault "plane registers P0 or P1 not found"
} else {
    foreach half {0 1} side {west east} {
        lassign [setup_hold "plane bus" "P0 to P1 $side" -from $p0 -to [dict get $p1 $half]] setup hold
        say [format "  %-24s %12s %12s" "P0 to P1 $side" [shown $setup] [shown $hold]]
    }
}
say
say "  P1 to P2, through each lane's plane pins"
say [format "  %-18s %12s %12s %12s %12s" lane "data setup" "data hold" "load setup" "load hold"]
set all_plane {}
foreach lane $lanes {
    set row [list $lane]
    foreach port {plane_data plane_load} {
        set pins $lane_pins($lane,$port)
        lappend all_plane {*}$pins
        lassign [setup_hold $port $lane -through $pins] setup hold
        lappend row [shown $setup] [shown $hold]
    }
    say [format "  %-18s %12s %12s %12s %12s" {*}$row]
}
say

# Other paths between the top and the lanes
# lane_row is tied in the top, so it has no path: each bit must come from a
# tie cell, and together they must give the lane's index.
say "Other paths between the top and each lane, setup / hold (ps)"
set ports {core_rst_n read_col read_u read_v read_state}
say [format "  %-18s %8s %15s %15s %15s %15s %15s" lane lane_row {*}$ports]
foreach lane $lanes {
    regexp {\[(\d+)\]} $lane -> index
    set value 0
    set tied 1
    foreach pin $lane_pins($lane,lane_row) {
        regexp {\[(\d+)\]$} [get_name $pin] -> bit
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        set master [expr {[llength $driver] == 1 ? [get_property [get_cells -of_objects $driver] ref_name] : ""}]
        if {[string match TIEHI* $master]} {
            incr value [expr {1 << $bit}]
        } elseif {![string match TIELO* $master]} {
            set tied 0
        }
    }
    set row [list $lane]
    if {$tied} {
        lappend row "tied $value"
        if {$value != $index} { fault "$lane has lane_row tied to $value" }
    } else {
        lassign [setup_hold lane_row $lane -through $lane_pins($lane,lane_row)] setup hold
        lappend row "[shown $setup] / [shown $hold]"
    }
    foreach port $ports {
        lassign [setup_hold $port $lane -through $lane_pins($lane,$port)] setup hold
        lappend row "[shown $setup] / [shown $hold]"
    }
    say [format "  %-18s %8s %15s %15s %15s %15s %15s" {*}$row]
}
say

# Classes of paths
# The worst setup and hold path of each class, with the launch clock's
# arrival at the start register's clock pin (for a port, the arrival at the
# port: its clock's at the reference register plus the port's budget), the
# data's delay from there, clock to output included, and the capture
# clock's arrival at the end. Comparing these between the
# readings shows whether crosstalk moves a class through its clock nets or
# its data nets. A class without a path in a mode (scan hops and scan_en in
# func mode, where scan_en is held low) shows none.
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk ring_clk scan_en}} { lappend data_inputs $port }
}
set sram_cells [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]
set sram_inputs [get_pins -quiet -of_objects $sram_cells -filter "direction == input"]
set scan_inputs [get_pins -quiet -hierarchical -filter "lib_pin_name == SI"]
set classes [list \
    "plane bus" [list -through $all_plane] \
    "stall" [list -through $all_stall -to $all_enable] \
    "scan hops" [list -to $scan_inputs] \
    "scan enable" [list -from [get_ports scan_en]] \
    "input ports" [list -from $data_inputs] \
    "output ports" [list -to [all_outputs]] \
    "into SRAMs" [list -to $sram_inputs] \
    "out of SRAMs" [list -from $sram_cells] \
    "whole design" {}]
proc path_parts {end side} {
    set start [$end startpoint]
    set launch [sta::time_sta_ui [[lindex [$end points] 0] arrival]]
    if {![get_property $start is_port]} {
        set clock [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "lib_pin_name =~ CLK || lib_pin_name =~ clk"]
        set value [expr {[llength $clock] == 1 ? [get_property $clock arrival_${side}_rise] : ""}]
        if {![string is double -strict $value] || abs($value) > 1e20} {
            fault "classes: no clock arrival at the start of [get_full_name $start]"
        } else {
            set launch $value
        }
    }
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    list [sta::time_sta_ui [$end slack]] $launch [expr {$arrival - $launch}] [sta::time_sta_ui [$end target_clk_delay]]
}
say "Classes: worst path of each, in ps"
say [format "  %-14s %-6s %9s %9s %9s %9s  %-44s %s" class check slack launch data capture startpoint endpoint]
set class_ends {}
foreach {class options} $classes {
    foreach {check side} $checks {
        # One path a group: the worst over the groups
        set end ""
        if {![catch { find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$options } found]} {
            foreach candidate $found {
                set value [sta::time_sta_ui [$candidate slack]]
                if {abs($value) > 1e20} continue
                if {$end eq "" || $value < [sta::time_sta_ui [$end slack]]} { set end $candidate }
            }
        }
        if {$end eq "" || abs([sta::time_sta_ui [$end slack]]) > 1e20} {
            say [format "  %-14s %-6s %9s" $class $check none]
            continue
        }
        dict set class_ends "$class $check" $end
        say [format "  %-14s %-6s %+9.1f %9.1f %9.1f %9.1f  %-44s %s" $class $check {*}[path_parts $end $side] \
            [get_full_name [$end startpoint]] [get_full_name [[$end path] pin]]]
    }
}
say

# Aggressors
# For the worst setup and hold path of each class, the three nets of the
# path with the most coupling capacitance, each with its three largest
# aggressors, as extracted (fF).
proc couplings {net} {
    with_output_to_variable text { report_net_couplings -digits 2 $net }
    set total ""
    set others {}
    foreach line [split $text \n] {
        if {[regexp {^Net \S+: ([\d.]+) fF, coupled ([\d.]+), unnamed ([\d.]+)$} $line -> wire coupled unnamed]} {
            set total $coupled
        } elseif {[regexp {^\s+(\S+) ([\d.]+)$} $line -> other value]} {
            lappend others [list [string map {\\ {}} $other] $value]
        } elseif {[regexp {^\[WARNING STA-0101\] there is no net '(.+)'\.$} $line]} {
            # A lane's port net, which its parasitics name by the net inside
            return [list "" {}]
        } elseif {[string trim $line] ne ""} {
            fault "aggressors: unparsed line '$line'"
        }
    }
    if {$total eq ""} { fault "aggressors: no couplings of $net" }
    list $total [lsort -real -decreasing -index 1 $others]
}
say "Aggressors of the worst paths: the three path nets with the most coupling (fF), each with its three largest neighbours"
dict for {key end} $class_ends {
    set nets {}
    foreach point [$end points] {
        set pin [$point pin]
        if {[get_property $pin direction] ne "output" && ![get_property $pin is_port]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        set name [get_full_name $net]
        if {[dict exists $nets $name]} continue
        lassign [couplings $name] total others
        if {$total ne ""} { dict set nets $name [list $total [lrange $others 0 2]] }
    }
    set ranked [lsort -real -decreasing -index 1 [lmap {name entry} $nets { list $name [lindex $entry 0] }]]
    say "  $key"
    foreach item [lrange $ranked 0 2] {
        lassign $item name total
        set neighbours [lmap pair [lindex [dict get $nets $name] 1] { format "%s %.2f" {*}$pair }]
        say [format "    %-48s %6.2f  %s" $name $total [join $neighbours {, }]]
    }
}
say

# Failing endpoints
# The start column is the arrival at the start point (a register's output
# or a port), capture is the clock latency at the end, and the widest wire
# is the largest delay from a driver to one of its loads on the path.
foreach {check side} $checks {
    if {![llength $failing($check)]} continue
    set count_by_level {}
    foreach entry $failing($check) { dict incr count_by_level [level_of [lindex $entry 1]] }
    say "Failing $check endpoints: [llength $failing($check)] ([join [lmap {level count} $count_by_level { string cat "$level $count" }] {, }]), worst $report_count"
    say [format "  %8s %8s %8s %8s  %-40s %-52s %s" slack start data capture startpoint endpoint "widest wire (ps)"]
    foreach entry [lrange $failing($check) 0 [expr {$report_count - 1}]] end [lrange $ends($check) 0 [expr {$report_count - 1}]] {
        lassign $entry slack name
        if {$end eq ""} continue
        set points [$end points]
        set start [sta::time_sta_ui [[lindex $points 0] arrival]]
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set wire {0 {}}
        for {set step 1} {$step < [llength $points]} {incr step} {
            set pin [[lindex $points $step] pin]
            if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} continue
            set delay [expr {[sta::time_sta_ui [[lindex $points $step] arrival]] - [sta::time_sta_ui [[lindex $points $step-1] arrival]]}]
            if {$delay > [lindex $wire 0]} { set wire [list $delay "[get_full_name [[lindex $points $step-1] pin]] to [get_full_name $pin]"] }
        }
        say [format "  %8.1f %8.1f %8.1f %8.1f  %-40s %-52s %.1f %s" $slack $start [expr {$arrival - $start}] \
            [sta::time_sta_ui [$end target_clk_delay]] [get_full_name [$end startpoint]] $name {*}$wire]
    }
    say
}

# Worst paths
foreach {check side} $checks {
    say "Worst $check path of each path group"
    with_output_to_variable text { report_checks -path_delay $side -format full_clock_expanded -fields {slew cap input_pins} -digits 1 }
    say $text
}
foreach {what through to} [list "stall path into a clock gate" $all_stall $all_enable "plane bus path into a lane" $all_plane {}] {
    foreach {check side} $checks {
        say "Worst $check $what"
        set options [list -through $through]
        if {[llength $to]} { lappend options -to $to }
        with_output_to_variable text { report_checks -path_delay $side -format full -fields {slew cap input_pins} -digits 1 {*}$options }
        say $text
    }
}

finish $summary
