# Launch registers of the SRAMs, shared by the clock report, the clock tree's
# SRAM pick and the SRAM clock trim

# Register clock pins of a clock, without the clock gates, which are no sinks
# of the tree
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend pins $pin }
    }
    return $pins
}

# Startpoints behind an SRAM's inputs other than its clock. get_fanin stops at
# the clock pins of the registers there, but it also returns input ports and,
# for an input held by a tie cell, the SRAM's own pin, so the caller keeps the
# register clock pins that it knows.
proc sram_fanin_starts {sram} {
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $sram] -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} { lappend inputs $pin }
    }
    get_fanin -to $inputs -flat -startpoints_only
}

# Clock pins of the registers that launch into an SRAM, among REGISTERS, a
# dict of register clock pins by name
proc sram_launch_registers {sram registers} {
    set pins {}
    foreach start [sram_fanin_starts $sram] {
        if {[dict exists $registers [get_full_name $start]]} { lappend pins [dict get $registers [get_full_name $start]] }
    }
    if {![llength $pins]} { error "$sram: no register launches into it" }
    return $pins
}
