IRRAWADDY-RPU interface
=======================

This is what the block shows at its ports and registers, and what a
testbench checks. All stream ports use valid and ready: a transfer happens
at a rising edge of ``core_clk`` where both are high, valid never waits for
ready, and data is held while valid is high and ready is low.

Top ports
---------

=====================  ===  =====  =========  ===============================================
port                   dir  width  clock      notes
=====================  ===  =====  =========  ===============================================
``core_clk``           in   1                 909 ps
``core_rst_n``         in   1      async      low resets the core domain
``depth_valid``        in   1      core       depth stream
``depth_ready``        out  1      core
``depth_data``         in   64     core       frame headers, tile descriptors, grid samples
``texel_valid``        in   1      core       texel stream
``texel_ready``        out  1      core
``texel_data``         in   128    core       one quad of four RGB10 texels
``pixel_valid``        out  1      core       pixel stream to the display composer
``pixel_ready``        in   1      core
``pixel_data``         out  32     core       RGB10 and two flags
``ring_clk``           in   1                 10 ns, asynchronous to ``core_clk``
``ring_rst_n``         in   1      async      low resets the ring domain
``ring_in_valid``      in   1      ring       configuration ring, from the previous node
``ring_in_ready``      out  1      ring
``ring_in_data``       in   16     ring
``ring_out_valid``     out  1      ring       to the next node
``ring_out_ready``     in   1      ring
``ring_out_data``      out  16     ring
``scan_en``            in   1                 scan shift enable, 0 in functional mode
``scan_in``            in   S                 one bit a chain
``scan_out``           out  S                 one bit a chain
=====================  ===  =====  =========  ===============================================

S is 2L lane chains plus the core chains and the ring chain (see the scan
section of the specification). In the RTL ``scan_out`` is driven low and
``scan_in`` is unread; scan insertion connects them.

Depth stream
------------

The depth stream carries frames. A frame is a header of six beats followed
by one or more tiles, and the last tile of a frame has its ``last`` bit set.
The beat after a last tile starts the next frame's header. Framing is by
position only: after a core reset the sender must restart with a header.

Header beat b (b = 0..5) carries two entries of the pose delta, in row-major
order (entry 4r + c is m[r][c]):

=========  ===================================
bits       field
=========  ===================================
[23:0]     entry 2b, signed Q4.20
[55:32]    entry 2b + 1, signed Q4.20
others     ignored
=========  ===================================

A tile is one descriptor beat and 2 (CY + 1) grid beats (12 at L = 16).

=========  ======  =================================================
bits       name    meaning
=========  ======  =================================================
[11:0]     tile_x  output pixel column of the tile's left edge (multiple of 16)
[23:12]    tile_y  output pixel row of the tile's top edge (multiple of L)
[35:24]    wx      source column of the window's left edge
[47:36]    wy      source row of the window's top edge
[48]       last    the last tile of its frame
others             ignored
=========  ======  =================================================

Grid beats come in vertex-row order, two a row. Beat 2j carries samples
d(0, j) to d(3, j) in bits [15:0], [31:16], [47:32] and [63:48]; beat 2j+1
carries d(4, j) and d(5, j) in [15:0] and [31:16], and its other bits are
ignored. Sample d(i, j) is the depth at source pixel
(8 ((wx >> 3) + i), 8 ((wy >> 3) + j)).

Texel stream
------------

One window per tile with pixels, in tile order, 16 L beats a window. Beat k
carries the quad at quad column k mod 16 and quad row k / 16, that is the
texels (2 qx + a, 2 qy + b) relative to the window:

===========  =======
bits         texel
===========  =======
[29:0]       a = 0, b = 0
[61:32]      a = 1, b = 0
[93:64]      a = 0, b = 1
[125:96]     a = 1, b = 1
===========  =======

Bits [31:30], [63:62], [95:94] and [127:126] are ignored. A texel is RGB10
with R in its bits [29:20], G in [19:10] and B in [9:0]. Windows of
consecutive tiles follow each other without a gap; null tiles have none.

Pixel stream
------------

One beat a pixel, tile by tile in the order the tiles arrived, and inside a
tile in raster order: row 0 columns 0 to 15, then row 1, up to row L-1.
Null tiles send nothing.

=========  ============================================================
bits       field
=========  ============================================================
[29:0]     RGB10, zero for a hole
[30]       stretched: the pixel was filled by a stretched triangle
[31]       hole: no triangle covers the pixel
=========  ============================================================

Throughput is one pixel per cycle while both input streams keep up and the
composer is ready. With the composer ready, a tile's first pixel leaves by the
later of two times: 16 L + 100 cycles after the latest of its last depth beat,
the last pixel of the tile before it and, unless the tile ends its frame, the
last depth beat of the next tile; and 16 cycles after the last quad of its
window. Unless the next tile ends the frame, a tile's last 19 pixels also wait
for the depth beats of the tile after it (specification, Stall).

Configuration ring
------------------

The ring carries 16-bit words in ``ring_clk``, with valid and ready in
both directions. A packet is two words, a header and a data word:

=========  ======  =============================================
bits       name    meaning
=========  ======  =============================================
[15:14]    cmd     1 write, 2 read, 3 response, 0 no operation
[13:8]     node    node number; this block is node 5
[7:0]      addr    register address
=========  ======  =============================================

