Repairs at the top's ports
==========================

Five faults were found at the ports of ``rpu_top`` with legal inputs, and
each now has a bench run that failed before its repair and passes after
it. The RTL changed in the top's units only. The lane's RTL is unchanged,
so its layout is not rebuilt.

Last pixels of a frame
----------------------

A frame's last tile was held inside the block by the next frame. Frame A
of one tile, then frame B's header and first tile on the depth stream,
with B's window not sent: pixels 0 to 251 of A left and 252 to 255 stayed
in the blend for as long as B's window was withheld. B's first read found
its window missing, and the registered stall held every stage from the
lanes to the output FIFO's push, A's last four pixels among them. With
B's first tile not the last of its frame and B's second tile withheld,
the readout itself stopped 19 to 23 pixels short of A's end, because the
stall at the period boundary holds the lanes, and the readout of a tile
runs three cycles plus the plane latency into the next period.

Two changes:

* the stages after the texel SRAM (its output register, the quad capture,
  the two blend stages and the FIFO push) get a stall register of their
  own, ``stall_out``, set by the output FIFO alone. For the other causes
  they run on and take an empty slot behind the held read;
* the sequencer starts a null period, instead of stalling, when the
  second tile of a frame is not ready while the last tile of the frame
  before is still read out.

``+test=frame_tail_window_late`` sends the three variants. Before the
repair: 252 of 256 pixels of A out when B's window is withheld, 233 when
B's second tile is withheld. With only the first change, the second
variant left 237 of 256, which is what the null period is for.

Ring writes while the core is in reset
--------------------------------------

A COMMIT written while ``core_rst_n`` was held low stayed open, because
the core could not acknowledge it, and the ring node held every later
write to RATIO, NEAR or COMMIT in its front register with
``ring_in_ready`` low. Every word behind it, for any node, waited until the
core left reset. Now a COMMIT written during a busy handshake keeps its
own copy of RATIO and NEAR and starts when the handshake closes, so no
register write waits. The node lost its hold input.

``+test=ring_core_reset_hold`` checks that every packet is answered or
forwarded within 16 ring cycles while the core is in reset, and that the
core loads the last committed bundle when it leaves it. Before: the RATIO
write behind the COMMIT was taken and not answered, with 2 words not
taken after 16 ring cycles. ``ring_hold`` and ``uncommitted_reset`` had
checked the old holding and were rewritten to the new rows of the
interface description, and each fails on the old RTL.

Power-up with the ring pin held three cycles
--------------------------------------------

The core ignored the ring's request only while the synchronized
``ring_rst_n`` was low. The ring resets its request flop at the fourth
ring edge after the pin falls (two synchronizer flops and the ``ring_rst``
register), so a pin held the documented three cycles rose before the flop
was reset, and a core released first could take an undefined request. Now
the core also synchronizes the ring's ``ring_rst`` register and takes the
request only while that is low, and the pin passes two more flops, so the
register, set at the third ring edge, is always seen first.

The four-state reset check gained a run with the core released first and
the ring pin held three ring cycles (``+core_reset_cycles=20
+ring_reset_cycles=3``), on the RTL and on the final netlists. On the RTL
before the repair:

.. code-block:: text

   depth_ready       core      252     215        37.269      231.795             never    x  FAIL
   texel_ready       core      252     215        37.269      231.795             never    x  FAIL

Both pass after it.

Lane count
----------

``rpu_top`` instantiated ``rpu_lane`` without its ``LANES`` parameter, so
the lanes clamped v at 2047 at every lane count instead of 128 L - 1. At
12 and 14 lanes a tile whose rows map below the window read bank rows that
no window writes. The top now passes the parameter. At 16 lanes the lane
is the same module as before and synthesis keeps its name.

At 12 and 14 lanes the block also lost cycles at tile and frame
boundaries. The vertex unit started the next entry only after the last
vertices of a tile had drained, then read the header and ran the tile
preamble, 25 cycles from the last vertex to the next tile's first at a
tile boundary and 35 at a frame boundary. That fits the 14 unused slots
of a period at 16 lanes but not the 6 at 14 or, at a frame boundary, the 8
at 12. The header now starts the cycle after a tile's last vertex starts,
reading the pose words that the last vertex still uses last, and the
preamble starts five cycles after it, with its W row first. The next
tile's first vertex starts 15 cycles after the last one. Vertices in
flight keep their own copy of the tile position.

``make bench-lanes`` runs the top bench at 12, 14 and 16 lanes, with
cases that the model writes at each count:

==============================  ==========================  ==========
run                             before                      after
==============================  ==========================  ==========
v_clamp, 12 and 14 lanes        pixel 64 (row 4) unknown    pass
throughput, 12 lanes            882 pixels per kilocycle,   1000
                                192 empty cycles at each
                                frame boundary
throughput, 14 lanes            866, 224 to 230 at each     1000
                                frame boundary and 6 in
                                each tile
throughput, 16 lanes            1000                        1000
==============================  ==========================  ==========

The throughput case is 83 tiles in 12 frames of 1, 5 and 40 tiles, sent
back to back with both streams valid in every cycle.

Function checks
---------------

Every run of the top bench passes on the RTL, with the two new ones. The
sign-off command's function checks of the top (``make
signoff-function-top`` at commit 7b9ba81):

.. code-block:: text

   OPEN  design       13 of 14 items passed
           fail bench/runs: 14 runs (at most 12) [open: tool: ...]
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed

The mutants caught 29 of 30 over all modules and 19 of 20 in control
logic. The two survivors cannot be shown at the ports: lane 9's reset held
inactive (as before, ``runs/rpu_top_mutants.rst``), and the sequencer's
``previous_last`` without its reset, which the first real tile overwrites
before any decision reads it, because every use of it also needs
``current_real``, which is reset.

The design description names 14 bench runs, and the sign-off command takes
twelve at most, so its design check stays open on that item
(``tb/pending``). Its bench, gate-level, mutant and coverage checks run all
14. At release 1.7 the locked description lists twelve runs that hold the
same 14 tests, and the top is signed off (``runs/release_1.7.rst``).
