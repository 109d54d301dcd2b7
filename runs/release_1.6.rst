Release 1.6
===========

Release 1.6 is commit 4320f16. A clean clone of it, with ``build/``
linked to an empty folder, ran ``make signoff`` and then ``make handoff``
once, on the 15-core machine with 8 layout threads and no other run
beside them. ``make signoff`` exited 2 after 49 minutes, because the
top's ``--release`` run failed on the design check's run count; every
other part of it passed. ``make handoff`` exited 0 after 6 minutes. The
clone stood beside the locked limits and testbench, so sign-off's
``lock`` check compared them. Later commits change no layout stage's input:
only the hold buffer count, the netlist parser that it shares with the scan
shift bench, the flat timing document's and the context extraction's
scripts (each run again on this build with the same results, but for run
times) and the records.

An earlier build, laid out at commit 7b9ba81 and signed off at 65a9797
(the layout stages have the same inputs at both and at 4320f16), gave the
same GDS of both levels, the same sign-off figures and the same flat
timing and clock reports. Its mutant check caught 28 of 30, with mutant 14
among the survivors, which this run set aside by rule and redrew. Its
build folder was lost with the machine before ``make handoff`` had ended,
so the release run was made again from an empty folder. The sign-off figures that the ``record`` check
compares (``runs/signoff.csv``) were renewed from that earlier build; the
release run's ``record`` check passed on them.

What changed (``runs/port_repairs.rst``, ``runs/context_extraction.rst``):

* the top's RTL: ring writes never wait for a commit, the core takes the
  ring's request only once the ring's reset register is seen, a second
  stall register for the stages after the texel SRAM, a null period while
  a frame's last tile is read out, the lane count passed to the lanes, and
  the vertex unit's turnaround at a tile boundary;
* the top bench: four new runs, two of them in the design description,
  and ``make bench-lanes`` at 12, 14 and 16 lanes in CI;
* the four-state reset check: the core first with the ring's pin held
  three ring cycles;
* flat timing on an extraction of each level with the other level's
  wires, in ``make signoff``.

The lane's RTL, constraints and settings are unchanged, and its DEF, GDS,
netlist and timing views are those of release 1.4.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rpu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  design       13 of 14 items passed, 78 s
   figures: bench_pixels_per_kilocycle=1000 synth_cells=33211 die_area_um2=1.0093e+05
     core_area_um2=31054 cell_area_um2=6539.4 wire_length_um=7.7686e+05 power_mw=134.18
     period_ns=0.909 setup_slack_ns=0.088167 hold_slack_ns=0.004528 timed_endpoints=47922
     exceptions=9 excepted_endpoints=200 max_delays_ns=0.909
   SIGNOFF FAIL rpu_top (not signed off): 29 passed; failed: design; not applicable: frozen, antenna, rebuilt, faults

The design check's one failing item is ``bench/runs: 14 runs (at most
12)``. The locked design description names 14 runs, and the sign-off
command takes twelve at most, so under ``--release`` the top fails and
without it the item stays open (``tb/pending``). The same build without
``--release`` (``signoff run signoff/rpu_top.toml --out
build/signoff/rpu_top.open``):

.. code-block:: text

   SIGNOFF OPEN rpu_top (not signed off): 29 passed; open: design; not applicable: frozen, antenna, rebuilt, faults

The bench, gate-level, mutant and coverage checks ran all 14 runs. The
mutants caught 29 of 30 over all modules and 19 of 20 in control logic
(two of the first draw set aside by rule and redrawn); the survivors, lane
9's reset held inactive and the sequencer's ``previous_last`` reset, are
listed in ``runs/rpu_top_mutants.rst``. Coverage is
99.5% of lines and 98.6% of branches. The top's static IR drop is 1.03%.

Own checks
----------

Every own check passed and each bad input was caught (40 lines of
``caught as expected``). The strict reading failed, as it is reported and
not judged, in all four runs:

