run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
rpu_lane_place,uncommitted,rpu_lane,place,23.2,0.0,19.0,,,1609.2,3% repair allowance; utilization 61.0% misses 58 +- 2
rpu_lane_place,uncommitted,rpu_lane,place,27.0,0.0,19.7,,,1603.1,7% repair allowance; utilization 57.8%; ideal clocks; worst path from lane_row
rpu_lane_place,uncommitted,rpu_lane,place,37.0,0.0,18.8,,,1587.3,final flow: higher effort, second setup repair, SLVT swaps; utilization 57.3%
rpu_top_place,uncommitted,rpu_top,place,-55.1,-2891.5,-8.2,,,7662.5,spine units wired in a scratch copy of the top (same netlist); one setup repair; RTL at fe88a8e
rpu_top_place,uncommitted,rpu_top,place,-9.2,-23.3,-8.3,,,7717.6,second setup repair after detailed placement; higher effort
rpu_top_place,uncommitted,rpu_top,place,-3.7,-7.1,-8.3,,,7127.9,scan_en taken to arrive with the clock in the flow
rpu_top_place,uncommitted,rpu_top,place,5.3,0.0,-8.2,,,6938.5,RTL edited after fe88a8e (readout; sequencer; texel store; pixel out; top); 51331 cells
