rpu_top from placement to GDS
=============================

The top was built on the routed lane's views, through its own clock trunk,
global and detailed routing, fill and a merged GDS, and ran whole through
sign-off twice. The tool logs behind the figures are in
``tools/logs/rpu_top_route.txt``.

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
   top                          6646      294.1      346.9       52.8
   g_lane[0].u_lane             2137      290.3      299.7        9.4
   ...
   earliest 287.2 ps at g_lane[7].u_lane/u_eval.row_edge_a[0][12]$_DFF_P_/CLK
   latest 346.9 ps at u_texel_store.g_window[0].g_bank[1].u_sram.u_macro/clk
   skew 59.7 ps over 40838 clock pins
   PASS clock: 40838 clock pins, insertion 287.2 to 346.9 ps, skew 59.7 ps

The lanes' clock pins see the clock at 128.8 to 134.5 ps, and every
register of both levels between 287 and 347 ps, against 390 ps, 595 ps and
100 ps of skew. The latest pins are the texel SRAMs'. Sign-off reads a mean
latency of 306 ps and 45.7 ps of skew over the top's own registers at SS.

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

==================================  ==========  ==========  ==========  ==========
global route                        55.080 um,  55.080 um,  70.200 um   70.200 um,
                                    lanes       M6 open                 no crosstalk
                                    closed      over lanes              buffers
==================================  ==========  ==========  ==========  ==========
tracks over the router's reserve    99,747      9,392       1,080       1,213
edges short of tracks               43,009      0           0           0
setup WNS at SS before repair (ps)  not run     -220.5      -1.6        -29.9
standard cells after repair         not run     not run     74,954      49,974
==================================  ==========  ==========  ==========  ==========

The first column is what was left after 16 rounds, after which the router
went on and stopped with an error. The second column's repair was stopped
after half an hour without converging. Every edge of the last three had free tracks left,
which the router accepts. In the last column repair on the global routes
closed setup and hold, and the detailed route ended with no violations.

Figures by stage
----------------

=============================  ========  ========  ========  ========  ========
figure                         place     tree      global    global    final
                                                   route     route,
                                                             repaired
=============================  ========  ========  ========  ========  ========
setup WNS at SS (ps)           +40.7     +9.7      -29.9     +17.9     +18.6
setup TNS at SS (ps)           0         0         -90.5     0         0
hold WNS at SS (ps)            +10.7     +19.4     +3.5      +21.7     +19.5
setup WNS at FF (ps)                     +201.6    +170.5    +205.2    +227.1
hold WNS at FF (ps)                      +6.0      -18.8     +8.7      +8.6
hold TNS at FF (ps)                      0         -279.3    0         0
standard cells                 43,639    45,211    45,211    49,974    49,974
cell area (um2)                6,200.9   6,579.0   6,579.0   6,987.2   6,987.2
SLVT share of cells            12.5%     13.4%     13.4%     17.4%     17.4%
=============================  ========  ========  ========  ========  ========

Placement is timed with ideal clocks at the slow corner alone. Hold took
5,947 buffers after the tree and 4,283 after global route, most on scan
chains that cross between clock gates' branches and on the SRAMs' inputs.

=============================  ================
wire length                    762,225 um
wire on M6 / M7                213,481 / 79,822 um
router violations              0
fill and decap cells           72,864
SLVT share                     17.4% (8,696 of 49,974)
=============================  ================

Sign-off
--------

The first whole run (``build/signoff/rpu_top.route1``) failed for three
faults of the flow, all mended since:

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
commit 3725fd5, before its new crossing and unread-input entries) passed 26 checks, among them ``slack`` in both
modes at every corner, ``gatesim``, ``equiv``, ``rtl``, ``lvs``, ``drc``,
``power``, ``mutants`` and ``levels``, and failed three:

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
data; neither has been run again. The drop sits at the texel SRAMs, which
draw 32 mW in the middle of the spine: with M5 straps of 0.12 um and M8
and M9 at a pitch of 21.6 um the grid there is too thin. A denser grid
(M5 of 0.216 um, M8 and M9 at 10.8 um) is written but not yet run, so the
item stands in ``signoff/pending``.

Not checked here: the flat timing of data paths across both levels (only
the clock was timed flat), crosstalk, and the top's IR drop with a real
bump map, since the power sources are the default straps.
