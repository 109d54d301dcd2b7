Release 1.1
===========

Release 1.1 is commit 497a2b9. A clean clone of it, with ``build/``
linked to an empty folder, ran ``make signoff`` and then ``make handoff``
once, on the 15-core machine with 8 layout threads. ``make signoff`` exited
0 after 43 minutes and ``make handoff`` exited 0 after 7 minutes.
The clone stood beside the locked limits, so sign-off's ``lock`` check
compared them. The DEF, GDS and netlists of both levels came out byte for
byte those of the runs with ``--record`` that wrote ``runs/signoff.csv``
for this commit (same SHA-256).

Release 1.1 changes layouts, not RTL: crosstalk is analysed by timing
windows and closed at both levels (``runs/crosstalk_windows.rst``).

First attempt
-------------

The first clean clone, of commit 97f7bba, did not release:

.. code-block:: text

   SIGNOFF FAIL rpu_top (not signed off): 27 passed; failed: placement, lvs, record
     fail taps: 216 cells lie on a well with no tap cell (LEF class CORE WELLTAP):
       FILLER_0_2350 at (126.9, 77.76), ... and 211 more
     fail wells: 11 n-wells reach no tap (fill every row): 129.816,78.03 um, ...
     fail cell_area_um2: 7635.2, recorded as 6949.2 (within 139)
     fail setup_slack_ns: 0.059523, recorded as 0.035837 (within 0.0182)
     fail wire_length_um: 8.5096e+05, recorded as 7.7629e+05 (within 1.55e+04)
   the command failed, but without 'holds no PASS or OPEN line':
   FAIL guard: guard-open left build/guard/open_report.txt from before this run
   Error: handoff.tcl, 34 the timing tool has no crosstalk analysis by timing windows

The lane passed with ``--release``. The ECO's legalization released every
cell in the LOCKED state after each round, and the database keeps the tap
cells' FIXED as LOCKED, so a later round's legalizer moved 132 taps out of
the two P1 fences and left wells there with no tap (release 1.0 had one
ECO round and nearly empty fences, so it never showed). Commit 010d74e
releases only the cells that the round locked; the guard's bad case wrote
its report within the second of its start stamp, and now waits a second;
commit 5bdee8a runs the hand-off views with the timing hook. On the new
ECO the windowed analysis still met every target (flat SS func setup
+17.3 ps against +9.4 ps before), and whole sign-off runs with
``--record`` passed at both levels and renewed ``runs/signoff.csv``
(commit 497a2b9).

Sign-off
--------

.. code-block:: text

   figures: synth_cells=9064 die_area_um2=2821.1 core_area_um2=2700.6 cell_area_um2=1753
     wire_length_um=47745 power_mw=2.575 period_ns=0.909 setup_slack_ns=0.064796
     hold_slack_ns=0.006713 timed_endpoints=8630 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS rpu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: bench_pixels_per_kilocycle=1000 synth_cells=33439 die_area_um2=1.0093e+05
     core_area_um2=31054 cell_area_um2=7672.1 wire_length_um=8.5151e+05 power_mw=140.55
     period_ns=0.909 setup_slack_ns=0.05783 hold_slack_ns=0.009731 timed_endpoints=40726
     exceptions=10 excepted_endpoints=196 max_delays_ns=0.909
   SIGNOFF PASS rpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   rpu_lane ir drop/VDD 0.235 % (at most 1), drop/VSS 0.21429 % (at most 1)
   rpu_top ir drop/VDD 1.0364 % (at most 2), drop/VSS 1.0153 % (at most 2)
   rpu_top routing: 0 of 60139 signal nets open, 0 violations, 0 shorts

Own checks
----------

.. code-block:: text

   PASS clock at ss: 40800 clock pins, insertion 339.4 to 398.3 ps, skew 58.9 ps
   PASS level figures
   PASS flat timing SS func
   PASS flat timing SS func, bound
   FAIL flat timing SS func, strict: hold WNS -13.3 ps, TNS -39.9 ps over 7 endpoints, 7 of them launched at ports
   PASS flat timing SS func, windowed
   PASS flat timing SS shift
   PASS flat timing SS shift, bound
   FAIL flat timing SS shift, strict: hold WNS -13.3 ps, TNS -39.9 ps over 7 endpoints, 7 of them launched at ports
   PASS flat timing SS shift, windowed
   PASS flat timing FF func
   PASS flat timing FF func, bound
   FAIL flat timing FF func, strict: hold WNS -8.8 ps, TNS -34.1 ps over 7 endpoints, 5 of them launched at ports; plane bus P0 to P1 east hold -6.2 ps
   PASS flat timing FF func, windowed
   PASS flat timing FF shift
   PASS flat timing FF shift, bound
   FAIL flat timing FF shift, strict: hold WNS -8.8 ps, TNS -34.1 ps over 7 endpoints, 5 of them launched at ports; plane bus P0 to P1 east hold -6.2 ps
   PASS flat timing FF shift, windowed
   PASS level timing rpu_lane SS func      (and SS shift, FF func, FF shift)
   PASS level timing rpu_top SS func       (and SS shift, FF func, FF shift)
   PASS flat timing of rpu_top
   PASS worst paths rpu_lane SS            (and rpu_lane FF, rpu_top SS, rpu_top FF)
   PASS scan shift rpu_lane: 2 of 2 chains
   PASS scan shift rpu_top: 40 of 40 chains
   PASS reset check rpu_lane: every control output known from the fourth edge after reset
   PASS reset check rpu_top: every control output known from the fourth edge after reset
   PASS make calls: the dry run names no undefined variable

