Own checks of the routed levels
===============================

These checks cover what sign-off does not measure. They ran on the routed
lane of commit 09c71dc and the routed top of commit 00434ee (the top's
layout after the reset fix below), with the targets that ``make signoff``
runs after sign-off. Each one was also seen to fail on a bad input, with
the lines quoted at the end.

Four-state reset
----------------

``make reset-x`` starts each final netlist from X with the kit's cell
models, holds both resets for 20 core and 4 ring cycles with every input
idle, and samples the outputs at every core cycle for 220 cycles. From the
fourth clock edge after the pin falls, every control output must be 0 or 1.
The top runs twice, once with the core released first and once with the
ring released first (core held 200 cycles, ring 3).

The first run on the signed-off top of commit 5dff2db failed, and so did
the same bench on the RTL:

.. code-block:: text

   output          domain  samples  X or Z  first X (ns)  last X (ns)  known since (ns)  end  result
   depth_ready       core      263     241        23.634      241.794             never    x  FAIL
   texel_ready       core      263     241        23.634      241.794             never    x  FAIL
   pixel_valid       core      263       0             -            -             3.636    0  PASS
   ring_in_ready     ring      225       0             -            -            38.178    1  PASS
   ring_out_valid    ring      225       0             -            -            38.178    0  PASS
   FAIL reset check rpu_top: 2 outputs unknown after reset

The core left reset at 20.9 ns, before the ring's synchronous reset had
acted at its third edge (37.3 ns). The core's request synchronizer then
sampled the ring's undefined ``cfg_request``, and ``captured`` and
``cfg_loaded``, which hold their value, kept the unknown. In silicon this
is a random first handshake, in which the core may load an undefined
bundle and raise its readies on it. The run passed only with the core held
40 cycles or more, so the bring-up rule of three cycles and release in any
order was not enough.

Commit 00434ee adds a two-flop synchronizer of ``ring_rst_n`` in the core
domain and masks the request with it. With that change the lane and both
orders of the top pass, on the RTL and on the rebuilt top:

.. code-block:: text

   PASS reset check rpu_lane: every control output known from the fourth edge after reset
   PASS reset check rpu_top: every control output known from the fourth edge after reset
   PASS reset check rpu_top: every control output known from the fourth edge after reset

``pixel_data`` stays X on all 32 bits to the end of the run, but only
while ``pixel_valid`` is low. ``make reset-x-rtl``, the same bench on the
RTL, is part of CI.

Scan shift
----------

``make scan-shift`` runs the final netlists with ``scan_en`` high, shifts
16 zeros and then 1,133 pseudo-random bits into every chain at once, and
compares each ``scan_out`` with its input delayed by the chain's length
from the stitch log. Every stage inverts (SDFH has only QN), so a chain of
odd length gives the pattern back inverted.

==================================  ========  ========  =========  ======
chains                              expected  measured  polarity   result
==================================  ========  ========  =========  ======
lane 0, and top 0, 2, ... 30        1069      1069      inverted   PASS
lane 1, and top 1, 3, ... 31        1068      1068      true       PASS
top 32 to 37 (core)                 949       949       inverted   PASS
top 38 (core)                       944       944       true       PASS
top 39 (ring)                       134       134       true       PASS
==================================  ========  ========  =========  ======

All 2 lane chains and 40 top chains pass, in 2,234 shift cycles at 5 ns.
The bench is zero-delay and shifts only, so it says nothing about capture
or about timing on the scan paths, which sign-off times in shift mode.

Flat timing
-----------

``make flat-timing`` reads both final netlists, the top's wires and each
lane's own wires (``read_spef -path``), and the top's SDC with the built
tree, one corner a session. No driven net was without parasitics.

===========  ==========  ==========
run          setup (ps)  hold (ps)
===========  ==========  ==========
SS, func     +24.7       +13.3
SS, shift    +650.5      +13.3
FF, func     +213.9      +6.1
FF, shift    +777.9      +6.1
===========  ==========  ==========

The stall reaches all 15 clock gates of every lane. Its worst setup is
+125.6 ps (lane 8, from ``u_sequencer.stall_w`` at SS) and its worst hold
+142.3 ps (lane 5, at FF). On the plane bus, P0 to P1 has +517.5 ps of
setup and +16.1 ps of hold, and P1 into the lanes' registers at least
+214.5 ps of setup and +34.1 ps of hold (lane 4, at FF). The worst hold of
the whole design, +6.1 ps at FF, lies inside lane 2, the same as the lane
alone.

The SRAMs have a typical view only, which the flat runs use at SS and FF
with the SDC's 10% derate.

