IRRAWADDY-RPU specification
===========================

IRRAWADDY-RPU reprojects each eye's rendered frame, one output tile at a
time, so that it matches the head pose at scan-out. The depth grid of the
frame is moved by a pose delta, every grid cell becomes two screen
triangles, and a column of raster lanes finds for each output pixel the
nearest triangle and the source coordinate it carries. The top then samples
the source texels around that coordinate and sends one blended pixel per
cycle to the display composer.

The block is an ASAP7 hard macro at 1.1 GHz (909 ps) in two levels:
``rpu_lane``, hardened once and placed L times, and ``rpu_top``, which holds
everything else and the ten SRAMs. Ports, stream formats and registers are
in the companion document, IRRAWADDY-RPU interface. This document fixes
the arithmetic, the pipeline, the floorplan and the clocking. The Python
reference model in ``model/`` follows it bit for bit, and the RTL is
bit-exact to the model.

Geometry
--------

The lane count L is a parameter of ``rpu_top`` (``LANES``), even, from 12 to
16. It is set to 16 (see the sizing record in ``runs/``).

=============================  ==============================  ===========
quantity                       formula                         L = 16
=============================  ==============================  ===========
tile                           16 x L pixels                   16 x 16
tile period                    16 L cycles                     256
source window                  32 x 2L texels                  32 x 32
quads in a window              16 x L                          256
grid cells across a window     5                               5
grid cells down a window       CY = floor((2L + 6) / 8) + 1    5
grid vertex rows per tile      CY + 1                          6
triangle slots per tile        4L                              64
triangles used per tile        10 CY                           50
=============================  ==============================  ===========

A tile is identified by its top-left output pixel (``tile_x``, ``tile_y``)
and reads the source window whose top-left texel is (``wx``, ``wy``). The
depth grid is sampled every 8 source pixels, so grid vertex (i, j) of a tile
(i = 0..5, j = 0..CY) lies at source pixel

.. code-block:: text

   sx = 8 * ((wx >> 3) + i)        sy = 8 * ((wy >> 3) + j)

and has window-relative source coordinates ``ru = sx - wx`` and
``rv = sy - wy`` (integers from -7 to 40). The window's vertices lie in a
5 x CY block of cells. Every cell of that block is set up, including cells
that only touch the window edge.

Number formats
--------------

Integers below are exact. ``>>`` is an arithmetic shift right (floor for
negative values), ``clamp(x, lo, hi)`` saturates, and widths are two's
complement unless the table says unsigned.

=====================  ========================  ==============================
value                  format                    notes
=====================  ========================  ==============================
pose delta m[r][c]     signed 24 bits, Q4.20     r = 0..2 (rows), c = 0..3
depth sample d         unsigned 16 bits          1/65536 of the far distance
screen position        signed 17 bits, 12.4      x16, y16: pixels times 16
tile-relative position signed 16 bits, 11.4      px, py
vertex depth zq        unsigned 16 bits          same unit as d
source coordinate      unsigned 11 bits, 5.6     u, v stored in a lane
texel                  RGB10, 30 bits            R [29:20], G [19:10], B [9:0]
stretch ratio          unsigned 8 bits, Q4.4     register RATIO
near limit             unsigned 16 bits          register NEAR, unit of d
=====================  ========================  ==============================

Reciprocal
----------

Both divisions (by the vertex depth and by the triangle area) use one
reciprocal: a 64-entry seed table and one Newton step. For an integer
``n >= 1`` with bit length ``k`` (so ``2^(k-1) <= n < 2^k``):

.. code-block:: text

   m    = n << (16 - k)   if k <= 16,   else  n >> (k - 16)     (2^15 <= m < 2^16)
   i    = (m >> 9) & 63
   s    = SEED[i] = floor(2^15 / (129 + 2 i))                   (128 .. 254)
   e    = m * s
   t    = 2^24 - e
   R    = (s * t) >> 15                                          (17 bits)

``R / 2^(15 + k)`` is never above ``1 / n`` for ``n`` below ``2^16``, and at
most ``1.6 x 10^-4`` of it below (about 12.7 bits; ``n`` = 15361 is the worst
case). The seed is the reciprocal of the middle of its interval in Q0.8.
The result is the pair (R, k). Note that bits of ``n`` below the top 16 are dropped before the
table. ``R`` stays below 2^16 (65532 at most, for ``n`` a power of two),
so the reciprocal is slightly low: an identity pose places a vertex up to
``1 + sx / 400`` sixteenths of a pixel left of ``16 sx`` (one for small
``sx``, ten at ``sx`` = 4088).

