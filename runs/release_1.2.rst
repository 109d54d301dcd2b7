Release 1.2
===========

Release 1.2 is commit 589dea2. A clean clone of it, with ``build/`` linked
to an empty folder, ran ``make signoff`` and then ``make handoff`` once, on
the 15-core machine with 8 layout threads. ``make signoff`` exited
0 after 32 minutes and ``make handoff`` exited 0 after
5 minutes. The clone stood beside the locked limits and the locked
testbench, so sign-off's ``lock`` check compared them. The DEF,
GDS and netlists of both levels came out byte for byte those of the runs
with ``--record`` that wrote ``runs/signoff.csv`` for this commit (same
SHA-256). Releases 1.0 and 1.1 were not rebuilt; their commits still pass
``signoff lock`` against the locked files, which this release left as they
were.

Release 1.2 changes layouts, not RTL. It is the block's first power and
area recovery: the scan chains are ordered by clock arrival once the tree
stands, hold repair pads only the ends that miss, with the kit's LVT delay
cells, each margin is named by the readings that it covers, and a stage
after the ECO swaps SLVT cells back to LVT (``runs/hold_recovery.rst``).

Sign-off
--------

.. code-block:: text

   figures: synth_cells=9064 die_area_um2=2821.1 core_area_um2=2700.6 cell_area_um2=1642.4
     wire_length_um=43878 power_mw=2.3997 period_ns=0.909 setup_slack_ns=0.051325
     hold_slack_ns=0.001387 timed_endpoints=8630 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS rpu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: bench_pixels_per_kilocycle=1000 synth_cells=33604 die_area_um2=1.0093e+05
     core_area_um2=31054 cell_area_um2=6656.5 wire_length_um=7.7965e+05 power_mw=134.34
     period_ns=0.909 setup_slack_ns=0.087535 hold_slack_ns=0.003278 timed_endpoints=40726
     exceptions=10 excepted_endpoints=196 max_delays_ns=0.909
   SIGNOFF PASS rpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   rpu_lane ir drop/VDD 0.21214 % (at most 1), drop/VSS 0.20114 % (at most 1)
   rpu_top ir drop/VDD 1.0271 % (at most 2), drop/VSS 1.0086 % (at most 2)
   rpu_top routing: 0 of 46370 signal nets open, 0 violations, 0 shorts

Own checks
----------

.. code-block:: text

   PASS clock at ss: 40800 clock pins, insertion 330.8 to 383.5 ps, skew 52.8 ps
   PASS level figures
   PASS flat timing SS func
   PASS flat timing SS func, bound
   FAIL flat timing SS func, strict: hold WNS -5.8 ps, TNS -8.2 ps over 2 endpoints, 0 of them launched at ports
   PASS flat timing SS func, windowed
   PASS flat timing FF func
   FAIL flat timing FF func, bound: hold WNS -7.6 ps, TNS -9.7 ps over 3 endpoints, 0 of them launched at ports
   FAIL flat timing FF func, strict: hold WNS -22.7 ps, TNS -169.6 ps over 134 endpoints, 1 of them launched at ports
   PASS flat timing FF func, windowed
                                           (shift mode: the same lines)
   PASS level timing rpu_lane SS func      (and SS shift, FF func, FF shift)
   PASS level timing rpu_top SS func       (and SS shift, FF func, FF shift)
   PASS flat timing of rpu_top
   PASS worst paths rpu_lane SS            (and rpu_lane FF, rpu_top SS, rpu_top FF)
   PASS power split: rpu_top 122.68 mW (own cells 17.55, 16 lanes 74.01, 10 SRAMs 31.01), rpu_lane 4.626 mW
   PASS scan shift rpu_lane: 2 of 2 chains
   PASS scan shift rpu_top: 40 of 40 chains
   PASS reset check rpu_lane: every control output known from the fourth edge after reset
   PASS reset check rpu_top: every control output known from the fourth edge after reset
   PASS make calls: the dry run names no undefined variable

