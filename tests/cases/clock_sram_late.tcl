# One texel SRAM's clock arrives 30 ps late: the SRAM clock rule must fail on it
set pin [get_pins {u_texel_store.g_window[0].g_bank[1].u_sram.u_macro/clk}]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
set before [get_property $pin arrival_max_rise]
set wire [expr {$before - [get_property $driver arrival_max_rise]}]
set_assigned_delay -net -from $driver -to $pin [expr {$wire + 30.0}]

# The SRAM fails the rule on the current layouts without this delay too, so
# the session stops here unless the delay has really moved its clock.
set shift [expr {[get_property $pin arrival_max_rise] - $before}]
if {abs($shift - 30.0) > 2.0} {
    error [format "the SRAM clock moved by %.1f ps, not by 30 ps" $shift]
}
