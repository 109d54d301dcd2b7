rpu_lane through placement
==========================

The lane was synthesized at the slow corner, floorplanned from its
synthesized area, swapped to scan flops, placed with timing and repaired
for setup, all at 909 ps with 5% derates and 30 ps of setup uncertainty.
Timing below is on placement wires with ideal clocks. The tool logs behind
the quoted lines are in ``tools/logs/rpu_lane_place.txt``.

Synthesis gave 9,135 cells, 2,137 of them flops, in 1,315 um2, with 10.4%
SLVT. That is well under the specification's estimate of 22,000 cells, so
the outline came out at 38.0 x 76.1 um rather than 50 x 100 um. With every
flop counted as its scan twin the cells take 1,471 um2.

The first placement sized the core for a 3% growth in repair and ended at
61.0% utilization, outside 58% +- 2. Global placement and setup repair add
about 7% of cell area here (timing-driven buffering 2.4%, repair 5.0%), so
the allowance is now 7%, which gives 57.8%.

Setup repair started from 79 failing endpoints, all on the row-base
arithmetic behind ``lane_row``:

.. code-block:: text

   Iter | Resized | Inserted | Area  |   WNS   |   TNS   | Viol
      0 |       0 |        0 | +0.0% | -71.246 | -2682.1 |   79
     30f|    1870 |      448 | +5.0% |  31.262 |     0.0 |    0

The worst path after detailed placement still starts at ``lane_row``, which
the lane's constraints give the same 300 ps input budget as the plane bus:

.. code-block:: text

   Startpoint: lane_row[2] (input port clocked by core_clk)
   Endpoint: u_eval.row_z_base[28]$_DFF_P_
        300.0  300.0 v input external delay
                     828.0   data arrival time
                     855.1   data required time
                      27.0   slack (MET)

=========================  ===============  ===============  ===============
figure                     3% allowance     7% allowance     final flow
=========================  ===============  ===============  ===============
outline (um)               37.152 x 74.250  38.016 x 76.140  38.016 x 76.140
cells placed               10,909           10,877           10,670
cell area (um2)            1,609.2          1,603.1          1,587.3
utilization of the core    61.0%            57.8%            57.3%
WNS / TNS (ps)             +23.2 / 0        +27.0 / 0        +37.0 / 0
worst hold, ideal (ps)     +19.0            +19.7            +18.8
SLVT share of cells        14.1%            13.8%            16.5%
=========================  ===============  ===============  ===============

The final flow, set by the top's trial placement (``rpu_top_trial_place``),
runs placement and repair at higher effort, repairs setup a second time on
the legal placement, lets repair swap cells to SLVT, and times ``scan_en``
as arriving with the clock. Its worst path still starts at ``lane_row``
(``u_eval.row_edge_base[0][32]``, +37.0 ps).

The netlists after global placement and after detailed placement were both
proved equal to the RTL with ``scan_en`` held at 0. Both scan chains were
stitched by location (1,069 and 1,068 flops), and no plain flop is left.

Not checked yet: clock tree, hold with real clocks, routing and congestion,
and the shift mode's timing at placement. ``lane_row`` is tied at the top,
so its paths are not real there; registering it in the lane, or giving it a
budget of its own in the lane's sign-off limits, would move the worst path
to the plane bus.