Vertex transform
----------------

For each grid vertex, with its sample ``d`` and the tile's pose delta:

.. code-block:: text

   c_r = m[r][0] * sx + m[r][1] * sy + m[r][2]       r = 0, 1, 2   (38 bits)
   a_r = c_r * d + (m[r][3] << 16)                                   (55 bits)
   X = a_0 >> 20      Y = a_1 >> 20      W = a_2 >> 20                (35 bits)

The vertex is valid when ``W >= NEAR`` (and NEAR is at least 1; a NEAR of 0
acts as 1). For a valid vertex, with ``(R, k) = recip(W)``:

.. code-block:: text

   x16 = clamp((X * R) >> (k + 11), -65536, 65535)
   y16 = clamp((Y * R) >> (k + 11), -65536, 65535)
   zq  = min(W, 65535)

The transform is the pose delta applied to the homogeneous point
(sx z, sy z, z, 1), with z = d / 65536, followed by the perspective divide.
Because the matrix works on ``sx`` and ``sy`` directly, ``c_r`` grows by the
constant ``8 m[r][0]`` from one vertex to the next in a row, and may be
computed either way.

Triangle setup
--------------

Cell (ci, cj), ci = 0..4 and cj = 0..CY-1, gives two triangles in this vertex
order:

.. code-block:: text

   half 0:  V(ci, cj),     V(ci+1, cj),   V(ci, cj+1)
   half 1:  V(ci+1, cj),   V(ci+1, cj+1), V(ci, cj+1)

and the triangle goes to slot ``2 (5 cj + ci) + half``. Slots that no
triangle uses, and triangles that are culled, are sent as null triangles.
Slot 0 is always sent with the first flag, null or not.

Per triangle, with vertices in the order above:

1. **Cull on invalid vertex.** A triangle with an invalid vertex is culled.
2. **Tile-relative positions.**
   ``px = clamp(x16 - 16 tile_x, -32768, 32767)``,
   ``py = clamp(y16 - 16 tile_y, -32768, 32767)``.
3. **Area and winding.**
   ``area2 = (px1 - px0)(py2 - py0) - (px2 - px0)(py1 - py0)``.
   A triangle with ``area2 = 0`` is culled. If ``area2 < 0``, vertices 1 and
   2 swap and ``area2`` changes sign, so the interior has positive edge
   values from here on.
4. **Bounding-box cull.** Pixel centres lie at 16 p + 8. The triangle is
   culled if ``max(px) < 8``, ``min(px) > 248``, ``max(py) < 8`` or
   ``min(py) > 16 (L - 1) + 8``.
5. **Stretched flag.** ``stretched = 16 * max(zq) > RATIO * min(zq)``, with
   the tile's RATIO.
6. **Edges.** Edge 0 runs from vertex 1 to vertex 2, edge 1 from 2 to 0 and
   edge 2 from 0 to 1. For an edge from a to b:

   .. code-block:: text

      A = py_a - py_b                     (17 bits)
      B = px_b - px_a                     (17 bits)
      C = px_a * py_b - px_b * py_a
      topleft = A > 0  or  (A == 0 and B > 0)
      E00 = 8 A + 8 B + C - (0 if topleft else 1)        (33 bits)

   ``E(x, y) = E00 + 16 A x + 16 B y`` is the edge value at the centre of
   tile pixel (x, y), less one on edges that are neither top nor left. The
   pixel is inside when all three values are at least zero. This is the
   top-left rule: a centre exactly on a left edge, or on a horizontal top
   edge, belongs to the triangle, and one on any other edge does not.

   Only the sign of E(x, y) is used, and every step from E00 is a multiple
   of 16, so the four low bits of E00 never change a result and are not
   sent. The setup sends ``E00 >> 4`` (an arithmetic shift, 29 bits), and
   a lane tests ``(E00 >> 4) + A x + B y >= 0``, which has the sign of
   E(x, y). For example, with 16 A x + 16 B y = 16, E00 = -5 gives E = 11
   and -1 + 1 = 0 (inside), and E00 = -17 gives E = -1 and -2 + 1 = -1
   (outside).
