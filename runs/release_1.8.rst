Release 1.8
===========

Release 1.8 is commit 66bc30f. A clean clone of it, with ``build/``
linked to an empty folder, ran ``make signoff``, then ``make handoff``,
then ``make hold-buffers``, once each, on the 15-core machine with 8
layout threads and no other run beside them. ``make signoff`` exited 0
after 47 minutes, ``make handoff`` exited 0 after 5 minutes and ``make
hold-buffers`` exited 0. The clone stood beside the locked limits,
testbenches and cases, so sign-off's ``lock`` check compared them.

What changed against release 1.7 (commit ad9a515):

* a top case, ``turns``, that no sign-off run names: a quarter turn and a
  half turn at one depth, with triangles whose vertices 0 and 1 lie below
  the last pixel centre row and vertex 2 above it, in both halves;
* ``make bench-cases``, in CI and in ``make signoff``, which runs the top
  bench on it (``+test=backpressure +case=turns +seed=1``) in the
  simulator's four states, and a model test that the case keeps such
  triangles (``runs/rpu_top_mutants.rst``, A fault outside the draw).

No RTL, locked file or layout stage's input changed. Both levels' GDS are
those of release 1.7, byte for byte, and so those of release 1.6 at the
top and 1.4 in the lane.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rpu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  bench        16 of 16 items passed, 74 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 97 s
   PASS  gatesim      24 of 24 items passed, 257 s
   PASS  mutants      2 of 2 items passed, 737 s
   figures: bench_pixels_per_kilocycle=1000 synth_cells=33211 die_area_um2=1.0093e+05
     core_area_um2=31054 cell_area_um2=6539.4 wire_length_um=7.7686e+05 power_mw=134.18
     period_ns=0.909 setup_slack_ns=0.088167 hold_slack_ns=0.004528 timed_endpoints=47922
     exceptions=9 excepted_endpoints=200 max_delays_ns=0.909
   SIGNOFF PASS rpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels are signed off with ``--release``, with every figure of
release 1.7: the top's mutants caught 29 of 30 over all modules and 19 of
20 in control logic, with the same two survivors, and coverage is 99.5% of
lines and 98.6% of branches. Sign-off's runs are the twelve locked ones;
the ``turns`` case is not among them.

Own checks
----------

Every own check passed and each bad input was caught (41 lines of
``caught as expected``). The new run printed
``+test=backpressure +case=turns +seed=1: BENCH PASS``. The strict reading
failed, as it is reported and not judged, in all four runs, with release
1.7's figures (SS func hold -1.5 ps, FF func hold -7.2 ps). The flat
timing document and the clock report that this run wrote differ from
release 1.7's only in the commit that they name.

Hand-off and hold buffers
-------------------------

.. code-block:: text

   PASS clock at ss: 40842 clock pins, insertion 323.2 to 366.9 ps, skew 43.8 ps
   PASS clock at ff: 40842 clock pins, insertion 193.4 to 221.2 ps, skew 27.8 ps
   PASS scan description: 2 lane chains, 40 top chains, 40990 flops at the top (build/handoff/scan_chains.rst)
   PASS handoff manifest: 21 files, layouts of 66bc30f, HEAD 66bc30fb92b2, working tree different from the checked-out commit only in the generated documents doc/clock_report.rst and doc/flat_timing.rst, so the layouts' sources were those of the commit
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
release 1.7. Releases 1.0 to 1.7 were not rebuilt for this release. No
layout was tried against the hold buffer cap, the strict reading or the
SRAM clock window, which stay missed.
