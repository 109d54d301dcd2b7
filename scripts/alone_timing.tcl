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

say "Timing of $top alone at $corner in $mode mode, in ps"
say [format "  %-9s %9s %9s  %s" reading setup hold judged]
set results {}
wires
dict set results plain [slacks]
time_crosstalk_windows
dict set results windowed [slacks]
time_crosstalk_off
wires -max -coupling_reduction_factor $high
wires -min -coupling_reduction_factor $low
dict set results strict [slacks]
wires -coupling_reduction_factor $high
lassign [slacks] setup_high hold_high
wires -coupling_reduction_factor $low
lassign [slacks] setup_low hold_low
dict set results bound [list [expr {min($setup_high, $setup_low)}] [expr {min($hold_high, $hold_low)}]]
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
finish $summary