7. **Attribute planes.** Depth uses the vertex depths zq with F = 8
   fraction bits. The source planes use ``ru`` and ``rv`` with F = 10. For a
   stretched triangle the two source planes are flat, at the ``ru`` and
   ``rv`` of its farthest vertex (the first vertex, in the order after step
   3, whose zq is the largest), so that the hole it covers fills from the
   background. Otherwise, for an attribute with vertex values a0, a1, a2,
   and ``(Ra, ka) = recip(area2)``:

   .. code-block:: text

      dx1 = px1 - px0   dy1 = py1 - py0   dx2 = px2 - px0   dy2 = py2 - py0
      nx  = (a1 - a0) * dy2 - (a2 - a0) * dy1
      ny  = (a2 - a0) * dx1 - (a1 - a0) * dx2
      Gx  = clamp((nx * Ra) >> (ka + 11 - F), GMIN, GMAX)
      Gy  = clamp((ny * Ra) >> (ka + 11 - F), GMIN, GMAX)
      P00 = clamp((a0 << F) + ((Gx * (8 - px0) + Gy * (8 - py0)) >> 4), PMIN, PMAX)

   The value at tile pixel (x, y) is ``P00 + Gx x + Gy y``: the attribute
   times 2^F, with the gradients per pixel. The clamps saturate at the
   bus widths below.

   =========  ========  ================  =================
   plane      F         Gx, Gy            P00
   =========  ========  ================  =================
   depth      8         signed 24 bits    signed 28 bits
   u, v       10        signed 18 bits    signed 22 bits
   =========  ========  ================  =================

A culled triangle still occupies its slot, as a null triangle with no
coverage, so that every tile takes the same 4L slots.

Plane bus
---------

A triangle reaches the lanes as one 384-bit word, ``plane_data``, LSB first:

==========  ========  ==========================================
bits        width     field
==========  ========  ==========================================
0           1         valid (0: null triangle, covers nothing)
1           1         first (slot 0 of a tile)
2           1         stretched
3 +63 e     17        A of edge e (e = 0, 1, 2)
20 +63 e    17        B of edge e
37 +63 e    29        E00 >> 4 of edge e
192         24        depth Gx
216         24        depth Gy
240         28        depth P00
268         18        u Gx
286         18        u Gy
304         22        u P00
326         18        v Gx
344         18        v Gy
362         22        v P00
==========  ========  ==========================================

Raster lanes
------------

Lane N owns tile row N (its ``lane_row`` input). For each pixel x = 0..15 of
that row and each triangle, with y = lane_row:

.. code-block:: text

   inside = valid and E_e(x, y) >= 0 for e = 0, 1, 2
   z = clamp((Pz00 + Gzx x + Gzy y) >> 8, 0, 65535)
   u = clamp((Pu00 + Gux x + Guy y) >> 4, 0, 2047)
   v = clamp((Pv00 + Gvx x + Gvy y) >> 4, 0, 128 L - 1)

The clamps keep u in [0, 31 63/64] and v in [0, 2L - 1/64], so a stored
coordinate always lies in the window. Each pixel keeps depth (16 bits), u
and v (11 bits each) and a state: empty (0), normal (1) or stretched (2).

Depth rule. A fragment that is inside passes when the pixel is empty; a
stretched fragment never passes against a filled pixel; a normal fragment
passes against a stretched pixel, and against a normal one when its depth is
strictly smaller. On a pass the pixel takes the fragment's z, u, v and state
(stretched or normal). Ties keep the earlier triangle. The read port
gives u = v = 0 for an empty pixel. The triangle with the
first flag treats every pixel as empty before its own test, so a tile needs
no clear cycle, and a null first triangle leaves the whole row empty.

Each lane keeps two banks of 16 pixels. It rasters a tile into the back bank
while the top reads the previous tile from the front bank, and the banks
swap at the tile boundary (see Pipeline).

Blend
-----

Each output pixel takes the lane's (u, v, state). An empty pixel leaves with
zero colour and flags ``hole``. Otherwise:

.. code-block:: text

   tx0 = u >> 6    fx = u & 63    tx1 = min(tx0 + 1, 31)
   ty0 = v >> 6    fy = v & 63    ty1 = min(ty0 + 1, 2L - 1)

and for each of R, G and B with texels t00 = T(tx0, ty0), t10 = T(tx1, ty0),
t01 = T(tx0, ty1), t11 = T(tx1, ty1):

