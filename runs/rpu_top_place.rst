rpu_top through placement
=========================

While ``rtl/rpu_top.sv`` still held the lanes alone, the spine units under
``rtl/`` were wired into a scratch copy of it, so that the top's flow could
be tried at its real size. The top that was then committed synthesizes to
the same netlist as that copy, byte for byte, and its placement with the
final flow gives the last column below. The top was placed against the
lane's placed views (38.016 x 76.140 um). The tool logs behind the quoted
lines are in ``tools/logs/rpu_top_place.txt``.

Synthesis gave 33,036 standard cells, 6,849 of them flops, in 4,846 um2,
with 22% SLVT. That is twice the specification's estimate of 16,000 cells,
but inside the 48,000 that the size check allows (1.5 times the top's
planned 32,000).
``rpu_setup`` alone synthesized to 15,567 cells and ``rpu_vertex`` to 7,652.
Layout then added about 17,000 more: timing-driven placement grew the cell
area by 24.5%, mostly in buffers of the plane bus, which reaches eight
lanes from each P1 register, and the rows took 1,349 taps and endcaps.

The outline follows from the lane: 8 x 38.016 um of lanes, 7 channels of
9.936 um and 6.048 um margins give 385.776 um across, and two lanes of
76.140 um with the 55.080 um spine and 2.160 um margins give 211.680 um.

With one setup repair before detailed placement the top missed the target
of -45 ps. The logic is deep on the vertex unit's multiplier, whose operand
choice sits in the same cycle as its first adder rows:

.. code-block:: text

   Startpoint: u_vertex.ring_full[3]$_DFFE_PP_
   Endpoint: u_vertex.u_multiplier.sum[31]$_DFF_P_
                       905.7   data arrival time
                       850.6   data required time
                       -55.1   slack (VIOLATED)

A second setup repair on the legal placement, followed by legalization
again, recovered most of it, and the placement step now does that for both
levels. That repair spent its first rounds on ``scan_en`` into the lanes,
which the flow timed at 909 ps with the plane bus's 300 ps input budget.
``scan_en`` is held in both sign-off modes and shifts at 5 ns, so the flow
now takes it to arrive with the clock. It still leads the repair's table
(``g_lane[15].u_lane/scan_en`` at -47 ps on the way), because the signal
crosses the die into each lane's own enable tree, but it ends met.

===========================  ==========  ==========  ==========  ==========
figure                       one repair  higher      two         scan_en
                                         effort      repairs     with clock
===========================  ==========  ==========  ==========  ==========
WNS (ps)                     -55.1       -58.5       -9.2        -3.7
TNS (ps)                     -2,891.5    -1,166.7    -23.3       -7.1
worst hold, ideal (ps)       -8.2        -8.3        -8.3        -8.3
cells placed                 51,356      51,679      51,276      51,581
cell area (um2)              7,662.5     6,924.0     7,717.6     7,127.9
SLVT share of cells          13.5%       14.5%       14.6%       14.0%
===========================  ==========  ==========  ==========  ==========

Each column keeps the changes of the ones before it.

The remaining misses are on the same multiplier and on the blend's sums
(-3.4 ps at ``u_blend.bottom[1][15]``). The worst hold slack comes from the
texel inputs, whose earliest arrival the constraints give as 0 ps; hold is
repaired after the clock tree.

A later state of the RTL, with edits to the readout, sequencer, texel
store, pixel output and top after commit fe88a8e, synthesized to 32,888
cells (6,851 flops) and placed at +5.3 ps WNS and 0 TNS, with its worst
paths still on the vertex multiplier (``u_vertex.u_multiplier.sum[39]``).

All 6,849 flops of the committed top are scan flops, stitched into seven core chains of 955 to
960 flops and one ring chain of 134, and the floorplan and layout checks
pass on the placed top.

Not checked: clock tree, hold with real clocks, routing, shift mode's
timing, and whether the plane bus buffering holds after routing. 
