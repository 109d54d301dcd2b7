# One register's clock arrives 450 ps late: the clock report must fail on
# skew and insertion
set pin [lindex [all_registers -clock_pins -clock core_clk] 0]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $pin 450