.. code-block:: text

   top = t00 (64 - fx) + t10 fx
   bot = t01 (64 - fx) + t11 fx
   out = (top (64 - fy) + bot fy + 2048) >> 12

The weights are the 6-bit fractions, and the final shift rounds half up.
The clamp of the second column and row keeps a quad inside the written
window. A pixel from a stretched triangle carries the ``stretched`` flag.

Texel store
-----------

Eight 256x32 SRAMs hold two windows of four banks. Texel (tx, ty) of a
window is in bank ``2 (ty & 1) + (tx & 1)`` at address
``16 (ty >> 1) + (tx >> 1)``, which is the index of the quad that carries
it, so one texel-stream beat writes one word into each of the four banks of
a window at the same address. Bits [31:30] of a word are written as zero.
A pixel's four texels lie in four different banks, except where the clamp
makes tx1 = tx0 or ty1 = ty0, and then the same word serves both.

Windows are filled and read in tile order, one window per tile that carries
pixels (a null tile has none). Reads and writes never meet in one bank:
the loader fills one window while the blend reads the other. The swap is
decided in lockstep at the SRAMs by a write counter and a read counter:

* reads move to the next window in the cycle after its last quad is written,
  or later;
* writes move to a freed window at the earliest in the cycle in which the
  last read of that window is captured by the register after the SRAM. While
  the output FIFO's stall holds that capture back, the writes wait too,
  because a write changes the SRAM output that the frozen read must keep.

Without stalls neither rule costs a cycle, because 16 L writes of the next
window run beside the 16 L reads of the current one. For that the loader
must not run ahead: a tile's window starts loading only when the sequencer
grants it, five cycles after the readout of the tile before it starts. An
earlier start fills the window before the other one is free, and the loader
then waits with ``texel_ready`` low; a later one makes the first read of the
window wait for its last write.

Grid store
----------

Two 256x64 SRAMs keep the grid samples of tiles that have arrived and are
not yet transformed: even vertex rows in one, odd rows in the other, two
words a row (samples 0 to 3, then 4 and 5). Each tile has a slot of eight
words in each SRAM, and a frame header takes a slot of its own for the pose
delta, so 32 tiles and headers can wait. Vertex reads have priority over
writes, and a write from the depth stream waits in a two-entry buffer
until its SRAM is free. An SRAM is never asked to read and write in one
cycle.

Pipeline
--------

Every stage between setup and the blend runs in lockstep, counting only
cycles without a stall. A tile period is 16 L such cycles. In one period,
setup sends the 4L triangle slots of tile N+1 and the lanes raster them,
while the readout and the blend handle tile N.

* Setup sends a triangle every 4 cycles into the plane register P0 at the die
  centre. One register copy P1 at the centre of each half feeds that half's
  lanes, and the lane's input register P2 takes it. A triangle is in every
  lane's P2 in the same cycle, two cycles after P0.
* A lane computes the row base of each plane in the cycle after P2, then
  evaluates four pixels a cycle for four cycles, and stores each group of
  four in the following cycle (the one-cycle depth read, compare and update).
* A tile period holds either a tile with pixels or a null tile. When setup
  has no tile to start, the period is null if the last tile started was the
  last of its frame (or none has started since reset), or if the tile being
  read out is the last of its frame; otherwise the block stalls. A null tile
  sends only its first triangle, null, and its pixels are never sent. So the
  last tile of a frame always leaves the block without further input. When the pipeline holds no tile with pixels, a new tile
  starts its period at once instead of waiting for the period boundary.

Lane timing. Let the first triangle of a tile be on the lane's plane pins in
cycle n (``plane_load`` high). P2 takes it at the end of cycle n, the row
base is registered at the end of n+1, the first four pixels are evaluated in
n+2 and stored at the end of n+3, and the last four at the end of n+6. The
banks swap at the end of cycle n+2, after the last store of the previous
tile and before the first of the new one. A read column presented on
``read_col`` in cycle m is answered from the front bank on the ``read_*``
outputs in cycle m+1. The top therefore reads pixel p of the finished tile
with ``read_col`` in cycle n+3+p, for p = 0..16L-1 (row p / 16 in lane
p / 16, column p mod 16).

Stall
-----

