# Clock insertion and skew of core_clk over the registers of both levels, in sta, one corner a session

# Limits from the specification (Floorplan and clocking): 595 ps from the
# clock pin to any register or SRAM clock pin, 390 ps to a lane's clock pin,
# and 100 ps between the earliest and the latest register of both levels.
set insertion_limit 595.0
set block_pin_limit 390.0
set skew_limit 100.0
# Our own design rule for SRAM clocking: at most 10 ps after the earliest launch register
set sram_clock_limit 10.0
set clock_name core_clk
source [file join [file dirname [info script]] sram_launch.tcl]

set faults {}
set lines {}
proc say {text} { lappend ::lines $text }

# Corner of the cell libraries
# The SRAMs have a typical view only and are left out of it. A session that
# mixes corners would give one corner's tree with another's registers, so it
# stops here.
set corners {}
foreach lib $::env(CLOCK_LIBS) {
    if {[regexp {_(SS|TT|FF)_nldm} [file tail $lib] -> corner] && $corner ni $corners} {
        lappend corners $corner
    }
}
if {[llength $corners] != 1} {
    puts "FAIL clock: the cell libraries give the corners {$corners}, not one"
    exit 1
}
set corner [string tolower [lindex $corners 0]]

foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
foreach netlist $::env(CLOCK_NETLISTS) { read_verilog $netlist }
link_design $::env(CLOCK_TOP)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
foreach {path spef} $::env(CLOCK_SPEF) {
    if {$path eq ""} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
if {[info exists ::env(CLOCK_DAMAGE)]} { source $::env(CLOCK_DAMAGE) }

say "clock $clock_name of $::env(CLOCK_TOP) at corner $corner"
say [format "limit insertion %.1f ps" $insertion_limit]
say [format "limit block pin %.1f ps" $block_pin_limit]
say [format "limit skew %.1f ps" $skew_limit]
say [format "limit sram clock %.1f ps" $sram_clock_limit]

# Clock pins by group
# Each block instance makes a group of its own, and the top's own registers
# and its SRAMs one each. Clock gates are no sinks of the tree.
set groups {}
set arrivals {}
foreach pin [register_clock_pins $clock_name] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        lappend faults "[get_full_name $pin] has no clock arrival"
        continue
    }
    set name [get_full_name $pin]
    set parts [split $name /]
    if {[llength $parts] > 2} {
        set group [lindex $parts 0]
    } elseif {[string match fakeram* $master]} {
        set group sram
    } else {
        set group top
    }
    dict lappend groups $group [list $arrival $name]
    dict set arrivals $name $arrival
}
if {![dict size $groups]} { lappend faults "no register is clocked by $clock_name" }

proc spread {label entries} {
    set sorted [lsort -real -index 0 $entries]
    set early [lindex $sorted 0]
    set late [lindex $sorted end]
    return [format "%s pins %d earliest %.1f at %s latest %.1f at %s skew %.1f" $label [llength $entries] \
        {*}$early {*}$late [expr {[lindex $late 0] - [lindex $early 0]}]]
}

