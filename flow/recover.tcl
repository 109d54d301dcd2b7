# SLVT cells back to LVT after the ECO, where the windowed setup slack at SS allows

source flow/common.tcl
set started [clock seconds]
load_stage eco
set block [ord::get_db_block]
read_spef $build_dir/eco.spef
wire_budgets
clock_hold_margins

# Leakage of the standard cells at corner $scene in uW, from the power report
proc leakage {scene} {
    with_output_to_variable text { report_power -scene $scene -digits 4 }
    set total 0.0
    foreach group {Sequential Combinational Clock} {
        if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts]} {
            error "no $group row in the power report of $scene"
        }
        set total [expr {$total + $watts * 1e6}]
    }
    return $total
}

# Worst setup slack through the pins of a cell, in the present mode
proc cell_slack {cell} {
    set worst Inf
    foreach pin [get_pins -of_objects $cell] {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    return $worst
}

# Readings before any swap, plain and then by timing windows
lassign [cell_counts] cells slvt_before
set leakage_before [list [leakage slow] [leakage fast]]
functional 1
set plain_before [list [worst_slack -max]]
functional 0
lappend plain_before [worst_slack -min]
crosstalk_windows
set endpoints [sta::endpoints]
set hold_before [worst_slack -min]
set hold_slacks [lmap pin $endpoints { get_property $pin slack_min }]
functional 1
set setup_before [worst_slack -max]
set setup_slacks [lmap pin $endpoints { get_property $pin slack_max }]
puts [format "windowed slack before recovery: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Floors of each endpoint: setup may fall to the margin, and an endpoint
# below the margin keeps its slack, each less the tolerance. The netlist
# with its wires, which the checks time, read up to 12 ps less after the
# swaps than this session, so an endpoint between zero and the margin that
# fell to zero here missed there (lane -1.6 ps, top -1.3 ps alone). The
# worst setup slack never falls more than the worst tolerance below the
# margin or what the ECO left, whichever is lower. Hold may fall to its
# margin in the same way, and its worst slack never below what the ECO left.
# The floors take the endpoints' own readings, which are rounded to 1e-6 ps.
set setup_least [expr {min($recover_setup_margin, [tcl::mathfunc::min {*}$setup_slacks]) - $recover_worst_tolerance}]
set setup_floors [lmap slack $setup_slacks {
    set aim [expr {min($slack, $recover_setup_margin)}]
    expr {max($aim - $recover_tolerance, $setup_least)}
}]
set hold_least [tcl::mathfunc::min {*}$hold_slacks]
set hold_floors [lmap slack $hold_slacks {
    expr {max(min($slack, $recover_hold_margin) - $recover_tolerance, $hold_least)}
}]

# Clock network
# Every cell on a clock net stays as it is, the flops among them: an SLVT
# flop's clock pin loads its net more than the LVT one's (0.476 against
# 0.462 fF for SDFHx1 at SS), so a swap would move the arrival at every
# sink of that net.
set kept {}
foreach net [clock_tree_nets [clock_roots]] {
    foreach iterm [$net getITerms] { dict set kept [[$iterm getInst] getName] 1 }
}

# Port paths
# A lane's timing views carry the arcs from its ports to its registers, and
# the top closed its paths into the lanes on them. Swaps on the lane's input
# paths grew the arcs at read_col by up to 37 ps, and the top's ECO then
# missed setup into the lanes by 72 ps, so where the level asks for it the
# cells between its ports and its registers keep their threshold.
proc port_cone {nets forward} {
    set found {}
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$forward == [$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
            dict set found [$inst getName] 1
            foreach other [$inst getITerms] {
                if {$forward != [$other isOutputSignal]} continue
                set next [$other getNet]
                if {$next ne "NULL" && [$next getSigType] ni {POWER GROUND CLOCK}} { lappend nets $next }
            }
        }
    }
    dict keys $found
}
if {$recover_keep_port_paths} {
    set inputs {}
    set outputs {}
    foreach term [$block getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$term getIoType] eq "OUTPUT"} { lappend outputs $net } else { lappend inputs $net }
    }
    foreach name [concat [port_cone $inputs 1] [port_cone $outputs 0]] { dict set kept $name 1 }
}

# Candidates: SLVT cells with an LVT master of the same footprint, ordered
# by their worst setup slack, most first. Those below the margin can only
# take slack from an endpoint that has none to give.
functional 1
set candidates {}
set kept_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match *_ASAP7_75t_SL $name] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    if {[dict exists $kept [$inst getName]]} {
        incr kept_cells
        continue
    }
    set lvt [[ord::get_db] findMaster [regsub {_SL$} $name _L]]
    if {$lvt eq "NULL" || [$lvt getWidth] != [$master getWidth] || [$lvt getHeight] != [$master getHeight]} continue
    if {[$inst isDoNotTouch]} continue
    set cell [sta::db_inst_to_sta $inst]
    set slack [cell_slack $cell]
    if {$slack < $recover_setup_margin} continue
    lappend candidates [list $slack $cell [$lvt getName] $name]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "SLVT cells: $slvt_before, kept on clock nets and port paths $kept_cells, candidates [llength $candidates]"

proc swap {batch column} {
    foreach candidate $batch { replace_cell [lindex $candidate 1] [lindex $candidate $column] }
}