The plain and windowed readings are judged and the strict and bound
readings only reported, so the strict and bound FAIL lines are reports of
a listed weakness, and ``flat timing of rpu_top`` passes. The reset lines
stand for six runs (lane, top, top with the ring's reset released first, on
the netlists and on the RTL). Every bad input of the checks was caught:

.. code-block:: text

   caught as expected: FAIL skew 452.0 ps, over 100 ps
   caught as expected: FAIL bad: 3 of 4 standard cells are SLVT, 75.0% against 35%
   caught as expected: FAIL hold buffers: no hold buffer in tests/cases/lane_no_holds.v
   caught as expected: FAIL rpu_lane: outline 50.000 x 50.000 um is not 1:2
   caught as expected: FAIL rpu_top: outline 385.776 x 226.800 um is 1.70:1, not about 2:1
   caught as expected: Error: abstract_bad.tcl, 1 the lane has signal wires on M6, which its abstract leaves open
   caught as expected: FAIL stall into g_lane[5].u_lane setup -62.6 ps
   caught as expected: FAIL stall into g_lane[5].u_lane setup -122.4 ps
   caught as expected: FAIL parasitics: g_lane[7].u_lane has no parasitics file
   caught as expected: FAIL SS func stall into lane 5 setup -62.6 ps
   caught as expected: FAIL SS func windowed stall into lane 5 setup -122.4 ps
   caught as expected: FAIL flat timing document: build/flat/bad/flat_timing_ss_func_plain.txt: lanes [7] missing
   caught as expected: FAIL scan shift rpu_lane: 1 of 2 chains wrong
   caught as expected: FAIL scan shift rpu_lane: 1 of 2 chains wrong
   caught as expected: FAIL reset check rpu_lane: 3 outputs unknown after reset
   caught as expected: FAIL reset check rpu_lane: 3 outputs unknown after reset
   caught as expected: FAIL guard: reset-x-rtl did not write build/guard/bad/rtl/rpu_lane_reset_x.log in this run
   caught as expected: FAIL guard: build/guard/open_report.txt holds no PASS or OPEN line
   caught as expected: tests/cases/make_misspelt_call.mk:4: warning: undefined variable 'flat_evn'
   caught as expected: FAIL power split: tests/cases/power_top_clock_missing.txt has no Clock row
   caught as expected: FAIL power split: top report lists 15 lanes, not 16

Reports
-------

The two reports in the hand-off, committed as generated in this run; both
name commit 589dea2 as that of the layouts they timed:

.. code-block:: text

   doc/flat_timing.rst   PASS flat timing of rpu_top
     func SS  plain +47.1 / +14.0, windowed +15.0 / +8.4, strict +43.0 / -5.8, bound +45.5 / +10.5 ps
     func FF  plain +238.2 / +2.5, windowed +184.8 / +1.1, strict +205.7 / -22.7, bound +211.4 / -7.6 ps
   doc/clock_report.rst  PASS: SS 330.8 to 383.5 ps, skew 52.7 ps; FF 197.3 to 228.8 ps, skew 31.5 ps

Hand-off
--------

.. code-block:: text

   PASS scan description: 2 lane chains, 40 top chains, 40924 flops at the top
   PASS hand-off check of build/handoff: 351 ports in the netlist and the LEF;
     arcs of 351 pins at SS; arcs of 351 pins at FF; rpu_lane_func.sdc on rpu_lane.v;
     rpu_lane_shift.sdc on rpu_lane.v; rpu_top_func.sdc on rpu_top.v; rpu_top_shift.sdc on rpu_top.v
   PASS handoff manifest: 19 files, layouts of 589dea2233ca, HEAD 589dea2233ca,
     working tree not clean (2 files modified or untracked)

The two files are the reports that the run wrote. The scan description in
the hand-off says that the chain order is new at this release. The
pictures in ``doc/images/`` were drawn from this build (``make images
routed-images``) after ``make handoff``.

