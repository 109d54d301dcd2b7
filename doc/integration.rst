Integration notes
=================

IRRAWADDY-RPU is delivered as one hard macro, ``rpu_top``, which contains
sixteen placed copies of the hardened lane ``rpu_lane`` and ten SRAMs. The
SoC sees only ``rpu_top``. These notes cover what chip integration needs
beyond the port and register tables of the interface description. The
figures come from the release run named in the README.

Views
-----

``make handoff`` collects every view into ``build/handoff/``, checks it and
writes a manifest with the size, SHA-256 and commit of each file. All views
of a hand-off come from one routed layout of both levels.

=======================  ===================================================
view                     how it is made
=======================  ===================================================
GDS                      the final DEF of each level merged with the kit's
                         cell layouts. The top's GDS holds the sixteen
                         lanes. The SRAMs are empty cells, because the kit
                         ships no layout for them.
LEF                      an abstract of each level's final database. Every
                         metal layer that the level uses is blocked over
                         the whole macro, except the layer given to the
                         supply (M6 in the lane, M9 at the top).
Liberty, SS and FF       a timing model of each level, written in one
                         timing session per corner from the routed netlist
                         and its extracted wires. The top's session reads
                         the lane's own Liberty and LEF views. The
                         constraints are read without driving cells,
                         because the model would count the driving cell
                         into every arc, and with ``scan_en`` timed as an
                         input, so that it has arcs too. The arcs carry the
                         crosstalk by timing windows inside the level, so
                         that a path into or out of it is timed with what
                         its neighbours add to it inside.
netlist                  the scan-inserted, routed netlist of each level.
                         The top instantiates ``rpu_lane`` sixteen times.
SPEF                     the extraction of each routed database. The kit's
                         extraction rules hold a single model, so there is
                         one SPEF per level. The top's SPEF stops at the
                         lane pins, and neither level's SPEF counts the
                         other level's wires (see Parasitics across the
                         levels).
SDC, func and shift      the constraints of each level as sign-off reads
                         them, one file per mode, with every clock, delay
                         and exception written out as numbers and nothing
                         sourced.
scan chains              each chain's ports, length, clock and inversion,
                         traced from the netlists.
scan cells               a line for each scan cell of each level: chain,
                         position, instance, clock and inversions, from
                         the same trace. The capture simulation reads
                         these files (see Test).
reports                  the clock insertion and skew report and the flat
                         timing report, both generated from the same
                         layouts.
=======================  ===================================================

The hand-off check reads the folder in a fresh timing session. The top's
netlist, LEF and both Liberty views must hold the same ports with the same
directions, every input must have setup and hold arcs to ``core_clk`` or
``ring_clk`` and every output a clock-to-output arc, and every SDC must
read onto its netlist without a warning. Each scan cell file must name
every scan flop of its level once, at positions counted from 0 on a chain
of the level's scan ports.

Two gaps in the arcs are expected. The eight inputs ``texel_data[31:30]``,
``[63:62]``, ``[95:94]`` and ``[127:126]`` are unread, since each texel is
RGB10 in the low 30 bits of its word, so they have no arcs. ``core_rst_n``
and ``ring_rst_n`` have setup arcs but no hold arcs, because hold is a
false path from both reset pins. The timing models also leave out path
exceptions that have ``-to`` or ``-through``, here the bounds on the
crossings between ``core_clk`` and ``ring_clk``, so a model may be tighter
than the macro itself.

Parasitics across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane leaves M6 to the top, and the top runs much of its east-west
wiring on M6 straight over the lanes' M5 wires, with its M7 signals and
its M7 to M9 supply straps above them. Each level's own SPEF is extracted
alone, so the lane's wires see nothing over them and the top's wires see
nothing under them. ``make context-spef`` extracts each level again with
the other level's wires as context and writes these files to
``build/context/``:

===========================  ==============================================
file                         what it holds
===========================  ==============================================
``rpu_top.spef``             the top's nets, extracted with the M4 and M5
                             wires and the M6 supply straps of all sixteen
                             lanes placed under it. Lane wires over the
                             lane's signal pins are left out, because the
                             top's wires end on those pins.
