rpu_lane from placement to GDS
==============================

The lane was laid out again for the 384-bit plane bus (commit 377089a),
with its clock nets below the root spaced twice (``space_clock_nets``) and
the ECO stage after routing, which found the lane within the crosstalk
bound and changed nothing. The sections after this one describe the lane
of commit 09c71dc, whose floorplan, tree and routing settings the new lane
keeps.

The lane of the 384-bit plane bus
---------------------------------

The lane synthesizes to 9,064 cells and its floorplan to 37.584 x 75.060 um
(2,821 um2, inside the specification's 2,770 to 2,925 um2), placed at
59.6%. With the repair aiming at 5 ps of setup, as before, it came out at
+25.9 ps on its edge step adders (``row_edge_a`` to ``row_edge_base``),
whose launch and capture clocks were 30 ps apart. The repair now aims at
40 ps, and the lane came out at +75.3 ps in the flow and +80.2 ps at
sign-off.

``signoff run signoff/rpu_lane.toml --record`` on the trial build of the
flow of commit c5bb93c, whose DEF, GDS and views ``make signoff`` later
rebuilt byte for byte from the release commit:

.. code-block:: text

   figures: synth_cells=9064 die_area_um2=2821.1 core_area_um2=2700.6 cell_area_um2=1738.9
     wire_length_um=48225 power_mw=2.5525 period_ns=0.909 setup_slack_ns=0.080237
     hold_slack_ns=0.005627 timed_endpoints=8630 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS rpu_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt,
     levels, faults, record

Hold at FF is 0.5 ps below the lane of commit 09c71dc (+5.6 against
+6.1 ps); the hold repair aims at 5 ps as before, and we left it there.

Worst paths by class, from ``make worst-paths`` on the flow's extraction
in func mode (ps):

========================  ===============  ========================================
class, check              SS / FF          worst endpoint (SS / FF)
========================  ===============  ========================================
register to register,     +89.0 / +429.3   ``u_eval.row_u_base[19]`` /
setup                                      ``u_eval.frag_v[26]``
register to register,     +22.9 / +6.2     ``u_eval.frag_u[7]`` (SI) /
hold                                       ``u_store.g_bank[1].g_group[0].v[3][4]``
                                           (SI)
from input ports, setup   +76.4 / +291.3   ``u_eval.row_edge_base[1][29]``
from input ports, hold    +9.5 / +12.1     ``u_eval.plane[6]``
to output ports, setup    +231.0 / +354.2  ``read_u[9]``
to output ports, hold     +102.6 / +47.5   ``scan_out[0]``
========================  ===============  ========================================

.. code-block:: text

   register to register, setup +89.0 ps
     from   u_eval.row_u_gx[0]$_DFF_P_/QN (arrival 259.6)
     stage    +41.1  cell _13309_/CON (FAx1_ASAP7_75t_SL)
     stage    +41.4  cell _13388_/CON (FAx1_ASAP7_75t_SL)
     stage    +45.5  cell _13408_/CON (FAx1_ASAP7_75t_SL)
     stage    +77.2  cell _13416_/SN (FAx1_ASAP7_75t_L)
     to     u_eval.row_u_base[19]$_DFF_P_/D (arrival 939.3, required 1028.4)

The lane of commit 09c71dc
--------------------------

The placed lane got its clock tree, global and detailed routing, fill, a
GDS and its views for the top, and passed a whole sign-off run in both
modes at SS, TT and FF. The flow repairs setup and hold at the slow and
fast corners together from the clock tree on. The tool logs behind the
figures below are in ``tools/logs/rpu_lane_route.txt``.

Clock tree
~~~~~~~~~~

The tree starts at the clock pin in the middle of the spine edge and is
built of LVT buffers with 20 ps of skew allowed, on clock wires estimated
on M5. It has 133 buffers in six levels for the 2,137 flops, behind the
lane's 15 clock gates. At the slow corner on extracted wires and without
derates, timed in sta by ``scripts/clock_report.tcl``:

.. code-block:: text

   PASS clock: 2137 clock pins, insertion 175.2 to 184.6 ps, skew 9.4 ps

That is a little under the 200 ps that the specification gives the lane.
Sign-off reads 171 ps of mean latency and 9.6 ps of skew at SS.

Hold
~~~~

After the tree the hold repair found 610 endpoints short of its 5 ps margin
and added 1,252 buffers (5.6% of cell area). Most are on the scan chain,
where QN drives the next SI directly across branches of different clock
gates, and on the plane inputs, whose earliest arrival the constraints put
30 ps after the clock. The margin is 5 ps rather than 0 because flat timing
of the top reads hold inside a lane a few ps worse than the lane alone.

Ports and the scan enable
~~~~~~~~~~~~~~~~~~~~~~~~~

The first sign-off run failed ``electrical:port_buffers`` on nine inputs
that met logic without a buffer, so the repair step now puts a buffer on
every port first. It also failed ``structure:unread_input`` on bits 3:0 of
each edge's E00 (``plane_data[37:40]``, ``[104:107]`` and ``[171:174]``).
The lane only adds multiples of 16 to E00 before it tests the sign, so
those bits can never change a result and synthesis drops their registers.
They are listed under ``[[allow]]`` in the lane's configuration with that
reason.

The top found the lane's ``scan_en`` tree 437 ps deep (a string of buffers
with 33 to 65 loads each), because the lane's constraints took the enable
to arrive with the clock and left it the whole period. The layout flow now
takes ``scan_en`` 450 ps after the clock in the lane, which keeps the tree
short enough for the top to bring the enable across the die. Sign-off
still holds ``scan_en`` constant in both modes.

