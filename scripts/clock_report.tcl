# Clock insertion and skew of core_clk over the registers of both levels,
# timed flat in sta at the slow corner on extracted wires, without derates
#   sta -exit scripts/clock_report.tcl, with CLOCK_LIBS, CLOCK_NETLISTS,
#   CLOCK_TOP, CLOCK_SDC, CLOCK_SPEF ({PATH FILE} pairs, PATH empty for the
#   top), CLOCK_REPORT, and for the top CLOCK_BLOCK (the lane's module);
#   optionally CLOCK_DAMAGE (a test case's script)
# Limits from the specification (Floorplan and clocking): 595 ps from the
# clock pin to any register or SRAM clock pin, 390 ps to a lane's clock pin,
# and 100 ps between the earliest and the latest register of both levels.

set insertion_limit 595.0
set block_pin_limit 390.0
set skew_limit 100.0
set clock_name core_clk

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

# Registers and SRAMs by group: each block instance, and the top's own
set faults {}
set groups {}
foreach pin [all_registers -clock_pins -clock $clock_name] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        lappend faults "[get_full_name $pin] has no clock arrival"
        continue
    }
    set name [get_full_name $pin]
    set parts [split $name /]
    set group [expr {[llength $parts] > 2 ? [lindex $parts 0] : "top"}]
    dict lappend groups $group [list $arrival $name]
}
if {![dict size $groups]} { lappend faults "no register is clocked by $clock_name" }

set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-24s %8s %10s %10s %10s" group registers "min (ps)" "max (ps)" "skew (ps)"]
set all {}
dict for {group entries} $groups {
    set sorted [lsort -real -index 0 $entries]
    set early [lindex $sorted 0 0]
    set late [lindex $sorted end 0]
    puts $report [format "%-24s %8d %10.1f %10.1f %10.1f" $group [llength $entries] $early $late [expr {$late - $early}]]
    set all [concat $all $sorted]
}
set all [lsort -real -index 0 $all]
set early [lindex $all 0]
set late [lindex $all end]
set skew [expr {[lindex $late 0] - [lindex $early 0]}]
puts $report [format "earliest %.1f ps at %s" {*}$early]
puts $report [format "latest %.1f ps at %s" {*}$late]
puts $report [format "skew %.1f ps over %d clock pins" $skew [llength $all]]
if {[lindex $late 0] > $insertion_limit} {
    lappend faults [format "insertion %.1f ps at %s, over %.0f ps" {*}$late $insertion_limit]
}
if {$skew > $skew_limit} {
    lappend faults [format "skew %.1f ps, over %.0f ps" $skew $skew_limit]
}

# Clock pins of the hardened blocks (CLOCK_BLOCK names their module)
if {[info exists ::env(CLOCK_BLOCK)]} {
    set blocks [get_cells -quiet -filter "ref_name == $::env(CLOCK_BLOCK)"]
    if {![llength $blocks]} { lappend faults "no instance of $::env(CLOCK_BLOCK)" }
} else {
    set blocks {}
}
# A block's pin is hierarchical here and has no arrival of its own, so it is
# read at the cells that the pin's net reaches inside the block.
foreach cell $blocks {
    set pin [get_pins [get_full_name $cell]/$clock_name]
    set arrival ""
    foreach load [get_pins -quiet -of_objects [get_nets [get_full_name $pin]] -filter "direction == input"] {
        set time [get_property $load arrival_max_rise]
        if {$time ne "" && $time ne "INF" && $time > -1e6 && ($arrival eq "" || $time > $arrival)} { set arrival $time }
    }
    if {$arrival eq ""} {
        lappend faults "[get_full_name $pin] has no clock arrival"
        continue
    }
    puts $report [format "block pin %s %.1f ps" [get_full_name $pin] $arrival]
    if {$arrival > $block_pin_limit} {
        lappend faults [format "%s at %.1f ps, over %.0f ps" [get_full_name $pin] $arrival $block_pin_limit]
    }
}

foreach fault $faults { puts $report "FAIL $fault" }
close $report
foreach fault $faults { puts "FAIL $fault" }
if {[llength $faults]} { exit 1 }
puts [format "PASS clock: %d clock pins, insertion %.1f to %.1f ps, skew %.1f ps" [llength $all] [lindex $early 0] [lindex $late 0] $skew]