``g_lane_N__u_lane.spef``    the lane's nets as seen in instance
                             ``g_lane[N].u_lane``: the lane's final database
                             with the top's M6 to M9 wires over that
                             instance's footprint, clipped to it and moved
                             into the lane's coordinates with the instance's
                             orientation (R0 for lanes 0 to 7, MX for lanes
                             8 to 15). One file per instance, because each
                             lies under different wires.
``manifest.txt``             the instance that each file belongs to, which
                             flat timing checks every file it reads against.
===========================  ==============================================

Every file holds exactly the nets of the level's own SPEF, with the same
names, and is read as that file is, a lane's under its instance with
``read_spef -path``. The extractor counts
capacitance to a wire on another layer as capacitance to ground, and it
never writes the other level's wires out as nets, so whatever a wire gains
from the other level appears as extra capacitance to ground on its own
net. No coupling capacitance names a net of the other level, so a
crosstalk analysis sees the other level's wires as load but not as
aggressors. The flat timing report gives the capacitance added to each
level and the timing on these files beside the timing on each level's own.
The hand-off carries each level's own SPEF only.

Placement in the SoC
--------------------

The macro is 449.280 x 224.640 um (2.00:1). The lane array and its spine
fill the middle, and the spine runs on 33.7 um to the west edge and 33.3 um
to the east edge, so the four corners beside the outer lanes hold no cells.
The texel and depth streams enter on the west edge, the pixel stream leaves
on the east edge to the abutting display composer, and the ring, both
clocks and both resets enter in the centre channel of the north edge. The
scan chains of the lanes in the east half of the array (chains 8 to 15 and
24 to 31) have their ports on the east edge, above the pixel stream, and
all other chains and ``scan_en`` on the west edge. Signal pins are 0.3 um
deep.

=======  ==============================================  ==========  =======
edge     ports                                           position    layers
=======  ==============================================  ==========  =======
north    ``core_clk``, ``core_rst_n``, ``ring_clk``,     x 223.0 to  M5, M7
         ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``   226.7 um
west     ``scan_out``, ``scan_in`` of chains 0 to 7,     y 123.4 to  M4, M6
         16 to 23 and 32 to 39, then ``scan_en``         128.0 um
west     ``texel_*``, then ``depth_*``                   y 128.1 to  M4, M6
                                                         146.8 um
east     ``pixel_valid``, ``pixel_ready``,               y 109.2 to  M4, M6
         ``pixel_data``                                  112.3 um
east     ``scan_out``, ``scan_in`` of chains 8 to 15     y 112.4 to  M4, M6
         and 24 to 31                                    115.4 um
=======  ==============================================  ==========  =======

Signals use M2 to M7 inside the macro, and the abstract blocks M1 to M8
over all of it. The SoC must not route over the macro on those layers. M9
is left open in the abstract, but it carries the macro's supply straps, so
the SoC can only connect to them there.

Supply
------

The macro has one supply pair, ``VDD`` and ``VSS``, with pins on the M9
straps that run the full height of the macro, 1.6 um wide at a pitch of
10.8 um. The SoC grid should drop onto these straps from above. The pins
also have small shapes on lower layers where rails and straps meet the die
edge. They lie under the blocked layers and are not meant for connection.

The static IR drop budget is 3% per rail for the macro, split as 1% for
the lane and 2% for the top. Sign-off's figures are in the README. They
take the macro's own M9 supply pins as ideal sources, so the drop in the
SoC grid down to those pins comes on top and belongs to the SoC's budget.

Clocks and timing
-----------------

``core_clk`` runs at 909 ps and ``ring_clk`` at 10 ns, with no phase
relation. In scan shift both run at 5 ns with ``scan_en`` held high. The
functional SDC holds ``scan_en`` at 0, and the shift SDC times it as an
input (see Test).

=================  =========  ===================================
ports              clock      budget each way (``func``)
=================  =========  ===================================
``texel_*``        core_clk   500 ps
``depth_*``        core_clk   455 ps
``pixel_*``        core_clk   364 ps
``ring_in_*``,     ring_clk   5 ns
``ring_out_*``
``scan_in``,       core_clk,  300 ps in, 400 ps out (chain 39 on
``scan_out``       ring_clk   ``ring_clk``)
=================  =========  ===================================