Routing
~~~~~~~

Global routing on M2 to M6 kept every edge within its tracks, with the
tightest gcell at 81% of what detailed routing can fill, and the detailed
route ended with no violations. The lane leaves M6 to its supply straps
(no capacity on M6 in global routing, and the detailed router kept to M5),
so that its abstract blocks M1 to M5 whole and leaves M6 open between the
straps. The top runs its wires along the spine over the lanes on M6. The
step that writes the abstract stops if any signal wire lies on M6.

================================  ========  ========  ========  ========
figure                            tree      global    global    final
                                            route     route,
                                                      repaired
================================  ========  ========  ========  ========
setup WNS at SS (ps)              +44.9     +39.5     +39.5     +48.7
hold WNS at SS (ps)               +10.2     +7.3      +13.6     +10.4
setup WNS at FF (ps)              +242.8    +234.1    +234.1    +242.9
hold WNS at FF (ps)               +6.6      +5.4      +8.2      +6.1
TNS, setup and hold (ps)          0         0         0         0
clock skew at SS, derated (ps)    40.5      42.7      42.7      41.2
standard cells                    11,946    11,946    12,072    12,072
cell area (um2)                   1,723.4   1,723.4   1,733.8   1,733.8
SLVT share of cells               5.4%      5.4%      5.3%      5.3%
================================  ========  ========  ========  ========

The flow's figures are on estimated or extracted wires with the 5% derates
of the constraints; skew there is the spread of the derated arrivals,
without reconvergence credit. The final column is on extracted wires.

=============================  ================
wire length                    47,630 um
vias                           100,453
wire on M2 / M3 / M4 / M5      9,355 / 16,605 / 11,667 / 10,003 um
router violations              0
fill and decap cells           9,869
=============================  ================

Sign-off
~~~~~~~~

``signoff run signoff/rpu_lane.toml --out build/signoff/rpu_lane.route3``,
on the final DEF and the GDS streamed without time stamps:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  structure    7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  record       14 of 14 items passed
   figures: synth_cells=9135 die_area_um2=2894.5 core_area_um2=2772.4 cell_area_um2=1733.8
     wire_length_um=47630 power_mw=2.5433 period_ns=0.909 setup_slack_ns=0.049067
     hold_slack_ns=0.006082 timed_endpoints=8630 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS rpu_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
     levels, goals, faults

==============================  =======  =======  =======
slack (ns)                      SS       TT       FF
==============================  =======  =======  =======
setup, func                     0.049    0.197    0.273
hold, func and shift            0.012    0.010    0.006
==============================  =======  =======  =======

The lane's power on the bench's workload is 2.54 mW, and its static drop
0.23% against its share of 1%. The run before it (``rpu_lane.route2``)
passed on the same DEF and wrote the lane's row of ``runs/signoff.csv``. The
GDS was then streamed again without time stamps, so that the top's levels
check finds the same file, and the run above was repeated on it.

The SLVT share of the routed lane is 5.3% (``make slvt-share``). The
clock report and the SLVT count were each seen to fail on a bad input kept
in ``tests/cases`` (a register clocked 450 ps late, and a layout with 75%
SLVT), and so was the abstract's guard on a lane wire on M6
(``make check-route-bad``):

.. code-block:: text

   caught as expected: FAIL skew 453.2 ps, over 100 ps
   caught as expected: FAIL bad: 3 of 4 standard cells are SLVT, 75.0% against 35%
   caught as expected: ... the lane has signal wires on M6, which its abstract leaves open

Not checked here: flat timing of the lane inside the top beyond its clock
(``make clock-report-top``), crosstalk, and metal density, which the
kit's deck does not check on a block.