The plain and windowed readings are judged and the strict and bound
readings only reported, so the four strict FAIL lines are reports of a
listed weakness, and ``flat timing of rpu_top`` passes. The reset lines
stand for six runs (lane, top, top with the ring's reset released first, on
the netlists and on the RTL). Every bad input of the checks was caught:

.. code-block:: text

   caught as expected: FAIL skew 452.1 ps, over 100 ps
   caught as expected: FAIL bad: 3 of 4 standard cells are SLVT, 75.0% against 35%
   caught as expected: FAIL hold buffers: no hold buffer in tests/cases/lane_no_holds.v
   caught as expected: FAIL rpu_lane: outline 50.000 x 50.000 um is not 1:2
   caught as expected: FAIL rpu_top: outline 385.776 x 226.800 um is 1.70:1, not about 2:1
   caught as expected: Error: abstract_bad.tcl, 1 the lane has signal wires on M6, which its abstract leaves open
   caught as expected: FAIL stall into g_lane[5].u_lane setup -52.1 ps
   caught as expected: FAIL stall into g_lane[5].u_lane setup -133.5 ps
   caught as expected: FAIL parasitics: g_lane[7].u_lane has no parasitics file
   caught as expected: FAIL SS func stall into lane 5 setup -52.1 ps
   caught as expected: FAIL SS func windowed stall into lane 5 setup -133.5 ps
   caught as expected: FAIL flat timing document: build/flat/bad/flat_timing_ss_func_plain.txt: lanes [7] missing
   caught as expected: FAIL scan shift rpu_lane: 1 of 2 chains wrong
   caught as expected: FAIL scan shift rpu_lane: 1 of 2 chains wrong
   caught as expected: FAIL reset check rpu_lane: 3 outputs unknown after reset
   caught as expected: FAIL reset check rpu_lane: 3 outputs unknown after reset
   caught as expected: FAIL guard: reset-x-rtl did not write build/guard/bad/rtl/rpu_lane_reset_x.log in this run
   caught as expected: FAIL guard: build/guard/open_report.txt holds no PASS or OPEN line
   caught as expected: tests/cases/make_misspelt_call.mk:4: warning: undefined variable 'flat_evn'

Reports
-------

The two reports in the hand-off, committed as generated in this run; both
name commit 497a2b9 as that of the layouts they timed:

.. code-block:: text

   doc/flat_timing.rst   PASS flat timing of rpu_top
     func SS  plain +70.0 / +23.0, windowed +17.3 / +19.4, strict +13.1 / -13.3, bound +58.3 / +22.7 ps
     func FF  plain +212.8 / +6.8, windowed +160.6 / +6.2, strict +174.9 / -8.8, bound +198.8 / +6.6 ps
   doc/clock_report.rst  PASS: SS 339.4 to 398.3 ps, skew 58.9 ps; FF 202.0 to 237.6 ps, skew 35.6 ps

Hand-off
--------

.. code-block:: text

   PASS scan description: 2 lane chains, 40 top chains, 40924 flops at the top
   PASS hand-off check of build/handoff: 351 ports in the netlist and the LEF;
     arcs of 351 pins at SS; arcs of 351 pins at FF; rpu_lane_func.sdc on rpu_lane.v;
     rpu_lane_shift.sdc on rpu_lane.v; rpu_top_func.sdc on rpu_top.v; rpu_top_shift.sdc on rpu_top.v
   PASS handoff manifest: 19 files, layouts of 497a2b98886c, HEAD 497a2b98886c,
     working tree not clean (7 files modified or untracked)

The seven files are the two reports that the run wrote, the four pictures
(``make images routed-images``, drawn from the release build between
``make signoff`` and ``make handoff`` and committed since), and the floorplan
check's new bad case, copied into the clone to try it; no target of the
release commit reads it. The timing views of both levels were written one
corner a session, under the windowed analysis. The manifest's checksums of
the GDS:

=============  ===========  ================================================================
file           bytes        SHA-256
=============  ===========  ================================================================
rpu_lane.gds   14,006,984   148ba892410e0f47b3db5cfc93459bc1bbb61b3711ff7ca80b902edb165ee0ee
rpu_top.gds    110,559,316  db183ec66169542f715fa1eff71155ea5accd34cd9fb9389095c657c81da5c67
=============  ===========  ================================================================

Pictures
--------

``doc/images/`` holds the lane and the top after placement and after
routing, drawn from this build. The top's placed picture now shows the
2:1 top; the 1.70:1 picture of earlier commits is not kept.

Before and after
----------------

