Release 1.0
===========

Release 1.0 is commit 20ae886. A clean clone of it, with
``build/`` linked to an empty folder, ran ``make signoff`` and then ``make
handoff`` once, on the 15-core machine with 8 layout threads. Both exited
0, after 67 minutes in all. The clone stood beside the locked limits, so
sign-off's ``lock`` check compared them. The DEF, GDS and netlists of both
levels came out byte for byte those of the trial runs recorded in
``runs/rpu_lane_route.rst`` and ``runs/rpu_top_route.rst``.

Sign-off
--------

.. code-block:: text

   figures: synth_cells=9064 die_area_um2=2821.1 core_area_um2=2700.6 cell_area_um2=1738.9
     wire_length_um=48225 power_mw=2.5525 period_ns=0.909 setup_slack_ns=0.080237
     hold_slack_ns=0.005627 timed_endpoints=8630 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS rpu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: bench_pixels_per_kilocycle=1000 synth_cells=33314 die_area_um2=1.0093e+05
     core_area_um2=31054 cell_area_um2=6949.2 wire_length_um=7.7629e+05 power_mw=137.88
     period_ns=0.909 setup_slack_ns=0.035837 hold_slack_ns=0.009146 timed_endpoints=40726
   SIGNOFF PASS rpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

.. code-block:: text

   PASS clock at ss: 40800 clock pins, insertion 337.4 to 400.9 ps, skew 63.5 ps
   PASS level figures
   PASS flat timing SS func
   PASS flat timing SS func, crosstalk bound
   PASS flat timing SS shift
   PASS flat timing SS shift, crosstalk bound
   PASS flat timing FF func
   PASS flat timing FF func, crosstalk bound
   PASS flat timing FF shift
   PASS flat timing FF shift, crosstalk bound
   PASS flat timing of rpu_top
   PASS worst paths rpu_lane SS
   PASS worst paths rpu_lane FF
   PASS worst paths rpu_top SS
   PASS worst paths rpu_top FF
   PASS scan shift rpu_lane: 2 of 2 chains
   PASS scan shift rpu_top: 40 of 40 chains
   PASS reset check rpu_lane: every control output known from the fourth edge after reset
   PASS reset check rpu_top: every control output known from the fourth edge after reset
   PASS make calls: the dry run names no undefined variable

The reset lines stand for six runs (lane, top, top with the ring's reset
released first, on the netlists and on the RTL). Every bad input of the
checks was caught, as ``runs/rpu_checks.rst`` lists them, with the outline
check's new case among them:

.. code-block:: text

   caught as expected: FAIL rpu_top: outline 385.776 x 226.800 um is 1.70:1, not about 2:1

Reports
-------

The two reports in the hand-off, committed as generated in this run:

.. code-block:: text

   doc/flat_timing.rst   PASS flat timing of rpu_top
                         func SS setup +28.4 ps (bound +4.4), hold +22.9 ps (bound +18.8)
                         func FF setup +221.5 ps (bound +187.7), hold +6.2 ps (bound +5.9)
   doc/clock_report.rst  PASS: SS 337.4 to 400.9 ps, skew 63.5 ps; FF 200.9 to 239.6 ps, skew 38.7 ps

Hand-off
--------

.. code-block:: text

   PASS scan description: 2 lane chains, 40 top chains, 40924 flops at the top
   PASS hand-off check of build/handoff: 351 ports in the netlist and the LEF;
     arcs of 351 pins at SS; arcs of 351 pins at FF; rpu_lane_func.sdc on rpu_lane.v;
     rpu_lane_shift.sdc on rpu_lane.v; rpu_top_func.sdc on rpu_top.v; rpu_top_shift.sdc on rpu_top.v
   PASS handoff manifest: 19 files, layouts of 20ae886474f0, HEAD 20ae886474f0,
     working tree not clean (2 files modified or untracked)

The two untracked files are the reports that the run wrote. The manifest's
checksums of the GDS:

=============  ===========  ================================================================
file           bytes        SHA-256
=============  ===========  ================================================================
rpu_lane.gds   14,202,328   62ff0b32a5e63009a8fc1c3a05697917581d1eeaf8230c9eea03f42cb31b29f1
rpu_top.gds    103,325,008  6f70cbb386f50ad4c7981b2ad34b19f355493b3e14ad510c372cc4412729bbd9
=============  ===========  ================================================================

Not in this run: a crosstalk analysis with switching windows, the IR drop
with the chip's bump map, and capture through the scan chains, which the
README lists as left for later.