The budgets count from the mean clock arrival at the macro's registers.
They assume that the NoC bridge and the composer clock their own flops at
the same time as the macro clocks its registers, so the SoC's clock tree
must match the macro's insertion delay at the flops that face these ports.
The per-lane clock report in the hand-off gives the insertion from the
``core_clk`` pin to every register and SRAM at SS and FF. The limits are
595 ps of insertion and 100 ps of skew between any two registers of both
levels. The Liberty views carry the macro's clock tree delay, so a chip
timing run with them checks the match directly.

Each SRAM's clock pin is driven by a buffer of its own placed beside it.
The buffer hangs on the net of the top's clock tree, and has the size,
whose arrival puts the pin just before the earliest register that writes
or addresses the SRAM, so that hold into the SRAM does not rest on buffers
in its data. The clock report lists every SRAM's arrival against those
registers at SS and FF, and fails when an SRAM clocks more than 10 ps after
the earliest of them.

Both resets are asynchronous at the pins. Each goes to a two-flop
synchronizer only, and the SDC bounds the wire from the pin to one core
period (909 ps, ignoring clock latency) and drops hold. The ring and core
domains cross only inside the macro, through synchronized handshakes that
the SDC bounds to one core period.

Bring-up and reset
------------------

1. Hold ``core_rst_n`` and ``ring_rst_n`` low for at least three cycles of
   their own clock, with the clocks running. The macro acts on a reset
   only at the fourth clock edge after the pin falls, and its outputs are
   undefined until then. The pins can then be released in any order.
2. Over the ring, write RATIO and NEAR to node 5 and then COMMIT. Poll
   STATUS until bit 0 is low (the commit has closed) and bit 1 is high (the
   core holds a configuration).
3. Start the depth stream with a frame header and the texel stream with the
   first quad of the frame's first window. ``depth_ready`` and
   ``texel_ready`` stay low until the core has loaded a configuration.

A new configuration takes effect at the next frame header after its commit
closes. After a core reset alone, both senders restart with a frame header
and a window's first quad, the composer discards the partial frame, and the
core reloads the last committed configuration by itself. A ring reset
alone leaves the core running with its configuration.

Test
----

The macro is full scan. Every flop is a mux-D scan flop on one of 40
chains, each from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 31 are
the lanes' (chain k of lane N is chain 2N+k), 32 to 38 hold the top's own
core flops, and chain 39 the ring domain's 134 flops on ``ring_clk``. No
chain mixes the two clocks, so the chains need no lockup latches. The
block contains no memory test: the ten SRAMs have no built-in self-test
and no test access beyond the functional ports.

Two files of the hand-off describe the chains. ``scan_chains.rst`` gives
each chain's length and whether it inverts as a whole. The scan cell files
(``rpu_top_scan_cells.txt``, with the lanes' cells, and
``rpu_lane_scan_cells.txt`` for a lane alone) have one line for each cell:
its chain, its position (0 is the cell next to ``scan_in``), its instance,
its clock, and two flags. ``in_inversion`` is 1 where the cell takes the
complement of the bit at ``scan_in``, and ``out_inversion`` is 1 where
``scan_out`` shows the complement of the cell. Every scan flop has only an
inverted output, and repair added inverters on some chain paths, so the
flags differ from cell to cell. Take the chain order from the files of the
same release: it changed at release 1.2, when the chains were reordered
after the clock tree was built.

Shift
~~~~~

Shift with both clocks at 5 ns (200 MHz) and ``scan_en`` high for the
whole shift. ``scan_en`` is active high: 1 selects the scan input of every
flop and opens every clock gate through its test enable, so every gated
clock runs during shift. Hold ``core_rst_n`` and ``ring_rst_n`` high in
shift and capture. The reset synchronizers are on the chains, so a load
sets the reset state that the logic sees.

``scan_en`` may change only while both clocks are still, and at least one
shift period before the next clock edge. The shift mode's SDC times it
as an input against ``core_clk``, arriving 0 to 2 ns after the clock's
mean arrival at the registers, and sign-off times its tree to every scan
flop and every clock gate of both domains at SS and FF. The lane's SDC
takes it 30 ps to 2.5 ns after the clock at the lane's pin, which leaves
500 ps for the top's tree. The functional SDC holds ``scan_en`` at 0.

