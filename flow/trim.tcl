# SRAM clock trim on the routed wires: each SRAM whose clock lies outside
# its band against the earliest register that launches into it gets the
# buffer size that puts it nearest its aim, and the changed nets are routed
# again before the ECO repairs what the trim moved

source flow/common.tcl
load_stage route
source scripts/sram_launch.tcl
set block [ord::get_db_block]
set scenes {slow fast}
set_extraction_rules_file $platform/rcx_patterns.rules

# Each SRAM's clock arrival against its earliest launch register at both
# scenes, with the launch registers as the clock report counts them.
# clock_arrival takes the midpoint of the early and late arrival, so the
# derates drop out as they do in that report.
proc read_wires {spef} {
    estimate_parasitics -placement
    read_spef $spef
}
set launches {}
set registers {}
foreach pin [register_clock_pins core_clk] { dict set registers [get_full_name $pin] $pin }
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set sram [$inst getName]
    dict set launches $sram [sram_launch_registers $sram $registers]
}
proc sram_lags {srams} {
    set lags {}
    foreach sram $srams {
        set pins [dict get $::launches $sram]
        dict set lags $sram launches [llength $pins]
        foreach scene $::scenes {
            set earliest [tcl::mathfunc::min {*}[lmap pin $pins { clock_arrival $pin $scene }]]
            dict set lags $sram $scene [expr {[clock_arrival [get_pins $sram/clk] $scene] - $earliest}]
        }
    }
    return $lags
}
proc in_band {lag} {
    expr {[dict get $lag slow] >= [lindex $::sram_trim_band 0] && [dict get $lag slow] <= [lindex $::sram_trim_band 1]
        && [dict get $lag fast] <= $::sram_trim_fast_limit}
}
proc sram_buffer {sram} {
    [[[ord::get_db_block] findInst $sram] findITerm clk] getNet
}
proc report_lags {title lags} {
    puts $title
    dict for {sram lag} $lags {
        set buffer [[[sram_buffer $sram] getFirstOutput] getInst]
        puts [format "  %-55s %-22s %4d launch registers, SS %+6.1f ps, FF %+6.1f ps%s" $sram [[$buffer getMaster] getName] \
            [dict get $lag launches] [dict get $lag slow] [dict get $lag fast] [expr {[in_band $lag] ? "" : ", outside the band"}]]
    }
}

read_wires $build_dir/route.spef
set lags [sram_lags [dict keys $launches]]
report_lags "SRAM clocks as routed, against the earliest launch register:" $lags
set outside [lmap sram [dict keys $lags] { expr {[in_band [dict get $lags $sram]] ? [continue] : $sram} }]
if {![llength $outside]} {
    puts "trim: every SRAM within the band, nothing changed"
    save_stage trim
    file copy -force $build_dir/route.spef $build_dir/trim.spef
    return
}