.. code-block:: text

   PASS clock at ss: 40842 clock pins, insertion 323.2 to 366.9 ps, skew 43.8 ps
   PASS clock at ff: 40842 clock pins, insertion 193.4 to 221.2 ps, skew 27.8 ps
   rpu_lane      37.584 x   75.060   1.997      2700.6                  0.0      1642.4  60.8%   5.6%
   rpu_top      449.280 x  224.640   2.000     31054.2               4213.4      6539.4  24.4%   6.9%
   FAIL flat timing SS func, strict: hold WNS -1.5 ps, TNS -4.0 ps over 5 endpoints, 0 of them launched at ports; plane bus P0 to P1 east hold -1.5 ps
   FAIL flat timing SS shift, strict: hold WNS -11.5 ps, TNS -198.4 ps over 32 endpoints, 27 of them launched at ports; plane bus P0 to P1 east hold -1.5 ps
   FAIL flat timing FF func, strict: hold WNS -7.2 ps, TNS -84.6 ps over 134 endpoints, 0 of them launched at ports; plane bus P0 to P1 west hold -1.0 ps; plane bus P0 to P1 east hold -6.7 ps
   FAIL flat timing FF shift, strict: hold WNS -7.2 ps, TNS -85.7 ps over 137 endpoints, 3 of them launched at ports; plane bus P0 to P1 west hold -1.0 ps; plane bus P0 to P1 east hold -6.7 ps
   PASS context extraction rpu_lane, extract, 16 instances
   PASS flat timing FF func, windowed, context
   PASS flat timing of rpu_top
   PASS power split: rpu_top 120.36 mW (own cells 15.22, 16 lanes 74.01, 10 SRAMs 31.02), rpu_lane 4.626 mW
   PASS scan shift rpu_top: 40 of 40 chains
   PASS scan capture rpu_lane: 32 patterns, 68384 cell bits and 768 output bits compared, none differ, 0 masked
   PASS scan capture rpu_top: 64 patterns, 2623360 cell bits and 3392 output bits compared, none differ, 0 masked
   PASS reset check rpu_top: every control output known from the fourth edge after reset

The reset check passed in each of its three top runs on the final
netlists and on the RTL. A capture changed 7,324 of the lane's 68,384
bits (10.7%), 173,117 of the top's 1,306,624 core bits (13.2%) and 770 of
its 5,056 ring bits (15.2%).

Hand-off
--------

``make handoff`` wrote 21 files into ``build/handoff/``, checked them in
a fresh session and caught each of its three bad inputs:

.. code-block:: text

   PASS scan description: 2 lane chains, 40 top chains, 40990 flops at the top (build/handoff/scan_chains.rst)
   PASS hand-off check of build/handoff: 351 ports in the netlist and the LEF; arcs of 351 pins at SS; arcs of 351 pins at FF; 2137 scan cells of rpu_lane; 40990 scan cells of rpu_top; ...
   PASS handoff manifest: 21 files, layouts of 4320f16, HEAD 4320f16e93ba, working tree different from the checked-out commit only in the generated documents doc/clock_report.rst and doc/flat_timing.rst, so the layouts' sources were those of the commit

Its clock report, ``doc/clock_report.rst``, and the flat timing report
that ``make signoff`` wrote, ``doc/flat_timing.rst``, are committed from
this run.

Before and after
----------------

Figures in ps unless named, flat unless named, from the release runs.