Capture
~~~~~~~

Capture one clock in a pattern. Lower ``scan_en`` with the clocks still,
apply the inputs, give one edge of ``core_clk`` or of ``ring_clk`` while
the other clock stays low, sample the outputs before that edge, and raise
``scan_en`` with the clocks still before the unload. The clock gates
follow their functional enables while ``scan_en`` is low. A ``core_clk``
pattern captures into chains 0 to 38 and a ``ring_clk`` pattern into chain
39, and the other chains keep their loads. The two domains are
asynchronous in function and their crossings are timed only against a
bound, so a pattern must never pulse both clocks together. Where both
domains are to be captured, give the ``core_clk`` pattern and the
``ring_clk`` pattern each a load and unload of their own, in either order.

Unknown sources
~~~~~~~~~~~~~~~

The SRAMs are not scanned, and nothing loads their contents or their
output registers in test. Their read data (``rd_out``) must be taken as
unknown in every capture, so a pattern generator should mark these ten
buses as X sources:

* ``u_grid_store.u_even.u_macro`` and ``u_grid_store.u_odd.u_macro``
  (256 x 64)
* ``u_texel_store.g_window[W].g_bank[B].u_sram.u_macro`` for W 0 and 1
  and B 0 to 3 (256 x 32)

All other state is on the chains, the clock gates' latches are open while
their clock is low, and the primary inputs are the tester's, so there is
no other unknown source. The SRAMs are clocked during shift and capture,
and they write whatever the chains put on their inputs.

What has been simulated
~~~~~~~~~~~~~~~~~~~~~~~

Shift has been simulated through every chain of the final netlists, and
capture on both clocks: each pattern loads every chain, captures one edge
and unloads, and the result is compared bit by bit with the netlist
synthesized before the scan swap, loaded by name from the scan cell file.
The loads and inputs are random, but each register that resets or stalls
the core, the ring domain or a lane, and the lane's ``stall`` input, is
active in only 1 pattern of 8, so that most patterns exercise the logic
(the record "Scan capture on the release 1.3 layouts", section "Weighted
draws", lists them). The simulation loads both sides' SRAMs with the same contents, so
it masks nothing. The README gives the pattern counts. No pattern generator
was run, so there are no test patterns and no fault coverage figure.

Power
-----

Sign-off reads the power of the whole macro on the testbench's sustained
workload at 909 ps, with each lane counted at the power of its own run and
the SRAMs at 4 mW for each 256x32 and 6 mW for each 256x64, 44 mW for the
ten. The figure is in the README.

What rests on estimates
-----------------------

* The SRAMs have a typical timing view only. Their timing at SS and FF is
  that view with a 10% derate instead of the 5% of the cells, and their
  power is the fixed figure above.
* Crosstalk is analysed by timing windows: a neighbour delays or speeds an
  edge only where its timing window meets the victim's, with the coupling
  capacitance counted twice. Both levels meet this analysis at SS and FF in
  both modes, flat and each alone, and the timing views of both levels
  carry it inside each level, so an integrator's own crosstalk analysis
  counts it again on those arcs. The analysis moves no clock arrival, so
  coupling onto the clock nets is outside it. The clock nets below the
  trunk are routed at twice the width and spacing to keep that coupling
  small.
* The bound reading, in which every wire carries twice its coupling in one
  scene and none in the other, is reported and met flat and at each level
  alone. The strict reading, in which late wires carry twice their
  coupling and early wires none, on the data and on both clocks, is
  reported and met into the SRAMs, but not as a whole: at release 1.3 it
  misses by 1.8 ps of hold flat at SS and 1.2 ps at FF (the flat timing
  report gives every path class).
* The capacitance between the top's wires and the lanes' wires under them
  is counted only in the flat runs on the context SPEFs, and there as
  capacitance to ground. Crosstalk between the two levels is not analysed.
* The IR drop takes the macro's own M9 supply pins as ideal sources, not
  the chip's bump map.
