Release 1.3
===========

Release 1.3 is commit f70e799. A clean clone of it, with ``build/`` linked
to an empty folder, ran ``make signoff`` and then ``make handoff`` once, on
the 15-core machine with 8 layout threads. ``make signoff`` exited 0 after
34 minutes and ``make handoff`` exited 0 after 4 minutes. The clone stood
beside the locked limits and the locked testbench, so sign-off's ``lock``
check compared them. The DEF, GDS, netlists and wires of both levels came
out byte for byte those of the build on which the runs with ``--record``
wrote ``runs/signoff.csv`` for this commit (same SHA-256). The lane came
out byte for byte that of release 1.2 (DEF, GDS, netlist, abstract and
timing views). Release 1.2 (commit 589dea2) was not rebuilt; this release
left the locked files as they were.

Release 1.3 changes layouts, not RTL. Each SRAM's clock pin is now hung on
the net of the top's clock tree, with the buffer size, whose arrival puts
it just before the registers that write it, the ECO adds hold margins at
the ends whose two clocks part near the root, and the threshold recovery
takes more passes (``runs/sram_clock.rst``). The restitch no longer
reconnects the chains' ends.

Sign-off
--------

.. code-block:: text

   figures: synth_cells=9064 die_area_um2=2821.1 core_area_um2=2700.6 cell_area_um2=1642.4
     wire_length_um=43878 power_mw=2.3997 period_ns=0.909 setup_slack_ns=0.051325
     hold_slack_ns=0.001387 timed_endpoints=8630 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS rpu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: bench_pixels_per_kilocycle=1000 synth_cells=33604 die_area_um2=1.0093e+05
     core_area_um2=31054 cell_area_um2=6511.1 wire_length_um=7.7826e+05 power_mw=134.1
     period_ns=0.909 setup_slack_ns=0.090509 hold_slack_ns=0.003315 timed_endpoints=40726
     exceptions=10 excepted_endpoints=196 max_delays_ns=0.909
   SIGNOFF PASS rpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   rpu_lane ir drop/VDD 0.21214 % (at most 1), drop/VSS 0.20114 % (at most 1)
   rpu_top ir drop/VDD 1.0263 % (at most 2), drop/VSS 1.0084 % (at most 2)

Own checks
----------

.. code-block:: text

   PASS clock at ss: 40800 clock pins, insertion 311.2 to 388.7 ps, skew 77.5 ps
   PASS level figures
   PASS flat timing SS func
   PASS flat timing SS func, bound
   FAIL flat timing SS func, strict: hold WNS -1.8 ps, TNS -1.8 ps over 1 endpoints, 0 of them launched at ports
   PASS flat timing SS func, windowed
   PASS flat timing FF func
   PASS flat timing FF func, bound
   FAIL flat timing FF func, strict: hold WNS -1.2 ps, TNS -36.1 ps over 118 endpoints, 0 of them launched at ports
   PASS flat timing FF func, windowed
                                           (shift mode: the same lines)
   PASS level timing rpu_lane SS func      (and SS shift, FF func, FF shift)
   PASS level timing rpu_top SS func       (and SS shift, FF func, FF shift)
   PASS flat timing of rpu_top
   PASS worst paths rpu_lane SS            (and rpu_lane FF, rpu_top SS, rpu_top FF)
   PASS power split: rpu_top 122.74 mW (own cells 17.43, 16 lanes 74.01, 10 SRAMs 31.18), rpu_lane 4.626 mW
   PASS scan shift rpu_lane: 2 of 2 chains
   PASS scan shift rpu_top: 40 of 40 chains
   PASS reset check rpu_lane: every control output known from the fourth edge after reset
   PASS reset check rpu_top: every control output known from the fourth edge after reset
   PASS make calls: the dry run names no undefined variable

The plain and windowed readings are judged and the strict and bound
readings only reported. The bound reading now passes everywhere, and the
two strict FAIL lines are the listed weakness below. The reset lines stand
for six runs. Every bad input of the checks was caught, the four new ones
among them:

