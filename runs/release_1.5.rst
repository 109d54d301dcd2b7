Release 1.5
===========

Release 1.5 is commit b05fa9d. A clean clone of it, with ``build/`` linked
to an empty folder, ran ``make signoff`` and then ``make handoff`` once, on
the 15-core machine with 8 layout threads. ``make signoff`` exited 0 after
86 minutes and ``make handoff`` exited 0 after 9 minutes. Other layout
and timing runs shared the cores for most of that time, so the times are
longer than the machine needs. The clone stood beside the locked limits and the locked
testbench, so sign-off's ``lock`` check compared them.

Release 1.5 changes the top's layout and leaves the lane's. What changed:

* the top's clock tree (``runs/clock_tree.rst``): clock gates stand at the
  middle of their registers before the tree is built; the 13 gates whose
  registers came out more than 12 ps before the top's median register, and
  every SRAM, hang on the tree through a buffer of their own on a net
  picked with the timer, which may push the net's other sinks later only
  within a bound; a stage between routing and the ECO trims the SRAM
  clocks on the extracted wires by the buffer's size or net;
* the SRAM launch registers are found by one procedure that the clock
  report, the clock tree stage and the trim share;
* the ECO's rerouting is a procedure that the trim uses too;
* the scan capture bench draws the reset and stall registers and inputs
  active in one pattern of eight (``runs/scan_capture.rst``);
* ``make signoff`` runs the clock report's faulty inputs;
* the flat timing document says that the strict reading credits no common
  clock path on paths from input ports.

The RTL, the constraints and the sign-off configurations are those of
release 1.4. The lane's DEF, GDS, netlist and timing views came out byte
for byte those of release 1.4.

Sign-off
--------

.. code-block:: text

   figures: synth_cells=9064 die_area_um2=2821.1 core_area_um2=2700.6 cell_area_um2=1642.4
     wire_length_um=43878 power_mw=2.3997 period_ns=0.909 setup_slack_ns=0.051325
     hold_slack_ns=0.001387 timed_endpoints=10782 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS rpu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: bench_pixels_per_kilocycle=1000 synth_cells=33604 die_area_um2=1.0093e+05
     core_area_um2=31054 cell_area_um2=6534.6 wire_length_um=7.7925e+05 power_mw=134.08
     period_ns=0.909 setup_slack_ns=0.087203 hold_slack_ns=0.003952 timed_endpoints=47577
     exceptions=9 excepted_endpoints=196 max_delays_ns=0.909
   SIGNOFF PASS rpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's static IR drop is 1.03% on the worse rail (``ir_drop_pct`` of
the report) and the lane's 0.21%. The exceptions and timed endpoints are
those of release 1.4, and the ``record`` check passed at both levels
against ``runs/signoff.csv``, which was not renewed.

Own checks
----------

Every own check passed. The strict reading failed, as it is reported and
not judged, in all four runs:

.. code-block:: text

   PASS clock at ss: 40800 clock pins, insertion 333.4 to 372.9 ps, skew 39.6 ps
   PASS clock at ff: 40800 clock pins, insertion 201.0 to 226.0 ps, skew 25.0 ps
   level         outline (um)  aspect  core (um2) macros in core (um2) cells (um2)   util   SLVT
   rpu_lane      37.584 x 75.060  1.997     2700.6                  0.0      1642.4  60.8%   5.6%
   rpu_top      449.280 x 224.640 2.000    31054.2               4213.4      6534.6  24.3%   8.6%
   FAIL flat timing SS func, strict: hold WNS -2.6 ps, TNS -5.9 ps over 5 endpoints, 0 of them launched at ports
   FAIL flat timing SS shift, strict: hold WNS -5.5 ps, TNS -22.1 ps over 8 endpoints, 3 of them launched at ports
   FAIL flat timing FF func, strict: hold WNS -4.1 ps, TNS -44.6 ps over 126 endpoints, 0 of them launched at ports
   FAIL flat timing FF shift, strict: hold WNS -4.1 ps, TNS -47.4 ps over 129 endpoints, 3 of them launched at ports
   PASS flat timing of rpu_top
   PASS power split: rpu_top 122.28 mW (own cells 17.15, 16 lanes 74.01, 10 SRAMs 31.02), rpu_lane 4.626 mW
   PASS scan capture rpu_lane: 32 patterns, 68384 cell bits and 768 output bits compared, none differ, 0 masked
   PASS scan capture rpu_top: 64 patterns, 2619136 cell bits and 3392 output bits compared, none differ, 0 masked

The clock report's generated table rounds each end before it subtracts,
so it gives 39.5 ps for the skew at SS, where the timer's line gives 39.6
ps. With the weighted draws a capture changed 7,324 of the lane's 68,384
bits (10.7%), 176,956 of the top's 1,305,280 core bits (13.6%) and 710
of its 4,288 ring bits (16.6%).

Every bad input of the checks was caught, the six of the capture check and
now the clock report's two among them:

.. code-block:: text

   caught as expected:   differs at chain 0 position 503: u_read.read_u[9]$_DFF_P_, in 11 of 32 patterns
   caught as expected:   differs at chain 1 position 679: u_read.read_v[10]$_DFF_P_, in 15 of 32 patterns
   caught as expected:   differs at chain 0 position 0: u_eval.plane[70]$_DFF_P_, in 5 of 32 patterns
   caught as expected: FAIL scan capture rpu_lane: 0 registers named rst in the synthesized netlist, where the weighted draws want one of each
   caught as expected:   ring_rst$_DFF_P_ described on core_clk, changed by a ring_clk capture (pattern 2)
   caught as expected: FAIL ss: skew across both levels 475.1 ps (u_texel_store.g_window[1].g_bank[3].u_sram.u_macro/clk to core_rst$_DFF_P_/CLK), over 100 ps
   caught as expected: FAIL SRAM u_texel_store.g_window[0].g_bank[1].u_sram.u_macro clock at 373.3 ps, 21.8 ps after its earliest launch register u_texel_store.g_entry[2].entry[54]$_DFF_P_/CLK, over 10 ps
   caught as expected: FAIL ss: SRAM u_texel_store.g_window[0].g_bank[1].u_sram.u_macro clock at 373.3 ps, 21.8 ps after its earliest launch register, over 10 ps