The stall has three causes: the next tile's window is not loaded when its
first read is due, the output FIFO is too full to take the pixels in flight,
and setup has no tile or vertex data in mid-frame. It is registered once, in
the sequencer, and copied at most once for each half of the die from the
same logic. A stall high in cycle c holds, at the end of cycle c, every
register of setup, the plane registers, all lanes, the readout and the
blend's address stage, and drops the chip enable of the window being read.
The stages after the texel SRAM (its output register, the quad capture, the
two blend stages and the push into the output FIFO) have a stall register of
their own, set by the output FIFO alone. For the other causes they run on
and take an empty slot behind the held read, so the pixels ahead of a read
that waits for its window leave the block. The loader, the stream ports,
the grid store and the vertex unit keep working. Because the hold lands one
cycle after the cause is registered, each cause is raised one cycle early.

Configuration and status
------------------------

The configuration registers (RATIO and NEAR) live in the ring domain. A
commit copies them into a staging bundle, which stays unchanged from request
to acknowledge, and moves it into the core through a four-phase request and
acknowledge, each synchronized by two flip-flops. The core captures the
bundle into a pending register as soon as it sees the request, well inside
one ring cycle. The active configuration takes the pending value at once
after a core reset, and otherwise when the first beat of the next frame
header is taken. A frame is processed with the configuration active when
the first beat of its header was taken. Status (frames completed) returns the same way.

On leaving reset the core asks for a commit itself. The ring node answers by
sending the existing staging bundle again, without copying the registers, so
that software's uncommitted writes never reach the core. After a ring reset
the staging bundle holds the reset values.

Resets
------

``core_rst_n`` and ``ring_rst_n`` may be asserted at any time, without a
clock edge. Each is synchronized by two flip-flops in its own domain and
distributed through pipeline registers, and a lane registers its reset at
its pin. The logic inside is reset synchronously, so the block acts on a reset
at the fourth rising edge of its clock after the pin falls, and the clock
must run while the pin is low. Outputs are not defined in those first cycles. The internal reset
stays asserted for at least two cycles after the pin is released.

The ring's registers are undefined until its own reset has acted, at the
fourth ring edge after the pin falls. A core that leaves reset earlier could
otherwise see an undefined commit request and load an undefined bundle, so
the core takes the request only while ``ring_rst_n`` is high and the ring's
reset register is low, each seen through its own synchronizer. That
register is set at the third ring edge after the pin falls, before a pin
held three cycles can rise, and the pin passes two more flip-flops than the
register on its way to the core. The two pins can then be released in any
order, each after at least three cycles of its own clock.

A reset of one domain alone leaves the other running.

* **Core reset.** The pipeline is flushed, windows and grid store are
  emptied, ``depth_ready`` and ``texel_ready`` fall, and ``pixel_valid``
  falls. After the reset the core requests a commit, and the two readies stay
  low until the first configuration load. Both senders must then restart
  with a frame header and the first quad of that frame's first window, and
  the composer discards the partial frame. The ring keeps running.
* **Ring reset.** The ring node stops taking (``ring_in_ready`` low) and
  sending words, any open commit handshake ends, and the registers and the
  staging bundle return to their reset values. The core keeps its
  configuration, because it captures a whole bundle or none, and keeps
  processing.

Floorplan and clocking
----------------------

Sizes (derived):

* Plane bus: 3 x 63 + 76 + 58 + 58 + 3 = 384 bits.
* Lane pins: 384 plane, 4 column, 24 read, stall, load, clock, reset, row
  (4) and scan (5), 425 in all. M5's pitch is 0.048 um, so the 384 plane
  pins at two tracks each take 36.9 um of the 37.6 um edge, and M3
  (0.036 um) carries the rest on the same edge.
* Lane outline: the plan's estimate of 22,000 cells at about 0.13 um2 each
  and 58% utilization gave about 50 x 100 um. With the 384-bit plane bus
  the lane synthesizes to 9,064 cells (1,310 um2), and with scan flops and
  about 7% of repair growth the floorplan at 58% is 37.584 x 75.060 um
  (2,821 um2).
* Lane array: eight lanes of 37.584 um with seven channels of 9.936 um and
  margins of 6.048 um give 382.320 um across. Two lanes of 75.060 um, a
  70.200 um spine and margins of 2.160 um give 224.640 um down.