The manifest's checksums of the GDS:

=============  ===========  ================================================================
file           bytes        SHA-256
=============  ===========  ================================================================
rpu_lane.gds   13,062,506   eb8ef8b6c0f44ea5718eb9e581071652db08614021b0a48899050a6a111fa0da
rpu_top.gds    97,488,836   82ec6353fca5875eec3b650c58a06f4ea1987ab3d17c895ce0c4ac21818bb159
=============  ===========  ================================================================

Before and after
----------------

Release 1.1 against release 1.2, setup / hold in ps. The release 1.1
figures come from its record (``runs/release_1.1.rst``), those of 1.2 from
``doc/flat_timing.rst`` of this run and from its sign-off.

=======================  ========  ================  ================
what                     corner    release 1.1       release 1.2
=======================  ========  ================  ================
flat, plain              SS        +70.0 / +23.0     +47.1 / +14.0
flat, plain              FF        +212.8 / +6.8     +238.2 / +2.5
flat, windowed           SS        +17.3 / +19.4     +15.0 / +8.4
flat, windowed           FF        +160.6 / +6.2     +184.8 / +1.1
flat, strict             SS        +13.1 / -13.3     +43.0 / -5.8
flat, strict             FF        +174.9 / -8.8     +205.7 / -22.7
flat, bound              SS        +58.3 / +22.7     +45.5 / +10.5
flat, bound              FF        +198.8 / +6.6     +211.4 / -7.6
lane alone, plain        SS        +61.4 / +9.3      +47.1 / +1.6
lane alone, plain        FF        +281.4 / +6.8     +282.6 / +2.5
lane alone, windowed     SS        +4.9 / +3.1       +3.6 / +0.9
lane alone, windowed     FF        +258.1 / +6.2     +264.7 / +1.1
lane alone, strict       SS        +27.2 / -7.3      +42.8 / -13.2
lane alone, strict       FF        +273.8 / +4.3     +274.3 / -0.6
lane alone, bound        SS        +38.3 / +7.2      +45.5 / +0.6
lane alone, bound        FF        +280.0 / +6.6     +282.2 / +2.2
top alone, plain         SS        +45.3 / +30.1     +87.4 / +14.0
top alone, plain         FF        +206.9 / +10.3    +238.2 / +4.0
top alone, windowed      SS        +1.1 / +26.3      +28.9 / +6.6
top alone, windowed      FF        +147.6 / +8.2     +171.0 / +2.4
top alone, strict        SS        -13.1 / +7.9      +55.3 / -5.8
top alone, strict        FF        +171.2 / -6.9     +205.6 / -22.7
top alone, bound         SS        +32.1 / +30.1     +63.6 / +10.5
top alone, bound         FF        +195.1 / +9.4     +211.9 / -7.6
sign-off, lane           SS / FF   +64.8 / +6.7      +51.3 / +1.4
sign-off, top            SS / FF   +57.8 / +9.7      +87.5 / +3.3
=======================  ========  ================  ================

All in func mode; shift mode has the same hold and more setup
(``doc/flat_timing.rst``). The windowed hold at FF, flat and in each level,
now lies a few ps above zero, because the ECO pads only what the judged
readings need. The strict reading, which is not judged, lost 13.9 ps of
hold at FF on the way into the texel SRAMs and gained 7.5 ps at SS, and
the top alone now meets its strict setup at SS. The bound reading, also
reported only, misses hold at FF by 7.6 ps on three ends at the top, the
same texel SRAM write data. Those ends meet the windowed reading with
1.1 ps and more, and the SRAM's clock pin arrives 38.7 to 54.5 ps after
their launch flop's.