Hand-off
--------

.. code-block:: text

   PASS hand-off check of build/handoff: 351 ports in the netlist and the LEF; arcs of 351 pins at SS;
     arcs of 351 pins at FF; 2137 scan cells of rpu_lane; 40924 scan cells of rpu_top;
     rpu_lane_func.sdc on rpu_lane.v; rpu_lane_shift.sdc on rpu_lane.v; rpu_top_func.sdc on rpu_top.v;
     rpu_top_shift.sdc on rpu_top.v
   PASS handoff manifest: 21 files, layouts of b05fa9d, HEAD b05fa9dca74c, working tree different from
     the checked-out commit only in the generated documents doc/clock_report.rst and
     doc/flat_timing.rst, so the layouts' sources were those of the commit
   caught as expected: FAIL build/handoff_check/rpu_lane_scan_cells_bad.txt: scan flops of the netlist missing: 1, ...

The two reports in the hand-off are committed as generated in this run,
and name commit b05fa9d as that of the layouts they timed. The routed
picture of the top was drawn again from the same build.

Before and after
----------------

Figures in ps unless named, flat unless named, from the release runs of
each release.

=======================================  =====================  =====================
figure                                   release 1.4            release 1.5
=======================================  =====================  =====================
top registers' spread, SS                56.7                   28.1
skew across both levels, SS / FF         77.5 / 46.7            39.6 / 25.0
insertion at SS                          311.2 to 388.7         333.4 to 372.9
SRAMs against earliest launch, SS        -27.9 to -1.1          -18.1 to +6.2
the same at FF                           -20.4 to -1.0          -8.3 to +5.8
sign-off setup, top                      +90.5                  +87.2
sign-off hold, top                       +3.3                   +4.0
windowed setup / hold, SS                +14.8 / +7.2           +15.0 / +7.2
windowed setup / hold, FF                +201.0 / +1.1          +187.9 / +1.1
top alone windowed hold, FF              +2.6                   +1.8
strict hold, SS / FF                     -1.8 / -1.2            -2.6 / -4.1
strict into SRAMs, SS / FF               +38.8 / +3.2           +27.2 / -4.1
strict input ports hold, SS / FF         +26.3 / +5.0           +10.3 / +3.1
strict scan hops hold, SS / FF           +8.1 / -1.2            +9.5 / -0.6
bound hold, SS / FF                      +12.3 / +2.2           +8.2 / +2.2
hold buffers, top                        1,325                  1,383
SLVT, top                                8.7%                   8.6%
cell area, top (um2)                     6,511.1                6,534.6
power at sign-off, top (mW)              134.10                 134.08
static IR drop, top                      1.03%                  1.03%
=======================================  =====================  =====================

The lane's figures are those of release 1.4, since its layout is the same.
Cell area rose 0.4% and power fell, both within 1% of release 1.4.

Three aims of this release are missed and listed in ``tb/pending``, which
the records commit after the release adds, under keys of the project's
own that sign-off does not judge: the three SRAMs outside 0 to 15 ps
before their earliest launch register at SS, the strict reading with the
classes that fell, and the top alone's windowed hold at FF. The strict
reading's worst path at FF runs from the texel FIFO, on tap 2 of the west
trunk, into the texel SRAM in window 1, bank 1, on tap 6 of the east
trunk. The reading takes the two clocks 43.7 ps apart there and credits
11.7 ps of common path, and the ECO's 20 ps margin at the SRAMs no longer
covers it now that the SRAM clocks sit nearer their registers. A run with
28 ps left -3.5 ps and 1,486 hold buffers, one over the cap, so it was
dropped (``runs/clock_tree.rst``, run H). Its worst path at SS
(``u_blend.blend_pixel[12]`` to ``u_pixel_out.g_entry[1].entry[12]``) is a
path inside the top, as at release 1.4.

GDS checksums
-------------

=============  ===========  ================================================================
file           bytes        SHA-256
=============  ===========  ================================================================
rpu_lane.gds   13,062,506   eb8ef8b6c0f44ea5718eb9e581071652db08614021b0a48899050a6a111fa0da
rpu_top.gds    97,438,050   9db74e55341f73ee2a3956bf25faaf12be7e0c267fba9fd1921eacb5fcd024dd
=============  ===========  ================================================================

The lane's GDS keeps release 1.4's SHA-256. The top's changed, because
its clock tree, the repair and ECO around it and the threshold recovery
after it changed.

What was not run
----------------

Release 1.4 was rebuilt from commit d7eae33 on this machine, and its
first top came out different in the threshold recovery (6,540.7 um2 and
9.9% SLVT, with other layout runs sharing the cores); the recovery run
again from the same ECO database gave the release's 6,511.1 um2, 8.7% and
GDS. The cause was not found, and no run repeated the release 1.5 build
under load. Releases 1.0 to 1.3 were not rebuilt. No pattern generator is
installed, so there are no test patterns and no fault coverage figure.
Shift power and its IR drop were not estimated.