On the top of commit 5dff2db, before the rebuild, the flat runs failed
hold at five input ports by up to 10.9 ps at FF (``pixel_ready`` and three
``scan_in`` bits). Register-to-register hold passed there too. The SDC
counts the port budgets from the register nearest the mean clock arrival,
and read flat that mean takes in the lanes' 34,192 registers, which sit
earlier than the top's own (342.6 against 350.9 ps at SS on the rebuilt
top). Sign-off counts only the top's registers, so the flat runs are the
stricter reading of the input budgets. On the rebuilt top they pass.

Crosstalk bound
---------------

The top is routed with the router's crosstalk repair turned off, so
``make flat-timing`` now repeats each of its four runs as a bound: one
session times two scenes, one with every coupling capacitance counted
twice and one with none, and judges setup and hold over both. This bounds
the delay that crosstalk can add or take away. It is not a sign-off
crosstalk analysis, which would weigh when each neighbour switches and
would also look for glitches. What the bound found on the layouts and how
it was met is in the crosstalk record (``runs/rpu_top_crosstalk.rst``).

``make flat-timing`` now ends by writing the flat timing document (Flat
timing of rpu_top) from the eight reports, with every lane's stall and
plane bus figures, the worst path listings and the bound beside the plain
figures. The script stops on a report that lacks a section or has a line
it can't parse, and the document ends with FAIL if any figure is below
zero.

Report guard
------------

A make function that expands to nothing leaves an empty recipe line, and
the check then passes without running. Without the guard, ``make
reset-x-rtl sim_check=`` (its simulation step emptied) passed and wrote no
log. Every own check target now removes its reports first and ends by asking that each one is newer than a stamp
taken at its start and holds a PASS line. ``make check-guard-bad`` runs the
same emptied step and sees the guard fail. ``make check-make-calls`` makes
a dry run of the own checks with ``--warn-undefined-variables`` and fails
on any undefined name other than a numbered argument, which a call may
leave out. The same dry run fails on a target that calls a misspelt
function. CI doesn't run that dry run, because without the routed top make
stops at its missing netlist; ``make signoff`` runs it.

Clock, outline and thresholds
-----------------------------

``make clock-report-top`` on the rebuilt top:

.. code-block:: text

   group                    registers   min (ps)   max (ps)  skew (ps)
   top                          6648      345.1      396.2       51.1
   g_lane[0].u_lane             2137      347.6      357.0        9.4
   PASS clock: 40840 clock pins, insertion 340.7 to 396.2 ps, skew 55.5 ps

``make level-figures`` (utilization counts logic cells over the core less
the SRAMs, without fill, decap and tap cells):

==========  ====================  ======  ===========  ====
level       outline (um)          aspect  utilization  SLVT
==========  ====================  ======  ===========  ====
rpu_lane    38.016 x 76.140       1:2.00  62.5%        5.3%
rpu_top     385.776 x 226.800     1.70:1  31.4%        21.7%
==========  ====================  ======  ===========  ====

The lane was placed at 57.3% (the floorplan check in CI holds it to 58%
plus or minus 2), and repair and the tree brought it to 62.5%. The top is
1.70:1 rather than 2:1 because the spine was made 70.2 um tall, so that the
plane bus can pass over the texel SRAMs.

Bad inputs
----------

.. code-block:: text

   caught as expected: FAIL stall into g_lane[5].u_lane setup -76.2 ps
   caught as expected: FAIL parasitics: g_lane[7].u_lane has no parasitics file
   caught as expected: FAIL scan shift rpu_lane: 1 of 2 chains wrong
   caught as expected: FAIL scan shift rpu_lane: 1 of 2 chains wrong
   caught as expected: FAIL reset check rpu_lane: 3 outputs unknown after reset
   caught as expected: FAIL reset check rpu_lane: 3 outputs unknown after reset
   caught as expected: FAIL skew 453.2 ps, over 100 ps
   caught as expected: FAIL bad: 3 of 4 standard cells are SLVT, 75.0% against 35%
   caught as expected: FAIL rpu_lane: outline 50.000 x 50.000 um is not 1:2
   caught as expected: FAIL SS func stall into lane 5 setup -76.2 ps
   caught as expected: FAIL flat timing document: build/flat/bad/flat_timing_ss_func.txt: lanes [7] missing
   caught as expected: FAIL guard: reset-x-rtl did not write build/guard/bad/rtl/rpu_lane_reset_x.log in this run
   caught as expected: tests/cases/make_misspelt_call.mk:4: warning: undefined variable 'flat_evn'
   caught as expected: FAIL rpu_top: outline 385.776 x 226.800 um is 1.70:1, not about 2:1
   caught as expected: FAIL ss: skew across both levels 459.8 ps (u_vertex.row_b[9]$_DFF_P_/CLK to core_rst$_DFF_P_/CLK), over 100 ps
   caught as expected: FAIL tests/cases/handoff_sdc_unknown_port.sdc: Warning 366: handoff_sdc_unknown_port.sdc line 3, port 'texel_dat[0]' not found.
   caught as expected: FAIL rpu_lane scan_in[0]: 1069 flops in the netlist, 1070 in the stitch log