=======================================  =====================  =====================
figure                                   release 1.5            release 1.6
=======================================  =====================  =====================
top registers' spread, SS                28.1                   31.8
skew across both levels, SS / FF         39.6 / 25.0            43.8 / 27.8
insertion at SS                          333.4 to 372.9         323.2 to 366.9
SRAMs against earliest launch, SS        -18.1 to +6.2          -16.5 to +5.7
the same at FF                           -8.3 to +5.8           -5.4 to +6.0
sign-off setup, top                      +87.2                  +88.2
sign-off hold, top                       +4.0                   +4.5
windowed setup / hold, SS                +15.0 / +7.2           +9.2 / +3.8
windowed setup / hold, FF                +187.9 / +1.1          +187.4 / +0.8
windowed on both levels' wires, SS       not run                +7.4 / +3.8
windowed on both levels' wires, FF       not run                +187.4 / +0.7
top alone windowed hold, FF              +1.8                   +2.8
strict hold, SS / FF                     -2.6 / -4.1            -1.5 / -7.2
strict into SRAMs, SS / FF               +27.2 / -4.1           +39.0 / +3.4
strict input ports hold, SS / FF         +10.3 / +3.1           +16.6 / +4.9
strict scan hops hold, SS / FF           +9.5 / -0.6            +9.5 / -0.6
bound hold, SS / FF                      +8.2 / +2.2            +9.2 / +2.2
hold buffers, top                        1,383                  1,593
SLVT, top                                8.6%                   6.9%
cell area, top (um2)                     6,534.6                6,539.4
power at sign-off, top (mW)              134.08                 134.18
synthesized cells, top                   33,604                 33,211
throughput at 12 / 14 lanes (px/kc)      882 / 866              1000 / 1000
=======================================  =====================  =====================

The lane's figures are those of release 1.4. Cell area and power stay
within 1% of release 1.4 (6,511.1 um2 and 134.10 mW). The windowed setup
at SS fell from +15.0 to +9.2 ps and the flat windowed hold at FF from
+1.1 to +0.8 ps (a scan hop into a lane). Both are met. The strict
reading's worst paths are inside the top: at SS from P0 into the east P1
copy, at FF inside setup into the P0 register, with capture clocks 54 and
25 ps after the launch clocks. The strict reading into the SRAMs is met
again.

Hold buffers
------------

The top has 1,593 hold buffers in 1,151 chains, over the cap of 1,485
that the project has kept since release 1.3 (``make hold-buffers`` on the
release build; the lane keeps 29). Release 1.5's top, rebuilt from commit
f3ea8fa, has 1,383 in 894 chains. The ECO's first hold repair, which
applies the margins of ``runs/hold_recovery.rst``, found 1,139 ends below
their margin and inserted 1,233 buffers, against 902 and 972 at release
1.5. By the pin that each chain delays:

==================  ===========  ===========
kind                release 1.5  release 1.6
==================  ===========  ===========
register data       276          416
SRAM pin            236          296
scan input          219          288
logic               158          145
lane pin            8            11
clock gate enable   0            2
==================  ===========  ===========

A one-off comparison of the two routed netlists, chain by chain and by
the module of each chain's end, puts most of the rise at registers that
the repairs added or whose inputs they changed, and at the input stages: the
commit copies of RATIO and NEAR (``u_config.commit_*``, 39 chains where
there were none) and the core's copies of the committed set
(``u_config_sync.cfg_*``, 37), the texel input stage (``u_texel_in``, 71
more on data and 27 more on scan inputs), the depth input's scan inputs
(22 more), setup (35 more) and the blend (21 more). The cell area and
power, which the hold buffers add to, stay within 1% of release 1.4. The
cap is missed and listed in ``tb/pending``; no layout with other margins
was tried.

GDS checksums
-------------

=============  ===========  ================================================================
file           bytes        SHA-256
=============  ===========  ================================================================
rpu_lane.gds   13,062,506   eb8ef8b6c0f44ea5718eb9e581071652db08614021b0a48899050a6a111fa0da
rpu_top.gds    97,377,022   3a5b814eabcf2785dd6559c51bbfac68d2cfd6f2e1696135aa665887affb12ad
=============  ===========  ================================================================

The lane's GDS keeps release 1.4's SHA-256.

What was not run
----------------

The release 1.5 layout was rebuilt twice from commit f3ea8fa on this
machine (``make lane-route top-route``) and gave its top GDS with the
release record's SHA-256 (9db74e55...) both times; the second build gave
the hold buffer counts above.
Releases 1.0 to 1.4 were not rebuilt. No second layout of the top was
tried against the strict reading or the thinner windowed figures. No
pattern generator is installed, so there are no test patterns and no
fault coverage figure. Shift power and its IR drop were not estimated.
