rpu_top from placement to GDS
=============================

The top was built on the routed lane's views, through its own clock trunk,
global and detailed routing, fill and a merged GDS, and ran whole through
sign-off four times, the last of them a pass. The tool logs behind the
figures of the last layout are in ``tools/logs/rpu_top_route.txt``.

Clock tree
----------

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
------------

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
----------------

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
--------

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
--------------------------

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
