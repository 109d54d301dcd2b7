Integration notes
=================

IRRAWADDY-RPU is delivered as one hard macro, ``rpu_top``, which contains
sixteen placed copies of the hardened lane ``rpu_lane``. The SoC sees only
``rpu_top``. These notes cover what chip integration needs beyond the port
and register tables of the interface description.

Views
-----

=====================  ======================================================
view                   made by
=====================  ======================================================
GDS, LEF               the layout flow of each level (``make``)
Liberty, SS and FF     one timing session per corner, from the SDC without
                       driving cells
netlist                the scan-inserted netlist of each level
SPEF                   the extraction of the routed database
SDC                    ``constraints/rpu_top.sdc``, by mode
=====================  ======================================================

None of these views is signed off yet: the status of each level stands in
the README.

Placement in the SoC
--------------------

The macro is about 386 x 227 um. The texel and depth streams enter on the
west edge, the pixel stream leaves on the east edge to the abutting display
composer, and the ring and both clocks enter in the north centre channel.
Scan ports sit on the west edge below the streams. Signals use M1 to M7
inside the macro, and the SoC must not route over it on those layers. Power
enters on the M8 and M9 mesh over the whole macro.

Clocks and timing
-----------------

``core_clk`` runs at 909 ps and ``ring_clk`` at 10 ns, with no phase
relation. In scan shift both run at 5 ns with ``scan_en`` held high. The
stream budgets (500 ps texel, 455 ps depth, 364 ps pixel, each way) count
from the mean clock arrival at the macro's port registers, so the NoC bridge
and composer clock trees must be built to the same insertion delay as the
macro's, at most 595 ps from the ``core_clk`` pin.

Bring-up
--------

1. Hold ``core_rst_n`` and ``ring_rst_n`` low for at least three cycles of
   their own clock, with the clocks running, then release them in any order.
2. Over the ring, write RATIO and NEAR to node 5 and then COMMIT. Poll
   STATUS until bit 0 is low (the commit has closed) and bit 1 is high (the
   core holds a configuration).
3. Start the depth stream with a frame header and the texel stream with the
   first quad of the frame's first window. ``depth_ready`` and
   ``texel_ready`` stay low until the core has loaded a configuration.

A new configuration takes effect at the next frame header after its commit
closes. After a core reset alone, both senders restart with a frame header
and a window's first quad, the composer discards the partial frame, and the
core reloads the last committed configuration by itself.
