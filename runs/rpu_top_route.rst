rpu_top from placement to GDS
=============================

The top was laid out again at 2:1 (449.280 x 224.640 um) on the lane of
the 384-bit plane bus, with the clock and scan port nets spaced and an ECO
after routing under the crosstalk bound. The outline attempts are in
``runs/rpu_top_outline.rst`` and the crosstalk work in
``runs/rpu_top_crosstalk.rst``. The sections after this one describe the
1.70:1 top of commit 00434ee, whose clock tree, supply grid and routing
settings the 2:1 top keeps.

The 2:1 top
-----------

``signoff run signoff/rpu_top.toml --record`` on the trial build of the
flow of commit c5bb93c, whose DEF, GDS and netlist ``make signoff`` later
rebuilt byte for byte from the release commit:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 1.0381 % (at most 2), 7.27 mV at u_texel_store.g_window[1].g_bank[0].u_sram.u_macro
         drop/VSS 1.0199 % (at most 2), 7.14 mV at u_texel_store.g_window[0].g_bank[3].u_sram.u_macro
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   figures: die_area_um2=1.0093e+05 cell_area_um2=6949.2 wire_length_um=7.7629e+05
     power_mw=137.88 setup_slack_ns=0.035837 hold_slack_ns=0.009146
   SIGNOFF PASS rpu_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

===============================  ============  ============
figure                           1.70:1 top    2:1 top
===============================  ============  ============
setup at SS, sign-off (ps)       +34.1         +35.8
hold at FF, sign-off (ps)        +6.2          +9.1
static IR drop, VDD / VSS        1.18 / 1.10%  1.04 / 1.02%
power (mW)                       138.3         137.9
standard cells after routing     50,254        49,744
SLVT share of cells              21.7%         19.1%
utilization of the spine         31.4%         25.9%
===============================  ============  ============

Worst paths by class
~~~~~~~~~~~~~~~~~~~~

``make worst-paths`` times each level alone on its final netlist and the
flow's extraction, the top with the lanes as their Liberty views, in func
mode, one corner a session. Its slacks are the flow's, a few ps from
sign-off's (+28.4 against +35.8 ps of setup at SS).

========================  ===============  =================================================
class, check              SS / FF (ps)     worst endpoint (SS, then FF where it differs)
========================  ===============  =================================================
inside the top, setup     +28.4 / +398.5   ``u_setup.u_offset_9[27]`` / ``u_setup.gzx_7[21]``
inside the top, hold      +25.2 / +9.9     ``u_pixel_out.g_entry[1].entry[17]`` (SI) /
                                           ``u_plane_fanout.g_half[0].data[132]`` (SI)
into the lanes, setup     +99.0 / +330.8   ``g_lane[15]`` ``read_col[1]`` / ``g_lane[14]``
                                           ``scan_in[1]``
into the lanes, hold      +44.6 / +19.6    ``g_lane[0]`` ``scan_in[0]``
out of the lanes, setup   +73.5 / +230.4   ``scan_out[12]`` / ``scan_out[15]``
out of the lanes, hold    +106.6 / +40.7   ``u_readout.group_v[1][4]`` / ``group_u[3][5]``
input ports, setup        +116.3 / +227.6  ``u_texel_in.input_data[24]``
input ports, hold         +28.8 / +8.8     ``u_vertex.u_multiplier.sum[25]`` (SI, from
                                           ``scan_in``)
output ports, setup       +73.5 / +230.4   ``scan_out[12]`` / ``scan_out[15]``
output ports, hold        +105.2 / +45.2   ``pixel_data[12]``
into the SRAMs, setup     +75.4 / +412.2   ``u_grid_store.u_even`` ``addr_in[0]``
into the SRAMs, hold      +85.3 / +22.6    ``u_grid_store.u_odd`` ``wd_in[52]``
out of the SRAMs, setup   +300.2 / +444.9  ``u_blend.t10[3]`` / ``u_blend.t01[12]``
out of the SRAMs, hold    +211.6 / +198.4  ``u_vertex.near[9]``
========================  ===============  =================================================

The worst setup inside the top, at SS:

