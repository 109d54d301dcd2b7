run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
rpu_lane_place,before faa604a,rpu_lane,place,23.2,0.0,19.0,,,1609.2,3% repair allowance; utilization 61.0% misses 58 +- 2
rpu_lane_place,before faa604a,rpu_lane,place,27.0,0.0,19.7,,,1603.1,7% repair allowance; utilization 57.8%; ideal clocks; worst path from lane_row
rpu_lane_place,faa604a,rpu_lane,place,37.0,0.0,18.8,,,1587.3,"final flow: higher effort, second setup repair, SLVT swaps; utilization 57.3%"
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
rpu_top_signoff,3725fd5,rpu_top,signoff,24.7,0.0,8.2,,0,6987.2,"whole run 2: 26 checks passed; structure, crossings and ir (2.32%) failed"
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
crosstalk_windows,20ae886,rpu_top,flat,-112.5,-28995.2,-10.8,,,,release 1.0 layouts under the windowed crosstalk analysis (flat SS func); strict reading setup -22.7 hold -19.0; bound +4.4/+5.9
crosstalk_windows,before 68e7570,rpu_top,grt,-146.8,,,,,,b1: repairs under the windowed analysis from the tree on; plain setup at grt fell from +27.0 to -25.3; stopped at global route
crosstalk_windows,before 68e7570,rpu_top,flat,-85.7,-5176.8,4.1,,0,7528.4,b2: windowed ECO rounds on extracted wires; clock nets twice width and spacing; stall spaced; top alone -89.9; ECO stuck on the stall into lane 0
crosstalk_windows,before 68e7570,rpu_top,eco,-79.2,,2.8,,,,trial on the release 1.0 route: one windowed ECO round took the ECO's own figure from -203.9 to -79.2; the tool's routed-timing repair changed no setup in three rounds
crosstalk_windows,before 68e7570,rpu_top,flat,-81.1,-1718.8,4.2,,0,7340.0,b4: scan swap keeps flops in their fences (P1 copies held for the first time) with each half's stall register; top alone -61.7
crosstalk_windows,before 68e7570,rpu_top,eco,-288.5,,0.9,,,,trial on b4: nets of the missing paths spaced in the ECO (4457 nets) made the round worse than -202.0
crosstalk_windows,before 68e7570,rpu_top,flat,-56.1,-237.0,6.5,,0,7384.9,"b5: scan port nets on M6 and M7; 8 endpoints left, all scan chain ends of the east lanes; top alone -43.3"
crosstalk_windows,before 68e7570,rpu_top,flat,-133.7,-1413.1,13.1,,,,b6: scan port nets also twice as wide; plain setup -28.5; dropped
crosstalk_windows,before 68e7570,rpu_top,flat,-100.1,-4566.5,18.2,,,,b7: east half's scan ports on the east edge with missing-path spacing in the ECO (worse round kept); top alone -129.5
crosstalk_windows,before cf42107,rpu_top,flat,-37.0,-645.7,15.3,,0,7031.2,b8: the same without the spacing; a round kept only if it leaves less to repair; top alone -36.2
crosstalk_windows,before cf42107,rpu_top,flat,-37.5,-903.5,16.9,,0,7084.3,t9: the ECO repairs setup in the functional mode; top alone -21.8
crosstalk_windows,cf42107,rpu_top,flat,-17.6,-112.0,,,,,release candidate from a clean clone (stopped in sign-off): readout into lanes 14 and 15 short flat; top alone met
crosstalk_windows,before b3bc411,rpu_top,flat,8.1,0.0,-0.3,,0,,b10: lane views written under the windowed analysis; SS met flat and alone; FF hold -0.3 ps at the ring chain input
crosstalk_windows,before b3bc411,rpu_top,flat,9.4,0.0,4.6,,0,,t11: the top's ECO aims hold 8 ps past zero; windowed met at SS and FF in both modes flat and in the top alone (+0.7 ps setup)
release_1.1_first,97f7bba,rpu_lane,signoff,64.8,0.0,6.7,,0,1753.0,first release 1.1 attempt from a clean clone: SIGNOFF PASS with --release
release_1.1_first,97f7bba,rpu_top,signoff,59.5,0.0,9.7,,0,7635.2,same run: SIGNOFF FAIL on placement and lvs (132 tap cells moved out of the P1 fences by the ECO's legalizer) and record; guard bad case raced; make handoff stopped at the first view without the timing hook
tap_fix,5bdee8a,rpu_top,flat,17.3,0.0,6.2,,0,,ECO releases only the cells it locked: windowed flat SS func setup +17.3 hold +19.4; FF hold +6.2; top alone SS +1.1
signoff_record,5bdee8a,rpu_lane,signoff,64.8,0.0,6.7,,0,1753.0,whole run with --record: SIGNOFF PASS
signoff_record,5bdee8a,rpu_top,signoff,57.8,0.0,9.7,,0,7672.1,whole run with --record: SIGNOFF PASS; IR 1.04% VDD and 1.02% VSS
release_1.1,497a2b9,rpu_lane,signoff,64.8,0.0,6.7,,0,1753.0,release 1.1: make signoff then make handoff from a clean clone into an empty build folder; SIGNOFF PASS with --release
release_1.1,497a2b9,rpu_top,signoff,57.8,0.0,9.7,,0,7672.1,release 1.1: same run; SIGNOFF PASS with --release; flat windowed SS func +17.3/+19.4 FF +160.6/+6.2
threshold_recovery,89605af,rpu_lane,final,37.6,0.0,6.8,,,1753.0,recovery on the release 1.1 build; SLVT 7.1% to 3.0% (498 cells to LVT); alone windowed SS +5.0/+3.1 FF +257.0/+6.2
threshold_recovery,89605af,rpu_top,final,63.7,0.0,10.3,,,7672.1,same run; SLVT 27.2% to 19.8% (4264 cells to LVT); alone windowed SS +1.1/+26.3 FF +147.6/+8.2; flat windowed SS func +8.2/+19.4
hold_run_a,before ac8138f,rpu_top,final,12.7,0.0,2.4,,0,6494.9,chains reordered by clock arrival with their ends too; margins at zero; delay cells for hold; 992 hold buffers; ECO windowed setup -42.6 at scan_out[25] (lane chain end far from its pin)
hold_run_a,before ac8138f,rpu_lane,final,58.4,0.0,2.6,,0,1643.6,same run; 6 hold buffers (1312 at release 1.1); SLVT 5.6%
hold_run_b,ac8138f,rpu_top,final,78.9,0.0,2.2,,0,6499.4,chain end flops kept; 1540 hold buffers; SLVT 24.9%; top alone FF windowed hold -0.3; flat -0.1
hold_run_b,ac8138f,rpu_lane,final,72.0,0.0,1.9,,0,1643.0,same run; 8 hold buffers; SLVT 6.2%
hold_run_c,before 74edb03,rpu_top,final,84.5,0.0,3.4,,0,6383.2,ECO hold margin 1 ps; 1184 hold buffers; top alone FF windowed hold -2.1 (ring chain input: database +8.7 netlist -1.7); flat -2.4 at pixel_ready
hold_run_d,74edb03,rpu_top,final,74.1,0.0,4.2,,0,6388.0,checks read wires before the SDC; flat budgets from the top's registers; ECO hold 2.5 ps and ring clock 8 ps further; 1275 hold buffers; every judged reading passes; SLVT 28.1%
hold_run_d,74edb03,rpu_lane,final,72.0,0.0,3.4,,0,1641.9,same run; 11 hold buffers; SLVT 6.2%; lane alone windowed SS +11.5/+1.6
clock_rule_off,74edb03,rpu_top,final,81.1,0.0,4.7,,0,6451.2,top clock nets below the trunk without double width and spacing: clock network 4.001 mW against 4.030; top alone windowed SS setup -4.6 (FAIL); strict setup +8.8 against +37.9; rule kept
hold_run_e,before 9da91ca,rpu_top,final,71.2,0.0,4.2,,0,6503.9,threshold recovery (ends to zero): SLVT 36.1% after the ECO to 17.0%; 1221 hold buffers; top alone windowed SS setup -1.3
hold_run_e,before 9da91ca,rpu_lane,final,40.4,0.0,3.4,,0,1641.9,same run; SLVT 6.2% to 2.1%; lane alone windowed SS setup -1.6
hold_run_f,before 9da91ca,rpu_top,eco,,,,,,,ends below the recovery margin keep their slack; lane margin 15 ps; lane swaps on its port paths: top ECO windowed setup -72.2 at g_lane[8] read_col[1]
hold_run_g,before 9da91ca,rpu_top,final,65.3,0.0,4.7,,0,6427.0,lane port paths keep their threshold; 1283 hold buffers; SLVT 20.7%; top alone windowed SS setup -0.6 at scan_in[38] (RVT delay cell on the path)
hold_run_h,before 9da91ca,rpu_top,final,76.6,0.0,4.7,,0,6427.0,top port paths kept too; SLVT 22.9%; the same -0.6
hold_run_i,9da91ca,rpu_top,final,87.4,0.0,4.0,,0,6656.5,LVT delay cells only; 990 hold buffers; SLVT 27.5% after the ECO to 5.9%; every judged reading passes
hold_run_i,9da91ca,rpu_lane,final,47.1,0.0,2.5,,0,1642.4,same run; 29 hold buffers; SLVT 7.8% to 5.6%
signoff_record,9da91ca,rpu_lane,signoff,51.3,0.0,1.4,,0,1642.4,whole run with --record: SIGNOFF PASS; power 2.400 mW (2.575 at release 1.1)
signoff_record,9da91ca,rpu_top,signoff,87.5,0.0,3.3,,0,6656.5,whole run with --record: SIGNOFF PASS; power 134.34 mW (140.55 at release 1.1); own cells 20.91 mW and leakage 0.118 mW (24.30 and 0.253)
release_1.2,589dea2,rpu_lane,signoff,51.3,0.0,1.4,,0,1642.4,release 1.2: make signoff then make handoff from a clean clone into an empty build folder; SIGNOFF PASS with --release; 29 hold buffers; SLVT 5.6%; power 2.400 mW
release_1.2,589dea2,rpu_top,signoff,87.5,0.0,3.3,,0,6656.5,release 1.2: same run; SIGNOFF PASS with --release; 990 hold buffers; SLVT 5.9%; power 134.34 mW; flat windowed SS func +15.0/+8.4 FF +184.8/+1.1
sram_run_a,scratch after 763cd5b,rpu_top,final,91.5,0.0,14.3,,,6468.0,SRAM clock nets by measured arrival (aims 3 and 7 ps early); SRAMs piled on one net; top alone windowed setup -4.7 at scan_out[38]; strict FF hold -15.9; SLVT 26.2%
sram_run_b,scratch after 763cd5b,rpu_top,final,,,,,,,one SRAM a net and buffer beside the tree cell (aims 12 and 20 ps); strict FF into SRAMs -3.4 and inputs -6.4; SLVT 25.6%; final figures not kept
sram_run_c,scratch after 763cd5b,rpu_top,final,,,,,,,buffer beside the pin with four sizes; one SRAM 10.9 ps late at SS; strict FF into SRAMs -6.6 and inputs -12.3; SLVT 17.7%; final figures not kept
sram_run_d,scratch after 763cd5b,rpu_top,recover,,,,,,,reach 80 um and the restitch change; recovery gave back three batches in four (SLVT 26.7%); recovery alone then run with each change (14.6% 11.6% 10.0%)
sram_run_e,scratch after 763cd5b,rpu_top,final,,,,,,6497.8,recovery tolerances 3 and 1.5 ps with least batch 32 and four passes; SLVT 9.0%; every SRAM within the 10 ps rule; strict FF -8.4 (inputs) and into SRAMs -3.7; 758 hold buffers
sram_run_f,scratch after 763cd5b,rpu_top,final,,,,,,6490.2,ECO end margins SRAMs 12 and inputs 16 ps; strict FF into SRAMs -4.1 and scan hops -7.7; SLVT 9.9%; 1221 hold buffers
sram_run_g,scratch after 763cd5b,rpu_top,final,,,,,,6511.3,SRAM margin 20 and scan hops across taps 10 ps; strict FF into SRAMs +2.5 and worst -1.1; SLVT 9.0%; 1323 hold buffers
sram_run_h,e4fee96,rpu_top,final,72.9,0.0,14.6,,,6511.1,release candidate; bound met flat and alone; strict SS -1.8 FF -1.2 (into SRAMs +38.8 and +3.2); SRAMs 1.1 to 27.9 ps early at SS; SLVT 8.7%; 1325 hold buffers
sram_run_h,e4fee96,rpu_lane,final,47.1,0.0,1.9,,,1642.4,same run; lane byte for byte that of release 1.2
signoff_record,f70e799,rpu_lane,signoff,51.3,0.0,1.4,,0,1642.4,whole run with --record: SIGNOFF PASS; figures those of release 1.2
signoff_record,f70e799,rpu_top,signoff,90.5,0.0,3.3,,0,6511.1,whole run with --record: SIGNOFF PASS; power 134.10 mW (134.34 at release 1.2)
release_1.3,f70e799,rpu_lane,signoff,51.3,0.0,1.4,,0,1642.4,release 1.3: make signoff then make handoff from a clean clone into an empty build folder; SIGNOFF PASS with --release; lane byte for byte that of release 1.2
release_1.3,f70e799,rpu_top,signoff,90.5,0.0,3.3,,0,6511.1,release 1.3: same run; SIGNOFF PASS with --release; 1325 hold buffers; SLVT 8.7%; power 134.10 mW; SRAMs 1.1 to 27.9 ps early at SS; bound met; strict flat -1.8 / -1.2 ps
scan_en_shift,6eec02b,rpu_lane,final,,,,,,1642.4,shift mode times scan_en as an input; every stage ran again and the layout came out byte for byte that of release 1.3
scan_en_shift,6eec02b,rpu_top,final,,,,,,6511.1,same run; byte for byte that of release 1.3
signoff_record,cf63e79,rpu_lane,signoff,51.3,0.0,1.4,,0,1642.4,whole run with --record on the scan_en budget: SIGNOFF PASS; 10782 endpoints; 1 exception
signoff_record,cf63e79,rpu_top,signoff,90.5,0.0,3.3,,0,6511.1,whole run with --record on the scan_en budget: SIGNOFF PASS; 47577 endpoints; 9 exceptions
scan_capture,4451841,rpu_lane,scan capture,,,,,,,32 core patterns on the release 1.3 netlists: 68384 cell bits and 768 output bits; none differ; none masked
scan_capture,4451841,rpu_top,scan capture,,,,,,,32 core and 32 ring patterns: 2619136 cell bits and 3392 output bits; none differ; none masked
release_1.4,3d2641d,rpu_lane,signoff,51.3,0.0,1.4,,0,1642.4,release 1.4: make signoff then make handoff from a clean clone into an empty build folder; SIGNOFF PASS with --release; layouts byte for byte those of release 1.3; scan capture passes
release_1.4,3d2641d,rpu_top,signoff,90.5,0.0,3.3,,0,6511.1,release 1.4: same run; SIGNOFF PASS with --release; GDS SHA-256 that of release 1.3; scan capture 64 patterns none differ; scan_en timed in shift
scan_capture_even,119b9d4,rpu_lane,scan capture,,,,,,,last run at even odds: 32 core patterns none differ; 5545 of 68384 cell bits changed (8.1%); moved D shows in 3 of 32 patterns and tied gate in 7; lane GDS that of release 1.4
scan_capture_even,119b9d4,rpu_top,scan capture,,,,,,,same run: none differ; core 113760 of 1305280 bits changed (8.7%) and ring 1255 of 4288 (29.3%); ring cell on core_clk in 6 of 16 patterns; top GDS not that of release 1.4
scan_capture_weighted,99ed669,rpu_lane,scan capture,,,,,,,weighted draws (reset and stall active in 1 pattern of 8): none differ; 7324 of 68384 bits changed (10.7%); moved D in 15 of 32 patterns and tied gate in 15; reset register lookup fails on a renamed register
scan_capture_weighted,99ed669,rpu_top,scan capture,,,,,,,same run and build as scan_capture_even: none differ; core 173620 of 1305280 bits changed (13.3%) and ring 1042 of 4288 (24.3%); ring cell on core_clk in 6 of 16 patterns
rebuild_1.4,d7eae33,rpu_top,final,48.9,0.0,14.6,,,6540.7,release 1.4 rebuilt on this machine: the recovery ran beside other layout runs and gave another layout (SLVT 9.9%); the recovery run again from the same ECO database gave the release's 6511.1 um2 8.7% and GDS SHA-256
clock_run_a,scratch after d7eae33,rpu_top,cts,,,,,,,SRAM buffers beside the tree driver with push 1 ps and a 15 to 90 ps range: SRAM misses 10 to 35 ps at placement
clock_run_b,scratch after d7eae33,rpu_top,grt,,,,,,,range 160 ps and eight sizes: top registers 334.4 to 396.9 at SS (74.0 ps spread for release 1.4 at the same stage); latest behind a gate 153 um from its registers
clock_run_c,scratch after d7eae33,rpu_top,grt,,,,,,,clock gates moved to their registers: spread 55.2 ps at SS
clock_run_d,scratch after d7eae33,rpu_top,grt,55.6,0.0,6.0,,,,gate groups beyond 12 ps of the median get branches: spread 42.9 ps at SS; SRAM pin slews to 97 ps
clock_run_e,scratch after d7eae33,rpu_top,trim,,,,,,,SRAM sizes BUFx8 up with slew 90 ps and push 1.5 ps: spread 38.5 ps at global route; SRAMs -44.7 to +11.5 ps as routed and -21.9 to +2.6 after a size trim; a pin slew of 111 ps after a resize
clock_run_f,scratch after d7eae33,rpu_top,cts,,,,,,,SRAM buffers beside the pin with push 3 ps: no net within reach for window 1 bank 3
clock_run_g,6bc21e2,rpu_top,final,84.8,0.0,4.5,,,6534.6,SRAM push 6 ps within the gates' window: spread 28.1 ps and skew 39.6 ps at SS; SRAMs -18.1 to +6.2 ps at SS; 1383 hold buffers; strict flat hold -2.6 SS -4.1 FF; the same layout as the release
clock_run_h,scratch after 6bc21e2,rpu_top,final,,,,,,,ECO SRAM hold margin 28 ps on run G's trim database: strict FF -3.5 ps; 1486 hold buffers (cap 1485); dropped
release_1.5,b05fa9d,rpu_lane,signoff,51.3,0.0,1.4,,0,1642.4,release 1.5: make signoff then make handoff from a clean clone into an empty build folder; SIGNOFF PASS with --release; layout byte for byte that of release 1.4
release_1.5,b05fa9d,rpu_top,signoff,87.2,0.0,4.0,,0,6534.6,release 1.5: same run; SIGNOFF PASS with --release; spread 28.1 ps and skew 39.6 ps at SS; SRAMs -18.1 to +6.2 ps at SS; 1383 hold buffers; SLVT 8.6%; power 134.08 mW; strict flat -2.6 SS -4.1 FF
mend_check,ba887bb,rpu_top,trim,,,,,,,the launch-register procedure and comment mend rerun on a copy of the release 1.5 build: lane ECO database and top cts.def and trim.def byte for byte those of the release
context_flat,946af12,rpu_top,flat,13.9,0.0,1.1,,,,"flat on the context SPEFs of the f3ea8fa build (each lane under the top's M6 to M9 wires, the top over the lanes' M4 to M6): windowed setup SS 15.0 to 13.9, windowed hold FF 1.1 unchanged, top's own windowed hold FF 2.5 to 1.7; lanes +1.75 to +2.95% wire capacitance, top +0.47%; all 8 runs PASS"
release_1.6,4320f16,rpu_lane,signoff,51.3,0.0,1.4,,0,1642.4,release 1.6: make signoff then make handoff from a clean clone into an empty build folder; SIGNOFF PASS with --release; layout byte for byte that of release 1.4
release_1.6,4320f16,rpu_top,signoff,88.2,0.0,4.5,,0,6539.4,"release 1.6: same run; SIGNOFF FAIL with --release on the design check's bench/runs (14 runs, at most 12), SIGNOFF OPEN without; spread 31.8 ps and skew 43.8 ps at SS; SRAMs -16.5 to +5.7 ps at SS; 1593 hold buffers (cap 1485); SLVT 6.9%; power 134.18 mW; strict flat -1.5 SS -7.2 FF; mutants 29/30 and 19/20"
rebuild_1.5,f3ea8fa,rpu_top,final,,,,,,,"release 1.5 layout built again (make lane-route top-route) for the hold buffer comparison: top GDS 9db74e55 again; 1383 hold buffers in 894 chains by the mended count"
release_1.7,ad9a515,rpu_lane,signoff,51.3,0.0,1.4,,0,1642.4,release 1.7: make signoff then make handoff from a clean clone into an empty build folder; SIGNOFF PASS with --release; layout byte for byte that of release 1.4
release_1.7,ad9a515,rpu_top,signoff,88.2,0.0,4.5,,0,6539.4,"release 1.7: same run; SIGNOFF PASS with --release, the design check at 12 runs holding the 14 tests; layout byte for byte that of release 1.6; 1593 hold buffers (cap 1485); strict flat -1.5 SS -7.2 FF; mutants 29/30 and 19/20"
release_1.8,66bc30f,rpu_lane,signoff,51.3,0.0,1.4,,0,1642.4,release 1.8: make signoff then make handoff from a clean clone into an empty build folder; SIGNOFF PASS with --release; layout byte for byte that of release 1.4
release_1.8,66bc30f,rpu_top,signoff,88.2,0.0,4.5,,0,6539.4,"release 1.8: same run; SIGNOFF PASS with --release; layout byte for byte that of release 1.6; make bench-cases passed on the turns case; 1593 hold buffers (cap 1485); strict flat -1.5 SS -7.2 FF; mutants 29/30 and 19/20"
