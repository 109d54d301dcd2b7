Release 1.7
===========

Release 1.7 is commit ad9a515. A clean clone of it, with ``build/``
linked to an empty folder, ran ``make signoff``, then ``make handoff``,
then ``make hold-buffers``, once each, on the 15-core machine with 8
layout threads and no other run beside them. ``make signoff`` exited 0
after 47 minutes, ``make handoff`` exited 0 after 5 minutes and ``make
hold-buffers`` exited 0. The clone stood beside the locked limits and
testbench, so sign-off's ``lock`` check compared them.

What changed against release 1.6 (commit 4320f16):

* the locked design description of the top lists twelve bench runs that
  hold the same 14 tests: ``+test=ring_hold,ring_core_reset_hold`` and
  ``+test=frame_end,frame_tail_window_late`` each run two tests;
* the top bench runs each test that ``+test`` names, in the order given,
  in the one simulation, each from its own bring-up; the first test that
  fails ends the run, and so does a name that is not a test (``make
  check-bench-names-bad``, in CI and in ``make signoff``);
* the interface description's bound on a tile's first pixel (Pixel
  stream).

No layout stage's input changed. Both levels' GDS are those of release
1.6, byte for byte, and the lane's those of release 1.4.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rpu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  design       14 of 14 items passed, 59 s
   PASS  bench        16 of 16 items passed, 65 s
   PASS  gatesim      24 of 24 items passed, 265 s
   PASS  mutants      2 of 2 items passed, 774 s
   figures: bench_pixels_per_kilocycle=1000 synth_cells=33211 die_area_um2=1.0093e+05
     core_area_um2=31054 cell_area_um2=6539.4 wire_length_um=7.7686e+05 power_mw=134.18
     period_ns=0.909 setup_slack_ns=0.088167 hold_slack_ns=0.004528 timed_endpoints=47922
     exceptions=9 excepted_endpoints=200 max_delays_ns=0.909
   SIGNOFF PASS rpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels are signed off with ``--release``. The top's design check
counts 12 runs (at most 12). Its bench ran the twelve runs on the RTL, and
its gate-level check ran them on the synthesized and the final netlists
from four starting states each. The mutants caught 29 of 30 over all
modules and 19 of 20 in control logic, with the same two survivors as at
release 1.6 (``runs/rpu_top_mutants.rst``); coverage is 99.5% of lines
and 98.6% of branches. Every figure above is that of release 1.6.

Before the release run, the two merged runs were compared on the RTL with
their four tests run alone: every line that the tests print is the same
but one latency of the frame tail test, variant a, whose frame's last
pixel left 596 cycles after its last depth beat in the merged run and 595
alone (bound 644), because the second bring-up meets the ring clock at
another phase.

Own checks
----------

Every own check passed and each bad input was caught (41 lines of
``caught as expected``, the new check on an unknown test name among
them). The strict reading failed, as it is reported and not judged, in
all four runs, with release 1.6's figures:

.. code-block:: text

   FAIL flat timing SS func, strict: hold WNS -1.5 ps, TNS -4.0 ps over 5 endpoints, 0 of them launched at ports; plane bus P0 to P1 east hold -1.5 ps
   FAIL flat timing SS shift, strict: hold WNS -11.5 ps, TNS -198.4 ps over 32 endpoints, 27 of them launched at ports; plane bus P0 to P1 east hold -1.5 ps
   FAIL flat timing FF func, strict: hold WNS -7.2 ps, TNS -84.6 ps over 134 endpoints, 0 of them launched at ports; plane bus P0 to P1 west hold -1.0 ps; plane bus P0 to P1 east hold -6.7 ps
   FAIL flat timing FF shift, strict: hold WNS -7.2 ps, TNS -85.7 ps over 137 endpoints, 3 of them launched at ports; plane bus P0 to P1 west hold -1.0 ps; plane bus P0 to P1 east hold -6.7 ps

The flat timing document and the clock report that this run wrote differ
from release 1.6's only in the commit that they name.

Hand-off and hold buffers
-------------------------

.. code-block:: text

   PASS clock at ss: 40842 clock pins, insertion 323.2 to 366.9 ps, skew 43.8 ps
   PASS clock at ff: 40842 clock pins, insertion 193.4 to 221.2 ps, skew 27.8 ps
   PASS scan description: 2 lane chains, 40 top chains, 40990 flops at the top (build/handoff/scan_chains.rst)
   PASS handoff manifest: 21 files, layouts of ad9a515, HEAD ad9a5154e85d, working tree different from the checked-out commit only in the generated documents doc/clock_report.rst and doc/flat_timing.rst, so the layouts' sources were those of the commit
   rpu_lane: 29 hold buffers, 29 chains
   rpu_top: 1593 hold buffers, 1151 chains

The hand-off check caught each of its three bad inputs. The top's 1,593
hold buffers stay over the cap of 1,485 (``runs/release_1.6.rst``, Hold
buffers).

GDS checksums
-------------

=============  ===========  ================================================================
file           bytes        SHA-256
=============  ===========  ================================================================
rpu_lane.gds   13,062,506   eb8ef8b6c0f44ea5718eb9e581071652db08614021b0a48899050a6a111fa0da
rpu_top.gds    97,377,022   3a5b814eabcf2785dd6559c51bbfac68d2cfd6f2e1696135aa665887affb12ad
=============  ===========  ================================================================

What was not run
----------------

The pictures were not drawn again, because the layouts are those of
release 1.6. Releases 1.0 to 1.6 were not rebuilt for this release. No
layout was tried against the hold buffer cap, the strict reading or the
SRAM clock window, which stay missed.
