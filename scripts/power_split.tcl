# Power of one routed level at TT in func mode, with the timer's own propagation of one input activity

set started [clock milliseconds]
source [file join [file dirname [info script]] check_report.tcl]

proc finish {summary} {
    say [format "Run time %.0f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
    say
    finish_report "power" POWER_REPORT $summary [join $::faults {; }]
}

# Inputs
foreach name {POWER_TOP POWER_LIBS POWER_NETLIST POWER_SPEF POWER_SDC POWER_REPORT POWER_ACTIVITY} {
    if {![info exists ::env($name)]} { fault "$name is not set" }
}
if {[llength $faults]} { finish "not run" }
set top $::env(POWER_TOP)
set activity $::env(POWER_ACTIVITY)
set summary "$top TT func"
if {$top ni {rpu_lane rpu_top}} {
    fault "level $top is neither rpu_lane nor rpu_top"
    finish $summary
}
if {![string is double -strict $activity] || $activity <= 0 || $activity > 1} {
    fault "input activity '$activity' is not a number above 0 and up to 1"
    finish $summary
}
foreach file [concat $::env(POWER_LIBS) $::env(POWER_NETLIST) $::env(POWER_SPEF) $::env(POWER_SDC)] {
    if {![file readable $file]} { fault "$file is missing" }
}
foreach lib $::env(POWER_LIBS) {
    set name [file tail $lib]
    if {[string match asap7sc7p5t_* $name] && ![string match *_TT_* $name]} { fault "$name is not of corner TT" }
    if {[string match rpu_lane_* $name] && $name ne "rpu_lane_tt.lib"} { fault "$name is not the lane's TT view" }
}
if {$top eq "rpu_top" && ![llength [lsearch -all $::env(POWER_LIBS) */rpu_lane_tt.lib]]} { fault "the lane's TT view is not given" }
if {[llength $faults]} { finish $summary }

# Design, constraints and wires
load_level $::env(POWER_LIBS) $::env(POWER_NETLIST) $top $::env(POWER_SDC) $::env(POWER_SPEF) $summary

# Wires of every driver with a load
# The adders' spare sum and carry outputs drive no load and have no
# parasitics, so they are left out of the count. The timer names a pin
# without a net NULL.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    fault "parasitic annotation not reported: [string trim $annotation]"
}
set unwired {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend unwired $name }
}
if {[llength $unwired]} { fault "[llength $unwired] drivers with loads have no parasitics, first [lindex $unwired 0]" }
if {![llength [get_clocks -quiet core_clk]]} { fault "no clock core_clk in $::env(POWER_SDC)" }
if {[llength $faults]} { finish $summary }

# Activity
# Every data input changes at the stated activity per period of the clock
# that it is timed on. The timer does not take the SDC's case analysis as a constant here, so
# scan_en and the resets are held by hand, as in function.
set_power_activity -input -activity $activity -duty 0.5 -clock core_clk
set ring_inputs [get_ports -quiet {ring_in_valid ring_in_data[*] ring_out_ready}]
if {[llength $ring_inputs]} {
    set_power_activity -input_ports $ring_inputs -activity $activity -duty 0.5 -clock ring_clk
}
set_power_activity -input_ports [get_ports scan_en] -activity 0 -duty 0
set_power_activity -input_ports [get_ports *_rst_n] -activity 0 -duty 1
# The top ties lane_row to each lane's own row, so the lane alone holds it
# with duty 0.5, the mean over the rows
set straps [get_ports -quiet {lane_row[*]}]
if {[llength $straps]} { set_power_activity -input_ports $straps -activity 0 -duty 0.5 }

# The timer gives the outputs of a cell without functions (the lanes and
# the SRAMs) no activity, and everything that they alone drive would read
# as zero power, so they get the inputs' activity too.
set macros [get_cells -quiet -filter "ref_name == rpu_lane || ref_name =~ fakeram*"]
set macro_outputs [get_pins -quiet -of_objects $macros -filter "direction == output"]
if {[llength $macro_outputs]} {
    set_power_activity -pins $macro_outputs -activity $activity -duty 0.5 -clock core_clk
}

say "Power of $top at TT in func mode, in W"
say "Netlist $::env(POWER_NETLIST) with $::env(POWER_SPEF), constraints $::env(POWER_SDC), propagated clocks"
say "Input activity $activity per period of the input's clock, duty 0.5, propagated by the timer without simulation"
say "Held: scan_en low, [lsort [lmap port [get_ports *_rst_n] { get_name $port }]] high[expr {[llength $straps] ? ", lane_row at duty 0.5" : ""}]"
if {[llength $ring_inputs]} { say "Ring inputs per ring_clk period, all others per core_clk period" }
if {[llength $macro_outputs]} { say "Macro outputs (lanes and SRAMs) at the input activity per core_clk period" }
say

say "Groups"
with_output_to_variable text { report_power -digits 4 }
say [string trimright $text]
say

# Activity on every pin
set unknown {}
foreach pin [get_pins -quiet -hierarchical * -filter "direction != internal"] {
    if {[lindex [get_property $pin activity] 2] eq "unknown"} { lappend unknown [get_full_name $pin] }
}
if {[llength $unknown]} { fault "[llength $unknown] pins have no activity, first [lindex $unknown 0]" }

# Power in every cell's Liberty but the lanes'
set cells {}
foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] ne "NULL" && [get_property $cell ref_name] ne "rpu_lane"} { lappend cells $cell }
}
with_output_to_variable text { report_power -instances $cells -digits 1 }
set powerless {}
foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+\S+\s+(\S+)\s+\S+\s+(\S+)$} $line -> internal leakage name]
        && [string is double -strict $internal] && $internal == 0 && $leakage == 0} {
        lappend powerless $name
    }
}
if {[llength $powerless]} { fault "[llength $powerless] cells have neither internal power nor leakage, first [lindex $powerless 0]" }

# Each SRAM and lane, to split the macro group
if {$top eq "rpu_top"} {
    set srams [get_cells -quiet -filter "ref_name =~ fakeram*"]
    set lanes [get_cells -quiet -filter "ref_name == rpu_lane"]
    if {![llength $srams]} { fault "no SRAM instance" }
    if {![llength $lanes]} { fault "no lane instance" }
    if {[llength $faults]} { finish $summary }
    say "SRAMs"
    with_output_to_variable text { report_power -instances $srams -digits 4 }
    say [string trimright $text]
    say
    say "Lanes"
    with_output_to_variable text { report_power -instances $lanes -digits 4 }
    say [string trimright $text]
    say
}
finish $summary