# Endpoints below their floors, and the worst slacks. Each reading follows
# a change of mode, which times the design whole: after a few swaps the
# timer's update kept the neighbours' crosstalk windows, and one SRAM input
# read 7.4 ps where a fresh session read 1.1 ps.
proc misses {} {
    functional 0
    set hold [worst_slack -min]
    set early {}
    foreach pin $::endpoints floor $::hold_floors {
        if {[get_property $pin slack_min] < $floor} { lappend early $pin }
    }
    functional 1
    set setup [worst_slack -max]
    set late {}
    foreach pin $::endpoints floor $::setup_floors {
        if {[get_property $pin slack_max] < $floor} { lappend late $pin }
    }
    list $late $early $setup $hold
}

# A batch that misses gives back half of its cells on the worst path to
# each late endpoint, those of least slack, and is timed again. A miss that
# no such cell explains (hold, or crosstalk from a neighbour's new window)
# splits the batch in two, down to the least batch, which is given back
# whole.
proc try_batch {batch} {
    swap $batch 2
    incr ::checks
    while {1} {
        lassign [misses] late early
        if {![llength $late] && ![llength $early]} {
            incr ::swapped [llength $batch]
            return
        }
        set back {}
        if {[llength $late]} {
            set members {}
            set index 0
            foreach candidate $batch {
                dict set members [get_full_name [lindex $candidate 1]] $index
                incr index
            }
            foreach end [find_timing_paths -path_delay max -to $late -group_path_count [llength $late] -endpoint_path_count 1] {
                set on_path {}
                foreach pin [[$end path] pins] {
                    set name [get_full_name [$pin instance]]
                    if {[dict exists $members $name]} { lappend on_path [dict get $members $name] }
                }
                set on_path [lsort -integer -unique $on_path]
                foreach index [lrange $on_path [expr {[llength $on_path] / 2}] end] { dict set back $index 1 }
            }
        }
        if {![dict size $back]} break
        set kept {}
        set index 0
        foreach candidate $batch {
            if {[dict exists $back $index]} {
                swap [list $candidate] 3
                lappend ::refused $candidate
            } else {
                lappend kept $candidate
            }
            incr index
        }
        set batch $kept
        if {![llength $batch]} return
        incr ::checks
    }
    swap $batch 3
    if {[llength $batch] <= $::recover_least_batch} {
        lappend ::refused {*}$batch
        return
    }
    set half [expr {[llength $batch] / 2}]
    try_batch [lrange $batch 0 $half-1]
    try_batch [lrange $batch $half end]
}

# Batches from the most slack down, until the timings allowed are spent.
# Slack that earlier batches took is read again before each batch, so that
# cells now below the margin are skipped. Returns how many were tried.
proc recover_pass {candidates} {
    set ::refused {}
    set next 0
    while {$next < [llength $candidates] && $::checks < $::recover_timings} {
        functional 1
        set batch {}
        while {$next < [llength $candidates] && [llength $batch] < $::recover_batch} {
            set candidate [lindex $candidates $next]
            incr next
            if {[cell_slack [lindex $candidate 1]] < $::recover_setup_margin} continue
            lappend batch $candidate
        }
        if {[llength $batch]} { try_batch $batch }
        puts "recovery: $next of [llength $candidates] tried, $::swapped swapped, [llength $::refused] given back, $::checks timings"
    }
    return $next
}

# The cells given back get more tries while timings are left, up to the
# passes that the level allows, because the half given back on a late path
# can be more than the path needed
set swapped 0
set checks 0
set tried 0
set pending $candidates
for {set pass 1} {$pass <= $recover_passes && [llength $pending]} {incr pass} {
    set before $swapped
    set reached [recover_pass $pending]
    if {$pass == 1} { set tried $reached }
    if {$reached < [llength $pending] || $swapped == $before} break
    set pending $refused
}

# Readings after the swaps, the plain ones too for the record
lassign [misses] late early setup_after hold_after
if {[llength $late] || [llength $early]} {
    error "recovery left [llength $late] setup and [llength $early] hold endpoints below their floors"
}
crosstalk_plain
functional 1
set plain_setup [worst_slack -max]
functional 0
set plain_hold [worst_slack -min]
lassign [cell_counts] cells slvt_after
set leakage_after [list [leakage slow] [leakage fast]]

puts [format "plain slack: setup %.1f to %.1f ps, hold %.1f to %.1f ps" [lindex $plain_before 0] $plain_setup [lindex $plain_before 1] $plain_hold]
puts [format "leakage at slow and fast: %.2f and %.2f uW before, %.2f and %.2f uW after" {*}$leakage_before {*}$leakage_after]
puts [format "recovery of %s: %d cells to LVT of %d candidates (%d tried, %d timings), SLVT %.1f%% to %.1f%% of %d cells, windowed setup %.1f to %.1f ps, hold %.1f to %.1f ps, %d s" \
    $level $swapped [llength $candidates] $tried $checks [expr {100.0 * $slvt_before / $cells}] [expr {100.0 * $slvt_after / $cells}] $cells \
    $setup_before $setup_after $hold_before $hold_after [expr {[clock seconds] - $started}]]

save_stage recover