Hold buffers, counted by ``scripts/hold_buffers.py`` on each final netlist
(by the first pin past each chain of hold buffers) and by stage from the
layout logs (the buffers that each stage's repair inserted):

========================  ===========  ===========
hold buffers              release 1.1  release 1.2
========================  ===========  ===========
top, all                  14,012       990
top, after the tree       4,176        593
top, at global route      3,306        39
top, in the ECO           6,535        359
top, before scan inputs   4,379        86
top, before data pins     1,520        205
top, before logic         736          130
top, before SRAM pins     10           7
top, before clock gates   6            0
top, before lane pins     1            0
lane, all                 1,312        29
lane, after the tree      897          0
lane, at global route     118          0
lane, in the ECO          297          29
lane, before scan inputs  1,146        6
lane, before data pins    166          23
========================  ===========  ===========

By cell, release 1.1's top used 9,587 BUFx2 and 4,175 BUFx4 and 250 others,
its lane 1,312 BUFx2. Release 1.2's top uses 301 HB3xp67, 232 HB1xp67, 173
HB4xp67, 158 HB2xp67, 84 BUFx2 and 42 BUFx4, all LVT, and its lane 29
HB1xp67. The top's 990 hold buffers form 687 chains, the lane's 29 form 29.

Power at sign-off's corner (TT) on the top's workload, from sign-off's
figures, in mW. Sign-off counts each lane at its own run's power and each
SRAM at the limits' 4 or 6 mW beside its Liberty power, so the top's own
cells are its total less the macros.

=============================  ===============  ===============
power at sign-off              release 1.1      release 1.2
=============================  ===============  ===============
lane, total                    2.575            2.400
lane, internal                 1.709            1.567
lane, switching                0.841            0.812
lane, leakage                  0.025            0.021
lane, clock network            0.563            0.557
top with lanes and SRAMs       140.55           134.34
top's own cells                24.30            20.91
top's own cells, internal      13.53            11.36
top's own cells, switching     10.52            9.43
top's own cells, leakage       0.253            0.118
top's clock network            4.80             4.77
sixteen lanes                  41.20            38.39
ten SRAMs                      75.05            75.04
=============================  ===============  ===============

The project's power split (``make power-split``) reads the layout tool's
report at TT with a vectorless input activity of 0.1, so its figures are
higher than sign-off's, which simulates. On the same two layouts it gives:

=============================  ===============  ===============
power split, vectorless        release 1.1      release 1.2
=============================  ===============  ===============
lane, total                    5.018            4.626
lane, leakage                  0.022            0.018
top's own cells                20.78            17.55
top's own cells, leakage       0.274            0.128
top's clock network            4.22 (20.3%)     4.07 (23.2%)
ten SRAMs                      31.03            31.01
top with its lanes             132.19           122.68
=============================  ===============  ===============

The clock nets below the trunk keep twice the width and spacing: without
them the top's clock network read 4.00 mW against 4.03 mW, and the top
alone missed the windowed setup at SS (``runs/hold_recovery.rst``, run N).

==============================  =================  =================
layout                          release 1.1        release 1.2
==============================  =================  =================
cells, lane / top               12,162 / 57,019    10,821 / 43,904
cell area, lane / top (um2)     1,753.0 / 7,672.1  1,642.4 / 6,656.5
wire, lane / top (um)           47,745 / 851,509   43,878 / 779,652
SLVT share, lane / top          7.1% / 27.2%       5.6% / 5.9%
routing violations, lane / top  0 / 0              0 / 0
clock insertion at SS (ps)      339.4 to 398.3     330.8 to 383.5
skew at SS / FF (ps)            58.9 / 35.6        52.7 / 31.5
IR drop, top VDD / VSS          1.04% / 1.02%      1.03% / 1.01%
==============================  =================  =================

Cells are those of ``build/*/reports/final_figures.txt``; the rest come
from sign-off's figures, the clock report and ``make level-figures``.

Not in this run: glitches caused by crosstalk, the IR drop with the chip's
bump map, and capture through the scan chains, which the README lists as
left for later. The strict reading of crosstalk is reported, not judged,
and is listed as a weakness in the README.