# Where no size reaches the band, the buffer hangs on another net of the
# taps' trees, whose driver lies about as far from the SRAM as its own, that
# carries no other branch, and whose arrival puts the SRAM nearest its aim
# with the stage that it has now. The buffer stays where it is, and both
# nets lose their wires.
proc tree_drivers {} {
    set drivers {}
    set pending {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clkbuf_tap_* [$inst getName]]} { lappend pending [$inst findITerm Y] }
    }
    while {[llength $pending]} {
        set pending [lassign $pending driver]
        lappend drivers $driver
        foreach iterm [[$driver getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![branch_buffer $inst]} {
                lappend pending [$inst findITerm Y]
            }
        }
    }
    return $drivers
}
proc branch_buffer {inst} {
    expr {[string match clkbuf_sram_* [$inst getName]] || [string match clkbuf_gate_* [$inst getName]]}
}
proc distance {a b} {
    set first [$a getBBox]
    set second [$b getBBox]
    expr {abs([$first xMin] - [$second xMin]) + abs([$first yMin] - [$second yMin])}
}
proc move_branch {buffer sram lag size_miss} {
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    set pin [[[ord::get_db_block] findInst $sram] findITerm clk]
    set reach [distance [$driver getInst] [$pin getInst]]
    set now {}
    foreach scene $::scenes { dict set now $scene [clock_arrival [get_pins [[$driver getInst] getName]/Y] $scene] }
    set best ""
    foreach candidate [tree_drivers] {
        if {$candidate eq $driver} continue
        set far [distance [$candidate getInst] [$pin getInst]]
        if {abs($far - $reach) > $::sram_trim_reach_tolerance * $reach} continue
        set taken 0
        foreach load [[$candidate getNet] getITerms] {
            if {[$load isInputSignal] && [branch_buffer [$load getInst]]} { set taken 1 }
        }
        if {$taken} continue
        set predicted {}
        foreach scene $::scenes {
            set arrival [clock_arrival [get_pins [[$candidate getInst] getName]/Y] $scene]
            dict set predicted $scene [expr {[dict get $lag $scene] + $arrival - [dict get $now $scene]}]
        }
        set miss [expr {abs([dict get $predicted slow] - $::sram_trim_aim) + 2.0 * max(0.0, [dict get $predicted fast] - $::sram_trim_fast_limit)}]
        if {$best eq "" || $miss < [lindex $best 1]} { set best [list $candidate $miss $predicted] }
    }
    if {$best eq "" || [lindex $best 1] > $size_miss - 2.0} {
        puts "trim: $sram keeps its net, no other lands nearer"
        return
    }
    lassign $best candidate miss predicted
    set old [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [$candidate getNet]
    foreach net [list $old [$candidate getNet]] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    incr ::moved
    puts [format "trim: %s moves from %s to %s, predicted SS %+.1f ps, FF %+.1f ps" $sram [[$driver getNet] getName] \
        [[$candidate getNet] getName] [dict get $predicted slow] [dict get $predicted fast]]
}

# Each size on the routed wires, in rounds until every SRAM lies in its
# band. The nets keep their extracted wires, so a trial changes only the
# buffer's drive and input pin. Legalizing and routing a resized buffer
# again moves its SRAM by up to 7 ps, which the next round sees.
set spef $build_dir/route.spef
for {set round 1} {[llength $outside] && $round <= $sram_trim_rounds} {incr round} {
    set routed [placed_cells]
    global_route -start_incremental
    set resized 0
    set moved 0
    foreach sram $outside {
        set buffer [[[sram_buffer $sram] getFirstOutput] getInst]
        set best ""
        foreach size $sram_trim_sizes {
            $buffer swapMaster [[ord::get_db] findMaster $size]
            set lag [dict get [sram_lags [list $sram]] $sram]
            set slew [get_property [get_pins $sram/clk] slew_max]
            set miss [expr {abs([dict get $lag slow] - $sram_trim_aim) + 2.0 * max(0.0, [dict get $lag fast] - $sram_trim_fast_limit)}]
            puts [format "  %s by %s: SS %+.1f ps, FF %+.1f ps, slew %.1f ps" $sram $size [dict get $lag slow] [dict get $lag fast] $slew]
            if {$slew > $sram_trim_slew} continue
            if {$best eq "" || $miss < [lindex $best 1]} { set best [list $size $miss] }
        }
        if {$best eq ""} {
            puts "trim: no size keeps the slew at $sram within $sram_trim_slew ps, so its buffer stays"
            set best [list [lindex [dict get $routed [$buffer getName]] 0] 1e9]
        }
        $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        set lag [dict get [sram_lags [list $sram]] $sram]
        if {![in_band [dict merge $lag {launches 0}]]} { move_branch $buffer $sram $lag [lindex $best 1] }
        if {[dict get $routed [$buffer getName]] ne [list [[$buffer getMaster] getName] [$buffer getLocation]]} { incr resized }
        puts "trim round $round: $sram by [[$buffer getMaster] getName]"
    }
    if {!$resized && !$moved} {
        puts "trim round $round: no size or net lands nearer, so the round ends the trim"
        break
    }
    set rerouted [route_changes $routed $build_dir/reports/trim_drc.rpt]
    puts "trim round $round: $rerouted nets routed again"

    # Saved before the extraction, which drops the router's patches
    save_stage trim
    extract_parasitics
    write_spef $build_dir/trim.spef
    set spef $build_dir/trim.spef
    read_wires $spef
    set lags [sram_lags [dict keys $launches]]
    report_lags "SRAM clocks after trim round $round:" $lags
    set outside [lmap sram [dict keys $lags] { expr {[in_band [dict get $lags $sram]] ? [continue] : $sram} }]
}
if {[llength $outside]} { puts "trim: [llength $outside] SRAMs left outside the band after $sram_trim_rounds rounds" }