set all {}
foreach group [lsort -dictionary [dict keys $groups]] {
    set entries [dict get $groups $group]
    say [spread "group $group" $entries]
    set all [concat $all $entries]
}
if {[llength $all]} {
    say [spread overall $all]
    set sorted [lsort -real -index 0 $all]
    set early [lindex $sorted 0 0]
    set late [lindex $sorted end]
    set skew [expr {[lindex $late 0] - $early}]
    if {[lindex $late 0] > $insertion_limit} {
        lappend faults [format "insertion %.1f ps at %s, over %.0f ps" {*}$late $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend faults [format "skew %.1f ps, over %.0f ps" $skew $skew_limit]
    }
}

# Clock pins of the hardened blocks (CLOCK_BLOCK names their module)
# A block's pin is hierarchical here and has no arrival of its own, so it is
# read at the cells that the pin's net reaches inside the block.
set blocks {}
if {[info exists ::env(CLOCK_BLOCK)]} {
    set blocks [get_cells -quiet -filter "ref_name == $::env(CLOCK_BLOCK)"]
    if {![llength $blocks]} { lappend faults "no instance of $::env(CLOCK_BLOCK)" }
}
foreach cell [lsort -dictionary [lmap cell $blocks { get_full_name $cell }]] {
    set pin [get_pins $cell/$clock_name]
    set arrival ""
    foreach load [get_pins -quiet -of_objects [get_nets [get_full_name $pin]] -filter "direction == input"] {
        set time [get_property $load arrival_max_rise]
        if {$time ne "" && $time ne "INF" && $time > -1e6 && ($arrival eq "" || $time > $arrival)} { set arrival $time }
    }
    if {$arrival eq ""} {
        lappend faults "[get_full_name $pin] has no clock arrival"
        continue
    }
    say [format "block pin %s arrival %.1f" [get_full_name $pin] $arrival]
    if {$arrival > $block_pin_limit} {
        lappend faults [format "%s at %.1f ps, over %.0f ps" [get_full_name $pin] $arrival $block_pin_limit]
    }
}

# SRAM clock pins against their launch registers
# Only the core_clk register clock pins read above count as launch
# registers. The other startpoints are listed apart.
set srams [lsort -dictionary [lmap cell [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] { get_full_name $cell }]]
foreach sram $srams {
    set cell [get_cells $sram]
    set clock_pins [get_pins -of_objects $cell -filter "is_register_clock"]
    set clock_arrival ""
    if {[llength $clock_pins] == 1 && [dict exists $arrivals [get_full_name $clock_pins]]} {
        set clock_arrival [dict get $arrivals [get_full_name $clock_pins]]
    } else {
        lappend faults "SRAM $sram has no clock arrival"
    }

    set launches {}
    set others {}
    foreach start [sram_fanin_starts $sram] {
        set name [get_full_name $start]
        if {[dict exists $arrivals $name]} {
            lappend launches [list [dict get $arrivals $name] $name]
        } elseif {[get_property $start is_port]} {
            lappend others "port $name"
        } else {
            set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $start] -filter "direction == output"]
            set masters [lmap driver $drivers { get_property [get_cells -of_objects $driver] ref_name }]
            if {[llength $masters] == 1 && [string match TIE* [lindex $masters 0]]} {
                lappend others "tied $name"
            } else {
                lappend others "other $name"
            }
        }
    }

    set count [llength $launches]
    lassign {} earliest first mean latest lag
    if {$count} {
        set launches [lsort -real -index 0 $launches]
        lassign [lindex $launches 0] earliest first
        set latest [lindex $launches end 0]
        set total 0.0
        foreach launch $launches { set total [expr {$total + [lindex $launch 0]}] }
        set mean [expr {$total / $count}]
    } else {
        lappend faults "SRAM $sram has no launch register"
    }
    if {$count && $clock_arrival ne ""} {
        set lag [expr {$clock_arrival - $earliest}]
        if {$lag > $sram_clock_limit} {
            lappend faults [format "SRAM %s clock at %.1f ps, %.1f ps after its earliest launch register %s, over %.0f ps" \
                $sram $clock_arrival $lag $first $sram_clock_limit]
        }
    }

    set figures [lmap value [list $clock_arrival $earliest $mean $latest $lag] {
        expr {$value eq "" ? "none" : [format %.1f $value]}
    }]
    say [format "sram %s clock %s launch %d earliest %s mean %s latest %s late %s" \
        $sram [lindex $figures 0] $count {*}[lrange $figures 1 end]]
    foreach other [lsort -dictionary $others] { say "sram $sram $other" }
}

foreach fault $faults { say "FAIL $fault" }
say "end of report"
set report [open $::env(CLOCK_REPORT) w]
puts $report [join $lines \n]
close $report
foreach fault $faults { puts "FAIL $fault" }
if {[llength $faults]} { exit 1 }
puts [format "PASS clock at %s: %d clock pins, insertion %.1f to %.1f ps, skew %.1f ps" $corner [llength $all] $early [lindex $late 0] $skew]
