run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
rpu_lane_place,before faa604a,rpu_lane,place,23.2,0.0,19.0,,,1609.2,3% repair allowance; utilization 61.0% misses 58 +- 2
rpu_lane_place,before faa604a,rpu_lane,place,27.0,0.0,19.7,,,1603.1,7% repair allowance; utilization 57.8%; ideal clocks; worst path from lane_row
rpu_lane_place,faa604a,rpu_lane,place,37.0,0.0,18.8,,,1587.3,final flow: higher effort, second setup repair, SLVT swaps; utilization 57.3%
rpu_top_place,fe88a8e,rpu_top,place,-55.1,-2891.5,-8.2,,,7662.5,spine units wired in a scratch copy of the top (same netlist); one setup repair; RTL at fe88a8e
rpu_top_place,fe88a8e,rpu_top,place,-9.2,-23.3,-8.3,,,7717.6,second setup repair after detailed placement; higher effort
rpu_top_place,fe88a8e,rpu_top,place,-3.7,-7.1,-8.3,,,7127.9,scan_en taken to arrive with the clock in the flow
rpu_top_place,bcbb345,rpu_top,place,5.3,0.0,-8.2,,,6938.5,RTL edited after fe88a8e (readout; sequencer; texel store; pixel out; top); 51331 cells
rpu_lane_route,09c71dc,rpu_lane,cts,44.9,0.0,6.6,,,1723.4,clock tree 181 to 189 ps; 1252 hold buffers; hold is the worse of SS and FF
rpu_lane_route,09c71dc,rpu_lane,grt,39.5,0.0,8.2,0,,1733.8,repaired on global routes; M6 left to the supply straps
rpu_lane_route,09c71dc,rpu_lane,final,48.7,0.0,6.1,0,0,1733.8,extracted; sign-off PASS (setup 49.1 ps at SS; hold 6.1 ps at FF)
rpu_top_route,09c71dc,rpu_top,grt,-220.5,-23036.1,,9392,,,spine 55.08 um; M6 open over the lanes; before repair; repair stopped
rpu_top_route,09c71dc,rpu_top,grt,-1.6,-1.6,,1080,,,spine 70.2 um; before repair
rpu_top_route,09c71dc,rpu_top,cts,9.7,0.0,6.0,,,6579.0,own trunk and taps; no crosstalk buffers; 5947 hold buffers
rpu_top_route,09c71dc,rpu_top,grt,17.9,0.0,8.7,1213,,6987.2,repaired on global routes; 4283 hold buffers
rpu_top_route,09c71dc,rpu_top,final,18.6,0.0,8.6,,0,6987.2,extracted; flat clock 287 to 347 ps with 59.7 ps skew
rpu_top_signoff,3725fd5,rpu_top,signoff,24.7,0.0,8.2,,0,6987.2,whole run 2: 26 checks passed; structure, crossings and ir (2.32%) failed
rpu_lane_signoff,09c71dc,rpu_lane,signoff,49.1,0.0,6.1,,0,1733.8,whole run: SIGNOFF PASS
rpu_top_route,ee66ed0,rpu_top,grt,-82.4,-288.4,-12.5,1822,,6651.1,final supply grid (M5 0.216 um; M8 and M9 at 10.8 um); before repair
rpu_top_route,ee66ed0,rpu_top,grt,24.6,0.0,7.7,2146,,7096.5,final supply grid; repaired on global routes
rpu_top_route,ee66ed0,rpu_top,final,28.5,0.0,8.0,,0,7096.5,final supply grid; extracted; flat clock 339 to 409 ps with 70.4 ps skew; sign-off PASS (setup 33.2 ps at SS; hold 2.7 ps at FF)
rpu_top_signoff,ee66ed0,rpu_top,signoff,33.2,0.0,2.7,,0,7096.5,whole run 4 on the final supply grid: SIGNOFF PASS (run 3 passed every check but three stale pending rows)
rpu_top_route,00434ee,rpu_top,grt,-35.5,-142.3,-14.7,1055,,6616.4,reset fix; before repair
rpu_top_route,00434ee,rpu_top,grt,22.6,0.0,9.8,1309,,7049.5,reset fix; repaired on global routes
rpu_top_route,00434ee,rpu_top,final,24.7,0.0,6.3,,0,7049.5,reset fix; extracted; flat clock 341 to 396 ps with 55.5 ps skew
rpu_top_signoff,00434ee,rpu_top,signoff,34.1,0.0,6.2,,0,7049.5,whole run 5: every check passed but record (196 excepted endpoints against 192 recorded)
rpu_flat,00434ee,rpu_top,flat,24.7,0.0,6.1,,,,flat timing of both levels at SS and FF in func and shift: PASS
rpu_top_signoff,00434ee,rpu_top,signoff,34.1,0.0,6.2,,0,7049.5,whole run 6 with --record: SIGNOFF PASS; IR 1.18%
make_signoff,46088c1,both,signoff,34.1,0.0,6.2,,0,7049.5,make signoff from an empty folder: SIGNOFF PASS at both levels with --release; every own check passed; GDS identical to the working tree's
rpu_top_outline,before c5bb93c,rpu_top,grt,-34.4,-276.4,,1254,,,2:1 attempt 1 (453.600 x 226.800 um; lane of 396 plane bits); P1 fenced; before repair; 1314 nets across the texel SRAM row
rpu_top_outline,before c5bb93c,rpu_top,final,,,,,0,,2:1 attempt 1 routed with no violation
rpu_lane_route,0ecf018,rpu_lane,final,75.3,0.0,6.5,,0,1737.8,384-bit plane bus; 37.584 x 75.060 um; repair aims at 40 ps (25.9 ps with 5)
rpu_top_outline,before c5bb93c,rpu_top,grt,-20.9,-193.6,,1874,,,2:1 attempt 2 (449.280 x 224.640 um; 384-bit lane); before repair; 1338 nets across the texel SRAM row
rpu_top_outline,before c5bb93c,rpu_top,final,11.5,0.0,7.6,,0,7006.9,2:1 attempt 2; repair aimed at 5 ps
rpu_top_outline,before c5bb93c,rpu_top,final,33.4,0.0,2.8,2276,0,6972.4,2:1 attempt 3; repair aims at 30 ps; crosstalk bound fails (setup -29.8 ps at SS)
rpu_top_crosstalk,c5bb93c,rpu_top,final,28.4,0.0,6.2,1380,0,6949.2,clock and scan port nets spaced; ECO under the bound; flat bound setup +4.4 ps and hold +5.9 ps (trial build)
rpu_lane_signoff,c5bb93c,rpu_lane,signoff,80.2,0.0,5.6,,0,1738.9,whole run with --record on the trial build: SIGNOFF PASS
rpu_top_signoff,c5bb93c,rpu_top,signoff,35.8,0.0,9.1,,0,6949.2,whole run with --record on the trial build: SIGNOFF PASS; IR 1.04% VDD and 1.02% VSS
release_1.0,20ae886,rpu_lane,signoff,80.2,0.0,5.6,,0,1738.9,release 1.0: make signoff then make handoff from a clean clone into an empty build folder; both exited 0 in 67 minutes; SIGNOFF PASS with --release
release_1.0,20ae886,rpu_top,signoff,35.8,0.0,9.1,,0,6949.2,release 1.0: same run; SIGNOFF PASS with --release; IR 1.04% VDD and 1.02% VSS; hand-off check passed
