# Worst setup and hold endpoint of each class of path on one level, one corner a session

set stage_count 4

source [file join [file dirname [info script]] check_report.tcl]
proc finish {summary} {
    finish_report "worst paths" WORST_REPORT $summary "[llength $::faults] faults"
}

# Inputs
foreach name {WORST_LEVEL WORST_CORNER WORST_LIBS WORST_NETLIST WORST_SPEF WORST_SDC WORST_REPORT} {
    if {![info exists ::env($name)]} { fault "$name is not set" }
}
if {[llength $faults]} { finish "not run" }
set level $::env(WORST_LEVEL)
set corner $::env(WORST_CORNER)
set summary "$level $corner"
if {$level ni {rpu_lane rpu_top}} {
    fault "level $level is neither rpu_lane nor rpu_top"
    finish $summary
}
foreach file [concat $::env(WORST_LIBS) $::env(WORST_NETLIST) $::env(WORST_SPEF) $::env(WORST_SDC)] {
    if {![file readable $file]} { fault "$file is missing" }
}
if {[llength $faults]} { finish $summary }

# Design, constraints and wires
load_level $::env(WORST_LIBS) $::env(WORST_NETLIST) $level $::env(WORST_SDC) $::env(WORST_SPEF) $summary

say "Worst paths of $level at $corner in func mode"
say "Netlist $::env(WORST_NETLIST) with its parasitics, constraints $::env(WORST_SDC)"
set lane_libs [lsearch -all -inline $::env(WORST_LIBS) *rpu_lane*]
if {[llength $lane_libs]} { say "Lanes as their Liberty view [lindex $lane_libs 0], so that a lane pin ends or starts a path" }
foreach lib [lsearch -all -inline $::env(WORST_LIBS) *fakeram*] { say "[file tail $lib] has one view, used at every corner" }
say

# Pins of each class
# A macro's paths out start at its clock pin, so they are found through its
# output pins.
proc macro_pins {pattern direction} {
    set pins {}
    foreach cell [get_cells -quiet -filter "ref_name =~ $pattern"] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == $direction"] {
            if {![get_property $pin is_clock]} { lappend pins $pin }
        }
    }
    return $pins
}
proc registers {kind} {
    set pins {}
    foreach pin [all_registers $kind] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master ne "rpu_lane" && ![string match fakeram* $master]} { lappend pins $pin }
    }
    return $pins
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
}
set classes {}
if {$level eq "rpu_top"} {
    lappend classes "inside the top" [list -from [registers -clock_pins] -to [registers -data_pins]]
    lappend classes "into the lanes" [list -to [macro_pins rpu_lane input]]
    lappend classes "out of the lanes" [list -through [macro_pins rpu_lane output]]
    lappend classes "from input ports" [list -from $inputs]
    lappend classes "to output ports" [list -to [all_outputs]]
    lappend classes "into the SRAMs" [list -to [macro_pins fakeram* input]]
    lappend classes "out of the SRAMs" [list -through [macro_pins fakeram* output]]
} else {
    lappend classes "register to register" [list -from [registers -clock_pins] -to [registers -data_pins]]
    lappend classes "from input ports" [list -from $inputs]
    lappend classes "to output ports" [list -to [all_outputs]]
}

# Worst path of each class and check
proc ps {seconds} { sta::time_sta_ui $seconds }
set found {}
foreach {class options} $classes {
    foreach pins [lrange $options 1 end] {
        if {![llength $pins]} {
            fault "$class: no pins"
            finish $summary
        }
    }
    foreach {check side} {setup max hold min} {
        set worst ""
        foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$options] {
            if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
        }
        if {$worst eq ""} {
            fault "$class: no constrained $check path"
            continue
        }
        dict set found $class $check $worst
    }
}

# Table
say [format "%-22s %-6s %10s  %s" class check "slack (ps)" endpoint]
dict for {class checks} $found {
    dict for {check end} $checks {
        set slack [ps [$end slack]]
        say [format "%-22s %-6s %+10.1f  %s" $class $check $slack [get_full_name [$end pin]]]
        if {$slack < 0} { fault [format "%s %s %.1f ps" $class $check $slack] }
    }
}
say

# Largest stages of each path
# A stage is the step in arrival to one pin of the path: a cell at its
# output pin, a wire at an input pin.
dict for {class checks} $found {
    dict for {check end} $checks {
        set points [$end points]
        set steps {}
        for {set index 1} {$index < [llength $points]} {incr index} {
            set pin [[lindex $points $index] pin]
            set delay [expr {[ps [[lindex $points $index] arrival]] - [ps [[lindex $points $index-1] arrival]]}]
            lappend steps [list $index $delay $pin]
        }
        set largest [lsort -integer -index 0 [lrange [lsort -real -decreasing -index 1 $steps] 0 $stage_count-1]]
        set start [lindex $points 0]
        say [format "%s, %s %+.1f ps" $class $check [ps [$end slack]]]
        say [format "  from   %s (arrival %.1f)" [get_full_name [$start pin]] [ps [$start arrival]]]
        foreach step $largest {
            lassign $step index delay pin
            set name [get_full_name $pin]
            if {[get_property $pin is_port]} {
                say [format "  stage  %+7.1f  port %s" $delay $name]
            } elseif {[get_property $pin direction] eq "output"} {
                say [format "  stage  %+7.1f  cell %s (%s)" $delay $name [get_property [get_cells -of_objects $pin] ref_name]]
            } else {
                say [format "  stage  %+7.1f  wire to %s" $delay $name]
            }
        }
        say [format "  to     %s (arrival %.1f, required %.1f)" [get_full_name [$end pin]] \
            [ps [$end data_arrival_time]] [ps [$end data_required_time]]]
        say
    }
}

finish $summary