.. code-block:: text

   caught as expected: FAIL port budgets: core_clk counts from g_lane[11].u_lane/u_store.g_bank[1].g_group[3].state[0][1]$_DFFE_PP_/CLK, a register of lane g_lane[11].u_lane
   caught as expected: FAIL the port budgets of the SS func run count from a register inside a lane
   caught as expected: FAIL flat timing document: build/flat/bad/flat_budget_missing.txt: no port budget register of core_clk
   caught as expected: FAIL flat timing document: build/flat/bad/alone_timing_top_ss_func.txt: the line of paths into the SRAMs is missing
   caught as expected: FAIL flat timing document: git status: fatal: not a git repository: 'build/flat/bad/no_repository'

The case of an SRAM clocked 30 ps late belongs to ``make
check-clock-report-bad``, which ``make signoff`` does not run. It was run
on the candidate build whose layouts this release reproduced, and caught:

.. code-block:: text

   caught as expected: FAIL ss: SRAM u_texel_store.g_window[0].g_bank[1].u_sram.u_macro clock at 357.0 ps, 17.6 ps after its earliest launch register, over 10 ps

Reports
-------

The two reports in the hand-off, committed as generated in this run; both
name commit f70e799 as that of the layouts they timed. The flat timing
report found the working tree clean. The clock report, written after it,
found it different only in that report.

.. code-block:: text

   doc/flat_timing.rst   PASS flat timing of rpu_top
     func SS  plain +47.1 / +14.6, windowed +14.8 / +7.2, strict +33.4 / -1.8, bound +45.5 / +12.3 ps
     func FF  plain +228.0 / +2.5, windowed +201.0 / +1.1, strict +186.4 / -1.2, bound +203.5 / +2.2 ps
   doc/clock_report.rst  PASS: SS 311.2 to 388.7 ps, skew 77.5 ps; FF 186.9 to 233.6 ps, skew 46.7 ps

Hand-off
--------

.. code-block:: text

   PASS scan description: 2 lane chains, 40 top chains, 40924 flops at the top
   PASS hand-off check of build/handoff: 351 ports in the netlist and the LEF;
     arcs of 351 pins at SS; arcs of 351 pins at FF; rpu_lane_func.sdc on rpu_lane.v;
     rpu_lane_shift.sdc on rpu_lane.v; rpu_top_func.sdc on rpu_top.v; rpu_top_shift.sdc on rpu_top.v
   PASS handoff manifest: 19 files, layouts of f70e799, HEAD f70e7993c91a, working tree
     different from the checked-out commit only in the generated documents
     doc/clock_report.rst and doc/flat_timing.rst, so the layouts' sources were those of the commit

The pictures in ``doc/images/`` were drawn from this build (``make images
routed-images``) after ``make handoff``; only the top's routed picture
changed. The manifest's checksums of the GDS:

=============  ===========  ================================================================
file           bytes        SHA-256
=============  ===========  ================================================================
rpu_lane.gds   13,062,506   eb8ef8b6c0f44ea5718eb9e581071652db08614021b0a48899050a6a111fa0da
rpu_top.gds    97,812,422   f364ce6e715298adc1710ea982d8537983a5516c1c600d3f5277ab608474413e
=============  ===========  ================================================================

Before and after
----------------

Release 1.2 against release 1.3, setup / hold in ps, func mode. Both come
from ``doc/flat_timing.rst`` and sign-off of their release runs.

=======================  ========  ================  ================
what                     corner    release 1.2       release 1.3
=======================  ========  ================  ================
flat, plain              SS        +47.1 / +14.0     +47.1 / +14.6
flat, plain              FF        +238.2 / +2.5     +228.0 / +2.5
flat, windowed           SS        +15.0 / +8.4      +14.8 / +7.2
flat, windowed           FF        +184.8 / +1.1     +201.0 / +1.1
flat, strict             SS        +43.0 / -5.8      +33.4 / -1.8
flat, strict             FF        +205.7 / -22.7    +186.4 / -1.2
flat, bound              SS        +45.5 / +10.5     +45.5 / +12.3
flat, bound              FF        +211.4 / -7.6     +203.5 / +2.2
top alone, plain         SS        +87.4 / +14.0     +88.3 / +14.6
top alone, plain         FF        +238.2 / +4.0     +228.0 / +4.5
top alone, windowed      SS        +28.9 / +6.6      +35.2 / +5.1
top alone, windowed      FF        +171.0 / +2.4     +190.5 / +2.6
top alone, strict        SS        +55.3 / -5.8      +34.6 / -1.8
top alone, strict        FF        +205.6 / -22.7    +190.9 / -1.2
top alone, bound         SS        +63.6 / +10.5     +59.1 / +12.3
top alone, bound         FF        +211.9 / -7.6     +204.5 / +2.6
sign-off, top            SS / FF   +87.5 / +3.3      +90.5 / +3.3
=======================  ========  ================  ================