.. code-block:: text

   inside the top, setup +28.4 ps
     from   u_setup.g_narrow[0].u_multiplier.sum[1]$_DFF_P_/QN (arrival 457.8)
     stage    +49.6  cell _49620_/Y (XNOR2x2_ASAP7_75t_L)
     stage    +44.8  cell _49621_/Y (XOR2x2_ASAP7_75t_SL)
     stage    +38.9  cell _50144_/Y (MAJx2_ASAP7_75t_L)
     stage    +52.3  cell _50248_/Y (OA331x1_ASAP7_75t_L)
     to     u_setup.u_offset_9[27]$_DFF_P_/D (arrival 1172.1, required 1200.6)

   into the lanes, setup +99.0 ps
     from   u_readout.read_col_e[1]$_DFF_P_/QN (arrival 462.0)
     stage    +34.6  cell rebuffer3994/Y (INVx2_ASAP7_75t_SL)
     stage    +64.2  cell load_slew8041/Y (BUFx3_ASAP7_75t_SL)
     stage    +46.5  cell rebuffer3993/Y (INVx2_ASAP7_75t_SL)
     stage    +18.0  wire to g_lane[15].u_lane/read_col[1]
     to     g_lane[15].u_lane/read_col[1] (arrival 646.9, required 745.9)

The full listings are in ``build/rpu_top/reports/worst_paths_{ss,ff}.txt``.
The tightest hold, at FF, is the top's scan hops and ``scan_in`` paths
(+8.8 to +9.9 ps), and the flat runs read the lanes' own hold at +6.2 ps.

The 1.70:1 top
--------------

The top was built on the routed lane's views, through its own clock trunk,
global and detailed routing, fill and a merged GDS, and ran whole through
sign-off four times, the last of them a pass. The tool logs behind the
figures of the last layout are in ``tools/logs/rpu_top_route.txt``.

Clock tree
~~~~~~~~~~

The tree follows the specification's trunk. ``core_clk`` drops from its pin
in the centre channel to a root buffer at the spine centre, which drives
one trunk buffer in each half. Each of those drives the taps of its four
columns, one tap for the upper and lower lane of a column, and the trunk
nets run on M6 and M7 at twice the width and spacing. The spine's
registers and clock gates hang on the tap of their column. The tree
builder first balances the branches behind the 100 clock gates, then the
taps' trees, counting each lane's insertion from its timing view. The ten
SRAMs come off the clock while the tree is built, and then each gets a
buffer of its own beside its pin, driven from the net above the nearest
leaf of the taps' trees.

Hung directly on a leaf, an SRAM's 25 fF pin slowed that leaf's registers
too (``u_sequencer.stall_e`` came 120 ps after the mean), and a buffer
copied from the leaf reached the SRAMs 60 ps late, so the SRAM's buffer is
a BUFx12f.

Timed flat in sta with every lane's own netlist and wires, at the slow
corner on extracted wires without derates (``make clock-report-top``):

.. code-block:: text

   group                    registers   min (ps)   max (ps)  skew (ps)
   top                          6646      344.8      409.1       64.3
   g_lane[0].u_lane             2137      345.0      354.4        9.4
   ...
   earliest 338.8 ps at g_lane[2].u_lane/u_eval.row_edge_a[0][12]$_DFF_P_/CLK
   latest 409.1 ps at u_texel_store.g_window[0].g_bank[1].u_sram.u_macro/clk
   skew 70.4 ps over 40838 clock pins
   PASS clock: 40838 clock pins, insertion 338.8 to 409.1 ps, skew 70.4 ps

The lanes' clock pins see the clock at 179.5 to 190.1 ps, and every
register and SRAM clock pin of both levels between 339 and 409 ps, against
390 ps, 595 ps and 100 ps of skew. The latest pins are the texel SRAMs'.
The tree builder put one buffer between each tap and its lanes, so that the
lanes' registers meet the spine's gated registers. On the layout before the
last change to the supply grid, with its own tree, the same report read 287
to 347 ps with 59.7 ps of skew.

Spine height
~~~~~~~~~~~~