Release 1.0 against release 1.1, setup / hold in ps. The flat and alone
figures of release 1.0 come from ``runs/flat_timing_release_1.0.rst``
(flat timing of commit c266e36 on the layouts of 20ae886), those of 1.1
from ``doc/flat_timing.rst`` of this run; sign-off's from each release's
run.

=======================  ========  ================  ================
what                     corner    release 1.0       release 1.1
=======================  ========  ================  ================
flat, plain              SS        +28.4 / +22.9     +70.0 / +23.0
flat, plain              FF        +221.5 / +6.2     +212.8 / +6.8
flat, windowed           SS        -112.5 / -10.8    +17.3 / +19.4
flat, windowed           FF        +143.3 / -7.0     +160.6 / +6.2
flat, strict             SS        -22.7 / -19.0     +13.1 / -13.3
flat, strict             FF        +167.9 / -10.7    +174.9 / -8.8
flat, bound              SS        +4.4 / +18.8      +58.3 / +22.7
flat, bound              FF        +187.7 / +5.9     +198.8 / +6.6
lane alone, plain        SS        +76.4 / +9.5      +61.4 / +9.3
lane alone, plain        FF        +291.3 / +6.2     +281.4 / +6.8
lane alone, windowed     SS        +14.0 / +1.5      +4.9 / +3.1
lane alone, windowed     FF        +271.7 / +4.1     +258.1 / +6.2
lane alone, strict       SS        +58.2 / -11.1     +27.2 / -7.3
lane alone, strict       FF        +282.2 / +2.2     +273.8 / +4.3
lane alone, bound        SS        +74.3 / +7.5      +38.3 / +7.2
lane alone, bound        FF        +290.8 / +6.0     +280.0 / +6.6
top alone, plain         SS        +28.4 / +25.2     +45.3 / +30.1
top alone, plain         FF        +227.6 / +8.8     +206.9 / +10.3
top alone, windowed      SS        -132.9 / -11.9    +1.1 / +26.3
top alone, windowed      FF        +130.6 / -7.7     +147.6 / +8.2
top alone, strict        SS        -22.7 / -13.1     -13.1 / +7.9
top alone, strict        FF        +175.5 / -15.0    +171.2 / -6.9
top alone, bound         SS        +4.4 / +24.8      +32.1 / +30.1
top alone, bound         FF        +195.3 / +5.9     +195.1 / +9.4
sign-off, lane           SS / FF   +80.2 / +5.6      +64.8 / +6.7
sign-off, top            SS / FF   +35.8 / +9.1      +57.8 / +9.7
=======================  ========  ================  ================

All in func mode; shift mode has the same hold and more setup
(``doc/flat_timing.rst``). The lane's windowed and bound setup fell because
the lane's ECO now repairs under the windowed analysis and was judged
against it; every lane figure stays met.

Hold buffers, counted by ``scripts/hold_buffers.py`` on each final netlist
(by the first pin past each chain of hold buffers; a chain can reach pins of
more than one kind) and by stage from the layout logs (the buffers that
each stage's repair inserted). Release 1.0's figures come from a rebuild of
commit 20ae886 in this session (``make rpu_top-final``), whose layouts the
scripts read:

========================  ===========  ===========
hold buffers              release 1.0  release 1.1
========================  ===========  ===========
top, all                  10,440       14,012
top, after the tree       6,277        4,176
top, at global route      2,349        3,306
top, in the ECO           1,820        6,535
top, before scan inputs   3,843        4,379
top, before data pins     915          1,520
top, before logic         526          736
top, before SRAM pins     5            10
top, before clock gates   1            6
top, before lane pins     1            1
lane, all                 1,063        1,312
lane, after the tree      942          897
lane, at global route     121          118
lane, in the ECO          0            297
lane, before scan inputs  1,008        1,146
lane, before data pins    55           166
========================  ===========  ===========

The stage counts add up to more than the netlist holds where a later
repair removed buffers (top at 1.1: 14,017 inserted, 14,012 left).

==============================  =================  =================
layout                          release 1.0        release 1.1
==============================  =================  =================
cells, lane / top               11,920 / 49,744    12,162 / 57,019
cell area, lane / top (um2)     1,738.9 / 6,949.2  1,753.0 / 7,672.1
wire, lane / top (um)           48,225 / 776,293   47,745 / 851,509
power, lane / top (mW)          2.553 / 137.88     2.575 / 140.55
SLVT share, lane / top          4.7% / 19.1%       7.1% / 27.2%
routing violations, lane / top  0 / 0              0 / 0
clock insertion at SS (ps)      337.4 to 400.9     339.4 to 398.3
skew at SS / FF (ps)            63.5 / 38.7        58.9 / 35.6
==============================  =================  =================

Cells are those of ``build/*/reports/final_figures.txt``; the rest come
from sign-off's figures, the clock report and ``make level-figures``.

Not in this run: glitches caused by crosstalk, the IR drop with the chip's
bump map, and capture through the scan chains, which the README lists as
left for later. The strict reading of crosstalk is reported, not judged,
and is listed as a weakness in the README.