The lane alone and its sign-off are those of release 1.2. Into the SRAMs,
the top alone now reads, setup / hold: SS strict +84.9 / +38.8 and bound
+92.5 / +71.8, FF strict +416.7 / +3.2 and bound +422.7 / +25.4.

The strict reading by class, hold in ps (the flat timing report gives
setup too):

============  ===============  ===============
class         release 1.2      release 1.3
              SS / FF          SS / FF
============  ===============  ===============
plane bus     +53.5 / +22.7    +55.4 / +22.6
stall         +220.8 / +113.8  +208.4 / +111.3
scan hops     -5.8 / -6.7      +8.1 / -1.2
input ports   +6.0 / -1.4      +26.3 / +5.0
output ports  +74.2 / +30.8    +73.2 / +25.3
into SRAMs    -2.4 / -22.7     +38.8 / +3.2
whole design  -5.8 / -22.7     -1.8 / -1.2
============  ===============  ===============

Every class that missed at release 1.2 misses by less or meets, and every
class that met still meets. Some figures that meet are lower: the input
ports' setup at SS fell from +65.7 to +33.4 ps under the strict reading
because their hold margin pads them, and the stall's from +235.8 to
+214.7 ps.

SRAM clocks against the earliest register that launches into them, from
``doc/clock_report.rst`` (release 1.2's from the same script on its
layouts, ``runs/sram_clock.rst``):

=====================  ================  ================
figure                 release 1.2       release 1.3
=====================  ================  ================
SS, SRAM minus         +25.2 to +45.8    -27.9 to -1.1
earliest
FF, SRAM minus         +13.0 to +22.0    -20.4 to -1.0
earliest
insertion at SS        330.8 to 383.5    311.2 to 388.7
skew at SS             52.7              77.5
insertion at FF        197.3 to 228.8    186.9 to 233.6
skew at FF             31.5              46.7
=====================  ================  ================

Hold buffers, by ``scripts/hold_buffers.py`` on each final netlist and by
stage from the layout logs:

========================  ===========  ===========
hold buffers              release 1.2  release 1.3
========================  ===========  ===========
top, all                  990          1,325
top, after the tree       593          391
top, at global route      39           161
top, in the ECO           359          773
top, before scan inputs   86           216
top, before data pins     205          225
top, before logic         130          109
top, before SRAM pins     7            6
lane, all                 29           29
========================  ===========  ===========

Of the top's, 414 are HB1xp67, 342 HB2xp67, 341 HB3xp67 and 116 HB4xp67;
the rest are BUFx2 and BUFx4, all LVT. They form 796 chains.

Power at sign-off's corner (TT) on the top's workload, in mW; the top's
own cells are its total less the macros (the lanes at their own run's
power and the SRAMs):

=============================  ===============  ===============
power at sign-off              release 1.2      release 1.3
=============================  ===============  ===============
lane, total                    2.400            2.400
top with lanes and SRAMs       134.34           134.10
top's own cells                20.91            20.66
top's clock network            4.77             4.79
=============================  ===============  ===============

==============================  =================  =================
layout                          release 1.2        release 1.3
==============================  =================  =================
top cells after routing         43,904             42,823
top cell area (um2)             6,656.5            6,511.1
top SLVT share                  5.9%               8.7%
top wire length (um)            779,652            778,260
top threshold recovery          9,521 swapped      10,946 swapped
                                (27.5% to 5.9%)    (34.3% to 8.7%)
==============================  =================  =================

The top's SLVT share rose from 5.9 to 8.7% (10% allowed): the ECO left
more SLVT cells once the SRAMs clocked early, and the recovery's floors
keep what the windowed reading needs.

What was not run
----------------

Release 1.2 was not rebuilt. The windowed and plain figures of release 1.2
in the tables come from its record. Capture through the scan chains, the
chip's real bump map and glitches from crosstalk stay outside the checks.