With the 55.080 um spine the global router could not fit the horizontal
wires past the SRAMs. They block M1 to M4, so over the texel SRAMs only M6
and the strips of about 6 um above and below them run east to west, and
the plane bus from each P1 copy to its four columns crosses them. A cut
through the texel SRAMs (x = 250 um) is crossed by 1,624 nets, against
about 1,000 horizontal tracks there after the router's reserve. Opening
M6 over the lanes (see the lane's record) took most of the load off, and a
spine of 70.200 um, which widens each strip to about 14 um, took the rest.
That makes the die 385.776 x 226.800 um instead of 385.776 x 211.680 um.

The tool also buffered every net into or over a lane against crosstalk,
which no sign-off limit asks for: 18,499 buffers at global route. The
layout hook turns those cures off for the top.

==================================  ========  ========  ========  ========  ========
global route                        55.080    55.080    70.200    70.200    70.200
                                    um,       um, M6    um        um, no    um, final
                                    lanes     open                cross-    supply
                                    closed                        talk      grid
                                                                  buffers
==================================  ========  ========  ========  ========  ========
tracks over the router's reserve    99,747    9,392     1,080     1,213     1,822
edges short of tracks               43,009    0         0         0         0
setup WNS at SS before repair (ps)  not run   -220.5    -1.6      -29.9     -82.4
standard cells after repair         not run   not run   74,954    49,974    51,680
==================================  ========  ========  ========  ========  ========

The first column is what was left after 16 rounds, after which the router
went on and stopped with an error. The second column's repair was stopped
after half an hour without converging. Every edge of the last three had
free tracks left, which the router accepts. In the last two columns repair
on the global routes closed setup and hold, and the detailed route ended
with no violations. The final grid's wider M5 straps (see below) cost the signal
wires some tracks in the spine.

Figures by stage
~~~~~~~~~~~~~~~~

=============================  ========  ========  ========  ========  ========
figure                         place     tree      global    global    final
                                                   route     route,
                                                             repaired
=============================  ========  ========  ========  ========  ========
setup WNS at SS (ps)           +37.8     +6.7      -82.4     +24.6     +28.5
setup TNS at SS (ps)           0         0         -288.4    0         0
hold WNS at SS (ps)            +10.7     +15.4     +8.3      +18.0     +15.7
setup WNS at FF (ps)                     +201.1    +180.8    +202.7    +218.8
hold WNS at FF (ps)                      +5.9      -12.5     +7.7      +8.0
hold TNS at FF (ps)                      0         -75.1     0         0
standard cells                 43,410    46,463    46,463    51,680    51,680
cell area (um2)                6,018.1   6,651.1   6,651.1   7,096.5   7,096.5
SLVT share of cells            12.8%     9.0%      9.0%      7.8%      7.8%
=============================  ========  ========  ========  ========  ========

Placement is timed with ideal clocks at the slow corner alone. Hold took
6,693 buffers after the tree and 4,137 after global route, most on scan
chains that cross between clock gates' branches and on the SRAMs' inputs.

=============================  ================
wire length                    776,174 um
wire on M6 / M7                215,796 / 82,827 um
router violations              0
fill and decap cells           70,937
SLVT share                     7.8% (4,006 of 51,680)
=============================  ================

Sign-off
~~~~~~~~

The first whole run (``build/signoff/rpu_top.route1``) failed for two
faults of the flow, both mended since:

* The trunk's buffers and their nets had the same names (``clk_root``),
  which the final netlist can't hold, so every check that reads it stopped
  (``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``,
  ``power``, ``ir``), and 21 nets had no parasitics. The buffers are now
  ``clkbuf_*``.
* The GDS merge read the lane's LEF by a path relative to the top's DEF,
  did not find it and placed an empty lane of its own, so ``lvs`` and
  ``drc`` found all 16 lanes away from their places. The merge now gives
  every LEF by its full path.

Its timing passed in both modes at every corner (setup 24.7 ps at SS, hold
8.2 ps at FF), and so did ``clocks``, ``electrical``, ``routing``,
``macros``, ``levels`` and ``goals``.

The second whole run (``build/signoff/rpu_top.route2``, on the layout of
commit 3725fd5, before its new crossing and unread-input entries) passed
26 checks, among them ``slack`` in both modes at every corner,
``gatesim``, ``equiv``, ``rtl``, ``lvs``, ``drc``, ``power``, ``mutants``
and ``levels``, and failed three:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": texel_data[126], ...
   FAIL  crossings    2 of 3 items passed
           fail unlisted/func: 46 crossings with no [[crossing]] entry: u_config.cfg_request (ring_clk) to ...
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.3159 % (at most 2), 16.2 mV at u_texel_store.g_window[0].g_bank[3].u_sram.u_macro
           fail drop/VSS: 2.2783 % (at most 2), 15.9 mV at u_texel_store.g_window[0].g_bank[1].u_sram.u_macro

The eight texel bits carry nothing by the interface and are now listed as
unread inputs, and the handshake crossings as synchronisers and qualified
data. The drop sat at the texel SRAMs, which draw 32 mW in the middle of
the spine, where M5 straps of 0.12 um and M8 and M9 at a pitch of 21.6 um
were too thin. The grid now has M5 straps of 0.216 um and M8 and M9 at
10.8 um, and the layout was rebuilt from the grid on.

The third whole run (``build/signoff/rpu_top.route3``) on that layout
passed every check. It still reported ``structure``, ``crossings`` and
``ir`` as failed, only because ``signoff/pending`` held a row for each
with nothing failing under it, and those rows are gone:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row rpu_top:ir: remove the row
   drop/VDD: 1.1733 % (at most 2), 8.21 mV at u_texel_store.g_window[0].g_bank[3].u_sram.u_macro
   drop/VSS: 1.094 % (at most 2), 7.66 mV at u_texel_store.g_window[0].g_bank[3].u_sram.u_macro

==============================  =======  =======  =======
slack (ns)                      SS       TT       FF
==============================  =======  =======  =======
setup, func                     0.033    0.180    0.230
hold, func and shift            0.010    0.007    0.003
==============================  =======  =======  =======

Sign-off reads a mean clock latency of 358 ps at SS and 53.6 ps of skew over
the top's own registers, 15.5 ps of port skew and a clock slew of 22.4 ps.
The top draws 137.6 mW on the bench's workload, 115.7 mW of it in the
macros. All levels together hold 179,520 cells.

With the pending rows gone, the fourth whole run
(``build/signoff/rpu_top.route4``) on the same layout, that of commit
ee66ed0, signed the top off:

.. code-block:: text

   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       16 of 16 items passed
   figures: bench_pixels_per_kilocycle=1000 synth_cells=33418 die_area_um2=87494
     core_area_um2=26665 cell_area_um2=7096.5 wire_length_um=7.7617e+05 power_mw=137.62
     period_ns=0.909 setup_slack_ns=0.033156 hold_slack_ns=0.00271 timed_endpoints=40878
     exceptions=10 excepted_endpoints=192 max_delays_ns=0.909
   SIGNOFF PASS rpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The third run wrote the top's rows of ``runs/signoff.csv``, and the fourth
held its figures to them.

Rebuild with the reset fix
~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 00434ee added a synchronizer of ``ring_rst_n`` in the core domain
(``runs/rpu_checks.rst``), two flops more, so the top was synthesized and
laid out again with the same flow and settings. The lane and its views
were not touched.

=============================  ==========  ==========
figure, final database         ee66ed0     00434ee
=============================  ==========  ==========
setup WNS at SS (ps)           +28.5       +24.7
hold WNS at FF (ps)            +8.0        +6.3
standard cells                 51,680      50,254
cell area (um2)                7,096.5     7,049.5
SLVT share of cells            7.8%        21.7%
wire length (um)               776,174     771,721
fill and decap cells           70,937      75,823
clock over both levels (ps)    339 to 409  341 to 396
skew over both levels (ps)     70.4        55.5
=============================  ==========  ==========

Repair on the global routes chose more SLVT cells this time, still far
under the 35% limit. The fifth whole run (``build/signoff/rpu_top.route5``)
passed every check but ``record``, which found 196 excepted endpoints
against the 192 recorded, the new synchronizer's. The sixth run
(``build/signoff/rpu_top.route6``) renewed the top's rows of
``runs/signoff.csv`` with ``--record``:

.. code-block:: text

   PASS  crossings    6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   drop/VDD: 1.1757 % (at most 2), 8.23 mV at u_texel_store.g_window[0].g_bank[3].u_sram.u_macro
   drop/VSS: 1.0957 % (at most 2), 7.67 mV at u_texel_store.g_window[0].g_bank[3].u_sram.u_macro
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rpu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  =======  =======  =======
slack (ns)                      SS       TT       FF
==============================  =======  =======  =======
setup, func                     0.034    0.185    0.234
hold, func and shift            0.018    0.010    0.006
==============================  =======  =======  =======

Sign-off reads a mean clock latency of 353 ps at SS and 47.3 ps of skew
over the top's own registers, 20.4 ps of port skew and a clock slew of
25.3 ps. The top draws 138.3 mW on the bench's workload, 115.7 mW of it in
the macros.

A clean checkout at commit ad7f15c, built by ``make signoff`` into an
empty folder, gave a lane and a top whose DEF and GDS are identical to
these, byte for byte. Commit 71c0691 then moved the repeated repair and
report steps of the layout scripts into procedures. Both levels were
rebuilt from the floorplan on, and their DEF, GDS, netlists, parasitics
and the lane's timing views came out identical to the signed-off ones,
so the sign-off above stands for that commit.

Not checked here: crosstalk, and the top's IR drop with a real bump map,
since the power sources are the default straps. Flat timing of both
levels is in ``runs/rpu_checks.rst``.