They are, in order: the stall into lane 5 delayed by 400 ps, lane 7 read
without its wires, a lane chain that skips one flop, a stitch log one flop
too long, a reset pin held at X, a reset never asserted, a register
clocked 450 ps late, a layout with 75% SLVT cells, a square lane, the
document written with the late stall, a report whose plane bus table lacks
lane 7, the RTL reset check with its simulation step emptied, a check
that calls a misspelt function, the top's level figures on the 1.70:1
outline, the per-lane clock report with a register clocked 450 ps late
(``make check-clock-report-bad``), a hand-off SDC that names a port the
netlist lacks and a stitch log one flop too long for the scan description
(``make check-handoff-bad``). The last three ran on the layouts of release
1.0 after its run. The floorplan check's own bad cases (the 1.70:1 outline
and an SRAM moved into a lane row) run in CI (``make check-floorplan-bad``).

Not checked here: capture through the scan chains, timing in the netlist
simulations, crosstalk beyond the bound above, and the TT corner in flat
timing.

Release 1.1
-----------

The checks above ran again in release 1.1's ``make signoff`` on the
layouts of commit 497a2b9 (``runs/release_1.1.rst`` quotes their lines).
Flat timing and each level alone now run under four readings of crosstalk
and judge the plain and windowed ones. Bad inputs added since release 1.0,
each seen to fail:

.. code-block:: text

   caught as expected: FAIL stall into g_lane[5].u_lane setup -133.5 ps
   caught as expected: FAIL SS func windowed stall into lane 5 setup -133.5 ps
   caught as expected: FAIL guard: build/guard/open_report.txt holds no PASS or OPEN line
   caught as expected: FAIL hold buffers: no hold buffer in tests/cases/lane_no_holds.v

They are the stall into lane 5 delayed by 400 ps under the windowed
reading, the document written from it, a report that holds neither PASS
nor OPEN under the guard's mode for a miss listed as pending, and a netlist
without hold buffers for the hold-buffer count (``make hold-buffers``).
Two more run in CI: the top's layout check after the scan swap, on a
database whose first P1 fence lost one flop (``make check-flow-bad``), and
the floorplan's rule that the east half's scan chains have their ports on
the east edge, on the release 1.1 top with ``scan_in[8]`` moved to the
west edge (``make check-floorplan-bad``, added after the release and run
on its scan database):

.. code-block:: text

   caught as expected: FAIL rpu_top scan: fence plane_copy_0 holds 387 of the 388 cells that its patterns name
   caught as expected: FLOORPLAN MISS rpu_top: pin scan_in[8] is off the east edge

The flat timing document reads a windowed miss that the pending list
names as OPEN. With such a pending row present, a miss under the plain
reading must still fail the document; ``make check-flat-bad`` shows it with
the late stall and ``tests/cases/flat_pending_windowed`` (caught in the
release run as ``FAIL SS func stall into lane 5 setup -52.1 ps``). Release 1.1 has no pending list, so the document judged every
windowed run as PASS or FAIL.

In the first release attempt (commit 97f7bba) the guard's pending-mode
case failed for the wrong reason: it wrote its report within the same
second as its start stamp, and the guard took the report as older than
the run. The case now waits a second after the stamp; the guard itself is
unchanged.

Release 1.2
-----------

The checks ran again in release 1.2's ``make signoff`` on the layouts of
commit 589dea2 (``runs/release_1.2.rst`` quotes their lines). Three things
changed in them. Flat timing, each level alone and the worst-path report
read the wires before the constraints, as sign-off does, so that the
register from which the port budgets count is picked on the extracted
wires. Flat timing picks it among the top's own registers, as the top's
sign-off does. The scan chains are ordered by clock arrival, and the scan
check reads their lengths from the stitch log of the clock tree stage,
which keeps each chain's flops. The power split of both levels joined the
checks, with two bad inputs, each seen to fail:

.. code-block:: text

   caught as expected: FAIL power split: tests/cases/power_top_clock_missing.txt has no Clock row
   caught as expected: FAIL power split: top report lists 15 lanes, not 16

They are a top report whose clock row was removed and one that lists a
lane less. Scan shift passed on all 42 chains in their new order before the
release (``PASS scan shift rpu_top: 40 of 40 chains``).
