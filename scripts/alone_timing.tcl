# Setup and hold of one level alone, at one corner and mode, under the four
# readings of crosstalk that flat timing uses: plain, the bound of one
# factor, the strict reading and the analysis by timing windows. The lane is
# timed on its own netlist and wires, the top on its own with the lanes as
# their timing views. The windowed reading is judged; so is the plain one,
# as the timing without crosstalk that sign-off reads.

set started [clock milliseconds]
source [file join [file dirname [info script]] check_report.tcl]

proc finish {summary} {
    say [format "Run time %.0f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
    say
    finish_report "level timing" ALONE_REPORT $summary [join $::faults {; }]
}

foreach name {ALONE_LIBS ALONE_NETLIST ALONE_TOP ALONE_SDC ALONE_SPEF ALONE_REPORT ALONE_CORNER ALONE_MODE ALONE_COUPLING TIMING_HOOK} {
    if {![info exists ::env($name)]} { fault "$name is not set" }
}
if {[llength $faults]} { finish "not run" }
set top $::env(ALONE_TOP)
set corner $::env(ALONE_CORNER)
set mode $::env(ALONE_MODE)
set summary "$top $corner $mode"
if {$mode ni {func shift}} {
    fault "mode $mode is neither func nor shift"
    finish $summary
}
if {![regexp {^\s*(\d+(?:\.\d+)?)\s+(\d+(?:\.\d+)?)\s*$} $::env(ALONE_COUPLING) -> high low]} {
    fault "ALONE_COUPLING '$::env(ALONE_COUPLING)' is not two factors, high and low"
    finish $summary
}
foreach file [concat $::env(ALONE_LIBS) $::env(ALONE_NETLIST) $::env(ALONE_SDC) $::env(ALONE_SPEF) $::env(TIMING_HOOK)] {
    if {![file readable $file]} { fault "$file is missing" }
}
if {[llength $faults]} { finish $summary }
foreach lib $::env(ALONE_LIBS) {
    set name [file tail $lib]
    if {[string match asap7sc7p5t_* $name] && ![string match *_${corner}_* $name]} { fault "$name is not of corner $corner" }
}
source $::env(TIMING_HOOK)
if {[info commands time_crosstalk_windows] eq ""} { fault "the timing tool has no crosstalk analysis by timing windows" }
if {[llength $faults]} { finish $summary }

if {[catch {
    foreach lib $::env(ALONE_LIBS) { read_liberty $lib }
    read_verilog $::env(ALONE_NETLIST)
    link_design $top
} message]} {
    fault "design not linked: $message"
    finish $summary
}
unset -nocomplain ::env(SCAN_EN_FREE) ::env(TIMING_VIEW)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
# Each reading reads the wires anew, so that none inherits another's factors
proc wires {args} {
    if {[catch { read_spef {*}$args $::env(ALONE_SPEF) } message]} {
        fault "parasitics not read: $message"
        finish $::summary
    }
}
proc slacks {} {
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    foreach value [list $setup $hold] {
        if {![string is double -strict $value] || abs($value) > 1e20} {
            fault "no constrained endpoint"
            finish $::summary
        }
    }
    list $setup $hold
}

# Sign-off reads the wires before the constraints, so the port budgets'
# register, picked by its clock arrival, counts them. Picked before them, it
# moved the top's input hold at FF by about 3 ps.
wires
if {[catch { read_sdc $::env(ALONE_SDC) } message]} {
    fault "constraints not read: $message"
    finish $summary
}
set_propagated_clock [all_clocks]

# Data inputs of the SRAMs, where the level has any
set sram_inputs {}
foreach cell [get_cells -quiet -filter "ref_name =~ fakeram*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} { lappend sram_inputs $pin }
    }
}
proc sram_slacks {} {
    set setup 1e30
    set hold 1e30
    foreach pin $::sram_inputs {
        foreach {check property} {setup slack_max hold slack_min} {
            set slack [get_property $pin $property]
            if {[string is double -strict $slack] && $slack < [set $check]} { set $check $slack }
        }
    }
    if {$setup > 1e20 || $hold > 1e20} {
        fault "no constrained SRAM input"
        finish $::summary
    }
    list $setup $hold
}

say "Timing of $top alone at $corner in $mode mode, in ps"
say [format "  %-9s %9s %9s  %s" reading setup hold judged]
set results {}
set srams {}
proc read_slacks {name} {
    dict set ::results $name [slacks]
    if {[llength $::sram_inputs]} { dict set ::srams $name [sram_slacks] }
}
wires
read_slacks plain
time_crosstalk_windows
read_slacks windowed
time_crosstalk_off
wires -max -coupling_reduction_factor $high
wires -min -coupling_reduction_factor $low
read_slacks strict
wires -coupling_reduction_factor $high
read_slacks high
wires -coupling_reduction_factor $low
read_slacks low
foreach table {results srams} {
    if {![dict size [set $table]]} continue
    lassign [dict get [set $table] high] setup_high hold_high
    lassign [dict get [set $table] low] setup_low hold_low
    dict set $table bound [list [expr {min($setup_high, $setup_low)}] [expr {min($hold_high, $hold_low)}]]
}
foreach reading {plain windowed strict bound} {
    lassign [dict get $results $reading] setup hold
    set judged [expr {$reading in {plain windowed} ? "yes" : "no"}]
    say [format "  %-9s %+9.1f %+9.1f  %s" $reading $setup $hold $judged]
    if {$judged eq "yes"} {
        if {$setup < 0} { fault [format "%s setup %.1f ps" $reading $setup] }
        if {$hold < 0} { fault [format "%s hold %.1f ps" $reading $hold] }
    }
}
say [format "Strict reading with coupling times %s on late wires and %s on early ones; bound with one factor a scene, %s and %s" $high $low $high $low]
if {[dict size $srams]} {
    say "Into the SRAMs, setup / hold: [join [lmap reading {plain windowed strict bound} {
        format "%s %+.1f / %+.1f" $reading {*}[dict get $srams $reading]
    }] {, }]"
}
finish $summary
