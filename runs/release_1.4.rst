Release 1.4
===========

Release 1.4 is commit 3d2641d. A clean clone of it, with ``build/`` linked
to an empty folder, ran ``make signoff`` and then ``make handoff`` once, on
the 15-core machine with 8 layout threads. ``make signoff`` exited 0 after
37 minutes and ``make handoff`` exited 0 after 6 minutes. The clone stood
beside the locked limits and the locked testbench, so sign-off's ``lock``
check compared them. Release 1.3 (commit f70e799) was not rebuilt; this
release left the locked files as they were.

Release 1.4 changes neither the RTL nor the layouts. The DEF, GDS,
netlists and wires of both levels, the lane's timing views and the top's
timing views and abstract came out byte for byte those of release 1.3, and
both GDS files keep release 1.3's SHA-256. The SDC changed only in the
shift mode, which the layout flow does not read, and the top's settings
only in two comments. What is new is on the test side:

* a capture simulation through the scan chains of the final netlists of
  both levels, against the netlists synthesized before the scan swap, with
  its faulty inputs in ``make signoff`` and the lane's run in CI
  (``runs/scan_capture.rst``);
* a scan cell file of each level in the hand-off, a line for each cell
  (chain, position, instance, clock and inversions), which the capture
  check reads and the hand-off check holds against the netlists;
* ``scan_en`` timed by sign-off in the shift mode, as an input with its own
  budget, where both modes held it by case analysis before; in the shift
  mode the crossing bounds start at registers, so that ``scan_en`` keeps
  the shift period into the ring domain;
* a class of its own for ``scan_en`` in the flat timing report;
* one of the top's two identical unread-input allowances removed from its
  sign-off configuration, and two comments of the top's settings trimmed
  to their action and reason.

Sign-off
--------

The runs with ``--record`` that renewed ``runs/signoff.csv`` for the new
constraints (commit cf63e79) passed on a build with the same layouts.

.. code-block:: text

   figures: synth_cells=9064 die_area_um2=2821.1 core_area_um2=2700.6 cell_area_um2=1642.4
     wire_length_um=43878 power_mw=2.3997 period_ns=0.909 setup_slack_ns=0.051325
     hold_slack_ns=0.001387 timed_endpoints=10782 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS rpu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: bench_pixels_per_kilocycle=1000 synth_cells=33604 die_area_um2=1.0093e+05
     core_area_um2=31054 cell_area_um2=6511.1 wire_length_um=7.7826e+05 power_mw=134.1
     period_ns=0.909 setup_slack_ns=0.090509 hold_slack_ns=0.003315 timed_endpoints=47577
     exceptions=9 excepted_endpoints=196 max_delays_ns=0.909
   SIGNOFF PASS rpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The IR drop is that of release 1.3 (0.21% at the lane, 1.03% at the top).

Own checks
----------

Every own check gave the lines of release 1.3 (``runs/release_1.3.rst``),
the two strict FAIL lines at SS and FF in both modes among them, which are
the listed weakness of the strict reading. The new lines:

.. code-block:: text

   PASS scan description: 2 lane chains, 40 top chains, 40924 flops at the top
   PASS scan capture rpu_lane: 32 patterns, 68384 cell bits and 768 output bits compared, none differ, 0 masked
   PASS scan capture rpu_top: 64 patterns, 2619136 cell bits and 3392 output bits compared, none differ, 0 masked

Every bad input of the checks was caught, the five of the capture check
among them:

.. code-block:: text

   caught as expected:   differs at chain 0 position 1: u_eval.frag_valid$_DFF_P_, in 13 of 32 patterns
   caught as expected: FAIL scan capture rpu_lane: 1 scan flop of the final netlist is missing from the chain description, ...
   caught as expected:   differs at chain 1 position 87: u_eval.row_u_base[17]$_DFF_P_, in 3 of 32 patterns
   caught as expected:   differs at chain 0 position 0: u_eval.plane[70]$_DFF_P_, in 3 of 32 patterns
   caught as expected:   ring_rst$_DFF_P_ described on core_clk, changed by a ring_clk capture (pattern 2)