A packet with ``node`` = 5 and cmd 1 or 2 is taken by this block and
replaced on ``ring_out`` by a response packet (cmd 3, the same node and
address) whose data word is the write's data word as received, all 16 bits
(write), or the register's value (read). Every other packet is forwarded
unchanged, in order. Each word leaves two ring cycles after it is taken
while ``ring_out_ready`` is high, and the response header of a packet for
this node waits for that packet's data word. The node holds off its input
with ``ring_in_ready`` while it cannot take a word. A read takes the
register's value when the node answers, which ``ring_out_ready`` can delay.
A ring reset drops the words that the node holds, and the first word taken
after it is a header.

Registers (ring domain):

=====  ========  ======  ==========  ============================================
addr   name      access  reset       meaning
=====  ========  ======  ==========  ============================================
0x00   ID        RO      0xA7E0      block identity
0x01   RATIO     RW      0x0020      [7:0] stretch ratio, Q4.4 (2.0 at reset)
0x02   NEAR      RW      0x0100      [15:0] near limit, unit of the depth samples
0x03   COMMIT    WO      0           any write starts a commit; reads as zero
0x04   STATUS    RO      0           [0] commit open, [1] core configured
0x05   FRAMES    RO      0           frames completed by the core, modulo 2^16
=====  ========  ======  ==========  ============================================

Other addresses read as zero and ignore writes. Bits of RATIO above bit 7
read as zero.

A commit copies RATIO and NEAR into the staging bundle and sends it to the
core. STATUS[0] is high from the commit's write until the core has
acknowledged it and the handshake is closed. STATUS[1] is high while the
core has a configuration loaded since its last reset. FRAMES counts frames
whose last pixel has entered the output FIFO, as last seen through the
status handshake.

A core reset restarts the frame count at zero. FRAMES keeps the last count
seen until the core reports again after the reset. A ring reset alone sets
FRAMES to zero until the core's next report, and STATUS[1] keeps following
the core. The core's own reload after a reset does not raise STATUS[0].

Where requests meet
-------------------

======================================  ==========================================================
case                                    outcome
======================================  ==========================================================
write to RATIO, NEAR or COMMIT while    taken and answered at once. A COMMIT then waits with its
a commit is open                        own copy of RATIO and NEAR and starts when the open
                                        handshake closes. A later COMMIT replaces a waiting one,
                                        and STATUS[0] stays high until the last has closed
read, or packets for other nodes,       taken and forwarded as usual
while a commit is open
COMMIT while the core is in reset       the commit stays open until the core leaves reset and
                                        acknowledges. The ring keeps taking, answering and
                                        forwarding packets meanwhile, and the core loads the last
                                        committed bundle when it leaves reset
ring reset during an open commit        the handshake ends; the core keeps its previous
                                        configuration or the whole new bundle, never a mix
core reset during an open commit        the core captures the bundle again after its reset
core reset with writes not committed    the core reloads the last committed bundle
word offered in the first ring cycle    not taken: ``ring_in_ready`` rises only after the
after ``ring_rst_n`` rises              synchronized reset ends
beat offered in the first core cycle    not taken: the readies stay low until the first
after ``core_rst_n`` rises              configuration load
core leaves reset before the ring's     the core takes the ring's request only while
reset has acted                         ``ring_rst_n`` is high and the ring's reset register is
                                        low, both seen through synchronizers. That register is
                                        set at the third ring edge after the pin falls, so the
                                        core never loads an undefined bundle when the pin is held
                                        three ring cycles or more
last tile of a frame, with the next     all its pixels leave. A read that waits for a window holds
frame's window or second tile missing   only the stages up to the texel SRAM, and a missing second
                                        tile starts a null period while the last tile is read out
grid write and vertex read on one       the vertex read goes first; the write waits in the grid
grid SRAM                               store's buffer
window write and window read            never meet: the loader writes the other window; a freed
                                        window is written from the cycle its last read is
                                        captured
stall and loader                        the loader keeps writing the window it fills; the
                                        window being read holds its output
texel beat for a window whose buffer    held off by ``texel_ready`` once the texel FIFO is full
is still being read
composer not ready                      pixels wait in the output FIFO, then the pipeline stalls;
                                        no pixel is lost or repeated
======================================  ==========================================================

Raster lane ports
-----------------

=====================  ===  =====  ===============================================
port                   dir  width  notes
=====================  ===  =====  ===============================================
``core_clk``           in   1      lane clock, pin at the middle of the spine edge
``core_rst_n``         in   1      synchronous reset from the top, registered at the pin
``lane_row``           in   4      tile row of this lane, tied at the top
``stall``              in   1      holds every lane register at the end of the cycle
``plane_load``         in   1      a triangle is on ``plane_data`` (every 4 cycles)
``plane_data``         in   384    the plane bus word (specification, Plane bus)
``read_col``           in   4      column to read from the front bank
``read_u``             out  11     u of the pixel read, 5.6
``read_v``             out  11     v of the pixel read, 5.6
``read_state``         out  2      0 empty, 1 normal, 2 stretched
``scan_en``            in   1
``scan_in``            in   2
``scan_out``           out  2
=====================  ===  =====  ===============================================

``read_*`` are registered in the lane and answer ``read_col`` of the
previous cycle. The lane registers ``core_rst_n`` at its pin, so it takes
a plane word from the second cycle after the top releases it. The lane's timing relative to ``plane_load`` is in the
specification (Pipeline).
