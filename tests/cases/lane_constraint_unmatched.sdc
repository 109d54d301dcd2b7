# Lane constraints with a load on a port that does not exist: the flow must
# stop rather than drop the constraint
source constraints/rpu_lane.sdc
set_load 5 [get_ports read_w]
