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