Reports
-------

The two reports in the hand-off, committed as generated in this run; both
name commit 3d2641d as that of the layouts they timed. Their figures are
those of release 1.3, and the flat timing report has the new class.

.. code-block:: text

   doc/flat_timing.rst   PASS flat timing of rpu_top
     func SS  plain +47.1 / +14.6, windowed +14.8 / +7.2, strict +33.4 / -1.8, bound +45.5 / +12.3 ps
     func FF  plain +228.0 / +2.5, windowed +201.0 / +1.1, strict +186.4 / -1.2, bound +203.5 / +2.2 ps
     scan enable, shift  SS plain +2241.7 / +57.0, windowed +2086.0 / +30.1 ps
                         FF plain +2535.7 / +36.4, windowed +2439.0 / +21.6 ps
   doc/clock_report.rst  PASS: SS 311.2 to 388.7 ps, skew 77.5 ps; FF 186.9 to 233.6 ps, skew 46.7 ps

Hand-off
--------

.. code-block:: text

   PASS hand-off check of build/handoff: 351 ports in the netlist and the LEF; arcs of 351 pins at SS;
     arcs of 351 pins at FF; 2137 scan cells of rpu_lane; 40924 scan cells of rpu_top;
     rpu_lane_func.sdc on rpu_lane.v; rpu_lane_shift.sdc on rpu_lane.v; rpu_top_func.sdc on rpu_top.v;
     rpu_top_shift.sdc on rpu_top.v
   PASS handoff manifest: 21 files, layouts of 3d2641d, HEAD 3d2641df51ce, working tree different from
     the checked-out commit only in the generated documents doc/clock_report.rst and
     doc/flat_timing.rst, so the layouts' sources were those of the commit
   caught as expected: FAIL build/handoff_check/rpu_lane_scan_cells_bad.txt: scan flops of the netlist missing: 1, ...

The scan cell files in the hand-off are byte for byte those that the
capture check read in the same run. Of the hand-off's files, only the
shift-mode SDC of each level differs from release 1.3, by ``scan_en``'s
input delays and the crossing bounds. The manifest's checksums of the GDS:

=============  ===========  ================================================================
file           bytes        SHA-256
=============  ===========  ================================================================
rpu_lane.gds   13,062,506   eb8ef8b6c0f44ea5718eb9e581071652db08614021b0a48899050a6a111fa0da
rpu_top.gds    97,812,422   f364ce6e715298adc1710ea982d8537983a5516c1c600d3f5277ab608474413e
=============  ===========  ================================================================

Before and after
----------------

Every figure of release 1.3 holds, because the layouts are the same: the
judged and reported readings flat and at each level alone, the SRAM
clocks (1.1 to 27.9 ps early at SS, 1.0 to 20.4 ps at FF), hold buffers
(1,325 at the top, 29 a lane), SLVT (8.7% and 5.6%), insertion and skew
(311.2 to 388.7 ps, 77.5 ps at SS), power (134.10 and 2.400 mW) and cell
area (6,511.1 and 1,642.4 um2). What changed:

==============================  ===================  ===================
figure                          release 1.3          release 1.4
==============================  ===================  ===================
sign-off endpoints, lane        8,630                10,782
sign-off endpoints, top         40,726               47,577
exceptions, lane / top          2 / 10               1 / 9
scan_en in shift                held at 1            timed: flat windowed
                                                     +2,086.0 ps setup at
                                                     SS, +21.6 ps hold at
                                                     FF
scan capture                    not run              0 of 2,687,520 cell
                                                     bits differ, none
                                                     masked
hand-off files                  19                   21
``make signoff``                34 min               37 min
==============================  ===================  ===================

What was not run
----------------

Release 1.3 was not rebuilt. The pictures were not drawn again, because
the layouts are byte for byte those of the committed pictures. ``make
check-clock-report-bad`` is still outside ``make signoff`` and was not run
for this release. No pattern generator is installed, so there are no test
patterns and no fault coverage figure.
