# Report lines and faults of a timing check, kept until finish_report

set lines {}
set faults {}
proc say {{text ""}} { lappend ::lines $text }
proc fault {text} { lappend ::faults $text }

# Writes the report to the file that environment variable $variable names,
# prints the faults and the verdict, and ends the session, with 1 on any
# fault. $failure is the verdict's text after the summary when it fails.
proc finish_report {check variable summary failure} {
    foreach text $::faults { say "FAIL $text" }
    if {[llength $::faults]} {
        set verdict "FAIL $check $summary: $failure"
    } else {
        set verdict "PASS $check $summary"
    }
    say $verdict
    if {![info exists ::env($variable)] || [catch {open $::env($variable) w} report]} {
        puts "FAIL $check: report file not written"
        exit 1
    }
    puts $report [join $::lines \n]
    close $report
    foreach text $::faults { puts "FAIL $text" }
    puts $verdict
    exit [expr {[llength $::faults] ? 1 : 0}]
}

# Links level $top from its libraries and netlist, and reads its wires and
# its constraints in func mode as sign-off does: wires first, so that the
# port budgets count from a register picked on them, and again after the
# constraints, whose loads do not reach wires read before them
proc load_level {libs netlist top sdc spef summary} {
    if {[catch {
        foreach lib $libs { read_liberty $lib }
        read_verilog $netlist
        link_design $top
    } message]} {
        fault "design not linked: $message"
        finish $summary
    }
    unset -nocomplain ::env(SCAN_EN_FREE) ::env(TIMING_VIEW)
    set ::SIGNOFF_MODE func
    set ::clock_tree_built 1
    if {[catch {
        read_spef $spef
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        read_spef $spef
    } message]} {
        fault "constraints or parasitics not read: $message"
        finish $summary
    }
}

