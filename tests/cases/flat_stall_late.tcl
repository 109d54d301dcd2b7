# The stall reaches lane 5 400 ps late: the flat timing check must fail at
# that lane's clock gates
set lane {g_lane[5].u_lane}
set driver [get_pins -of_objects [get_nets -of_objects [get_pins $lane/stall]] -filter "direction == output"]
foreach load [get_pins -of_objects [get_nets $lane/stall] -filter "direction == input"] {
    set_assigned_delay -net -from $driver -to $load 400
}
