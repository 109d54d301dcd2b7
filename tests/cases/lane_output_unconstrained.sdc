# Lane constraints that take the delay off one output: the checks must report
# the unconstrained endpoint
source constraints/rpu_lane.sdc
unset_output_delay -clock core_clk [get_ports {read_state[1]}]