* Spine height: the texel SRAMs block M1 to M4, so the plane bus from each
  P1 copy, the readout and the texel data pass them east to west in the
  strips above and below them. In the first routed layout a cut through the
  texel SRAMs was crossed by 1,624 nets, about 99% of the horizontal tracks
  that a 70.2 um spine leaves there, and a 55 um spine overflowed. The
  spine's height is therefore set by that cut, never by the 42 um SRAM.
* Top outline: we read "about 2:1" as a width of 1.9 to 2.1 times the
  height. With the lane array alone, 2:1 needs a spine of
  382.320 / 2 - 154.440 = 36.7 um, about half of what the cut needs. So the
  spine runs on past the lane array at both ends. If it runs on by Z in all,
  2:1 needs a spine of 36.7 + Z / 2 um. We keep the routed 70.200 um spine,
  which gives Z = 2 x 224.640 - 382.320 = 66.960 um (155 sites of
  0.432 um), 33.696 um at the west end and 33.264 um at the east end. The
  outline is 449.280 x 224.640 um (2.00:1). The floorplan script works the
  ends out from the lane's outline in the same way.
* The ends are as tall as the spine only. Every SRAM stays within the
  spine's height, and the four corners beside the outer lanes hold no
  cells, only the M9 supply straps.

Along the spine, from west to east, x counted from the die's west edge:

==================  ====================  =====================================
x (um)              units                 reason
==================  ====================  =====================================
0 to 34             stream ports          both streams enter on the west edge
25.5 to 65.5        grid SRAMs            written from the depth port, read by
                                          the vertex unit east of them
65 to 240           vertex unit, setup,   P0 near the die centre (224.6), the
                    sequencer, ring node  ring and clock pins above it
119.3 to 139.3,     P1 copies             fenced at the centre of each half of
310.4 to 330.4                            the lane array
249.3 to 363.5      texel SRAMs           209.088 um and more from the lane
                                          array's west edge, as in the routed
                                          1.70:1 layout
364 to 449.3        blend, output FIFO    pixels leave on the east edge
==================  ====================  =====================================

Each P1 copy is fenced in two boxes of 20 x 12 um, one in the strip above
the SRAM row's height and one in the strip below it, centred on its half of
the lane array, and no other cell may be placed there. Left free, the placer
put both copies next to P0, so the outer columns' plane bus ran half the
die from there. The scan swap recreates every flop, and each new flop joins
the fence of the one it replaces; until release 1.1 it did not, so only the
two clock gates of each copy were held and its flops lay near P0. The east copy's fence lies over the texel SRAM row, so its
bus from P0 and back to column 4 crosses those SRAMs twice. At global route
that raised the nets across the SRAM row by about 6% and the tracks over
the router's reserve by about 19% (see the top's layout record), with no
edge short of tracks.

The texel stream runs from the west pins to its SRAMs through three
registers (port, quad and FIFO entry), over 249 to 364 um. The sequencer
keeps its own stall register (to the texel SRAMs) in the middle of the
spine, while the stall register of each half of the lane array (stall_w,
stall_e) is fenced with that half's P1 copy, so that it reaches all eight
lanes of its half within one cycle under crosstalk by timing windows.

The core clock enters on the north edge in the centre channel (x = 224.9
um), drops to the spine centre and runs east and west along the spine as a
trunk on M6 and M7 with a non-default rule, with a tap for each column of
lanes. An upper and a lower lane share each tap, and the spine's ends hang
on the taps of the outer columns. Insertion delay from ``core_clk`` to any register
of either level is at most 595 ps, split as about 200 ps inside a lane and at
most 390 ps from the pin to the lane clock pins, with at most 100 ps of skew
between any two registers of both levels.

Static IR drop is 3% per rail in all, shared as 1% for the lane and 2% for
the top, with 4 mW for each 256x32 SRAM and 6 mW for each 256x64 SRAM.

Port budgets (``func``): the texel stream 500 ps, the depth stream 455 ps,
the pixel stream 364 ps, each way and counted from the mean clock arrival at
the registers, and 5 ns each way on the ring. Every stream port meets a
register with no logic between, so an input has 909 - 500 - 30 = 379 ps
for its wire and the setup of its first register. The one exception is
``pixel_ready``, which drives the output FIFO's pop before any register
(the usual skid-free output stage), and its 364 ps budget leaves room for
that. The placer puts these registers where timing wants them, which is not
always at the pin (the ``texel_ready`` register lands about 96 um in).
