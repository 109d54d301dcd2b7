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
