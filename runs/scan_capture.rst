Scan capture on the release 1.3 layouts
=======================================

Until now we had simulated only scan shift on the routed netlists. The
scan capture check adds the other half of a scan test: it loads every chain
with random bits, lowers ``scan_en``, gives one edge of ``core_clk`` or
``ring_clk`` and shifts the response out. Every chain bit is compared with
the same level synthesized before the scan swap, which is simulated beside
the final netlist in the same run. Its registers get the same load by name,
from the chain description, and its primary outputs are compared as well.

The figures below come from the release 1.4 run (commit 3d2641d), whose
layouts are byte for byte those of release 1.3, and the checks were first
run at commit 4451841 on the release 1.3 build with the same results. The
CI line comes from CI's run at commit a2d5c90. The weighted draws that
came after the release have a section of their own, with their own runs.

How a pattern runs
------------------

Both clocks pulse together at 5 ns while the load shifts in and the last
response shifts out. With the clocks low, the bench deposits each cell's
loaded value into the reference register of the same name and the same
random words into every SRAM of both netlists (all of ``mem`` and
``rd_out``). It then lowers ``scan_en``, drives every functional input at
random with both resets high, compares the primary outputs and gives one
edge of the pattern's clock to both netlists. Core and ring patterns
alternate at the top, and the lane has core patterns only.

The reference is each level's ``synth.v``, and at the top the top's
``synth.v`` with the lane's for its 16 lanes. ``scripts/scan_capture.py``
renames its modules (``rpu_lane`` becomes ``capture_reference_rpu_lane``),
puts the project's reference flop in place of every DFFHQN cell and writes
the bench's deposit and read tasks as hierarchical references, one per
cell. Before that it checks the names both ways: every scan flop of the
final netlist must be in the description, and every description cell and
every reference register must map to each other. The SRAM models assign
``rd_out`` and ``mem`` in ``always_ff``, which admits no second writer, so
the runs compile copies of them with a plain ``always``.

The clock column of the description is checked too. A cell whose described
clock is not the one that captured must keep its load in the reference, or
the run fails and names the cell and both clocks.

Results
-------

=========  ==============  ======  ======  =========  =========  ===========  ======  ======
level      patterns        chains  cells   cell bits  changed    output bits  differ  masked
=========  ==============  ======  ======  =========  =========  ===========  ======  ======
rpu_lane   32 core         2       2,137   68,384     5,545      768          0       0
rpu_top    32 core         40      40,924  1,309,568  130,410    1,696        0       0
rpu_top    32 ring         40      40,924  1,309,568  1,093      1,696        0       0
rpu_lane   4 core (CI)     2       2,137   8,548      1,461      96           0       0
=========  ==============  ======  ======  =========  =========  ===========  ======  ======

"changed" counts the cell bits that the capture edge moved away from their
load, so it shows how much of each response depends on the logic. The
last lines of the two logs read::

   PASS scan capture rpu_lane: 32 patterns, 68384 cell bits and 768 output bits compared, none differ, 0 masked
   PASS scan capture rpu_top: 64 patterns, 2619136 cell bits and 3392 output bits compared, none differ, 0 masked

No bit is masked at either level, because every register and every SRAM
output is loaded. To see where masking would fall, we ran the top once with
the SRAM deposit taken out of a copy of the bench. The reference then
captured X from the SRAM outputs, and the report gave:

==========  =========  =====================
group       bits       reason
==========  =========  =====================
u_blend     3,120      reference captured X
u_vertex    714        reference captured X
==========  =========  =====================

Problems on the way
-------------------

The first bench wrote ``mem`` and ``rd_out`` of the project's SRAM models
directly. The simulator ran it, but warned of every such statement and
printed the count of repeats after the verdict, so the log no longer ended
in its PASS line. Forcing and releasing each word instead gave no warning,
but the top's run restarted after an internal fault in the simulator and
had not finished when the 900 s time-out stopped it. Forcing only
``rd_out`` did the same in one of five top runs. The runs now compile
copies of the SRAM models with ``always`` in place of ``always_ff`` and
write both by plain assignment.

The faulty inputs were first placed by structure, at flops whose D comes
straight from another flop, so that the damage would show in half of the
patterns. The lane has no such flop, because ``stall`` holds every lane
register and so every D passes a multiplexer. The damage now goes to cells
that the reference changed in a good run with the same seed, which draws
the same loads and inputs as the bad run.

Left-justified fields in the report's format strings are not in the
standard and were warned of in the same way as the SRAM writes, so the
report pads its columns itself.

Faulty inputs
-------------

``make check-capture-bad`` writes each faulty input from the real files
and expects its own words in the failure. The lane cases run 32 patterns
and the top case 8 per clock.

=============================  =====  ===========  ==========================================
damage                         level  bits differ  words expected
=============================  =====  ===========  ==========================================
two cells of chain 0 swapped   lane   1,057        ``differs at chain 0 position \(1\|677\):``
description names no flop      lane   no run       ``1 description cell maps to no reference
                                                   register, for example`` and the name
D moved to another net         lane   3            ``differs at chain 1 position 87:`` and the
                                                   flop
clock gate enable tied low     lane   1,334        ``differs at chain 0 position 0:`` and the
                                                   flop
ring cell on core_clk          top    0            the cell and ``described on core_clk,
                                                   changed by a ring_clk capture``
=============================  =====  ===========  ==========================================

The swap exchanged ``rst$_DFF_P_`` and ``u_eval.frag_valid$_DFF_P_``, the
renamed line names ``u_eval.plane[130]$_DFF_P__renamed``, the moved D is
that of ``u_eval.row_u_base[17]$_DFF_P_``, which now takes the output of
``u_eval.row_u_base[13]$_DFF_P_``, the gate is
``u_eval.u_plane_gate.u_icg`` with its first changed flop
``u_eval.plane[70]$_DFF_P_``, and the ring cell is ``ring_rst$_DFF_P_``.

The last lines of the five failing runs::

   FAIL scan capture rpu_lane: 1057 of 68384 cell bits and 0 of 768 output bits differ, 0 cells changed by a clock that the description does not give them (0 captures)
   FAIL scan capture rpu_lane: 1 scan flop of the final netlist is missing from the chain description, for example u_eval.plane[130]$_DFF_P_; 1 description cell is no scan flop of the final netlist, for example u_eval.plane[130]$_DFF_P__renamed; 1 description cell maps to no reference register, for example u_eval.plane[130]$_DFF_P__renamed; 1 reference register has no description cell, for example u_eval.plane[130]$_DFF_P_
   FAIL scan capture rpu_lane: 3 of 68384 cell bits and 0 of 768 output bits differ, 0 cells changed by a clock that the description does not give them (0 captures)
   FAIL scan capture rpu_lane: 1334 of 68384 cell bits and 0 of 768 output bits differ, 0 cells changed by a clock that the description does not give them (0 captures)
   FAIL scan capture rpu_top: 0 of 654784 cell bits and 0 of 848 output bits differ, 1 cells changed by a clock that the description does not give them (6 captures)

The swap moved the lane's reset register, so many cells differ beyond the
two swapped ones. The moved D shows only at its own flop, in 3 of 32
patterns, and the tied enable only at the flops behind that gate.

The lane netlist with the moved D still passes scan shift, because shift
does not use D::

   PASS scan shift rpu_lane: 2 of 2 chains

Weighted draws
--------------

At even odds the lane's ``stall`` input held every lane register in half
the patterns, and a load of 1 in the lane's reset register reset the lane
in half of the rest. The top has the same in its own registers: every lane
has its reset register, ``stall_w`` and ``stall_e`` hold the west and east
lanes, ``u_sequencer.stall`` holds the core units, and ``core_rst`` and
``ring_rst`` reset the core and the ring domain. So a capture moved few
bits (5,545 of the lane's 68,384 at release 1.4), and some faulty inputs
showed in few patterns.

The bench now draws each of these values active in 1 pattern of 8. They
are listed in one place, ``WEIGHTED_REGISTERS`` and ``WEIGHTED_INPUTS`` in
``scripts/scan_capture.py``, each with its RTL name, its active value and
the reason:

========  =======================  ======  ===============================
level     register or input        active  effect when active
========  =======================  ======  ===============================
rpu_lane  ``rst``                  1       resets the lane
rpu_lane  ``stall`` (input)        1       holds every lane register
rpu_top   ``core_rst``             1       resets the core units
rpu_top   ``ring_rst``             1       resets the ring domain
rpu_top   ``u_sequencer.stall``    1       holds the core units
rpu_top   ``u_sequencer.stall_w``  1       holds the west lanes
rpu_top   ``u_sequencer.stall_e``  1       holds the east lanes
rpu_top   each lane's ``rst``      1       resets that lane
========  =======================  ======  ===============================

A load is the state of the synthesized register, and synthesis keeps each
register at the RTL's polarity, so 1 asserts every one of them. We checked
this by hand in the synthesized netlists: the lane's ``rst$_DFF_P_`` takes
its D from an inverter on ``core_rst_n``, ``core_rst`` and ``ring_rst``
take theirs from the inverted output of their synchronizer's last stage,
and the three stall registers share a D that is ANDed with the complement
of ``core_rst``. The stages ahead of these registers (the synchronizers,
``lane_rst_n_w`` and ``lane_rst_n_e``) stay at even odds, because in one
edge they only reach the next stage. So does
``u_config_sync.u_ring_rst_sync``, which only masks the configuration
request. None of the top's inputs holds more than its own handshake stage,
so the top has no weighted input.

Each weighted value still takes one number from the generator, so seed 1
draws every other bit as before. The reference step fails unless each
listed register is one register of the synthesized netlist, and at the top
one in every lane. The bench fails on a weighted input that is not one of
its 1-bit inputs. The log lists how often each value was active, for
example at the top::

   weighted, active in 1 pattern of 8  value  patterns active
     load  u_sequencer.stall_w$_DFF_P_         1  1 of 32 core_clk
     load  u_sequencer.stall$_DFF_P_           1  5 of 32 core_clk
     load  core_rst$_DFF_P_                    1  6 of 32 core_clk
     load  u_sequencer.stall_e$_DFF_P_         1  4 of 32 core_clk
     load  ring_rst$_DFF_P_                    1  9 of 32 ring_clk

The lane's 16 reset registers at the top were active in 1 to 8 of the 32
core patterns, and at the lane ``stall`` in 2 and ``rst`` in 3 of 32.

Runs
~~~~

Commit 119b9d4 added the share of changed bits and the count of patterns
that show a fault to the log, and still drew at even odds. Commit 99ed669
added the weights. Both ran ``make scan-capture``, ``make
check-capture-bad`` and ``make scan-capture-lane-ci`` with THREADS=4 on the
same build, and all three passed at both commits. That build's lane GDS
has release 1.4's SHA-256 and its top GDS does not (``0c54793a...``
against ``f364ce6e...``), so the lane's even-odds figures are those of
release 1.4 but the top's are not (113,760 core bits changed here, 130,410
at release 1.4). We did not look into why the top differs, and we compare
the top on this build only.

"share" is the changed bits over the bits of the cells on the clock that
captured:

==============  =========  ===============  ===============
clock           bits       even odds        weighted
==============  =========  ===============  ===============
lane core       68,384     5,545 (8.1%)     7,324 (10.7%)
top core        1,305,280  113,760 (8.7%)   173,620 (13.3%)
top ring        4,288      1,255 (29.3%)    1,042 (24.3%)
lane core, CI   8,548      1,461 (17.1%)    1,302 (15.2%)
==============  =========  ===============  ===============

The ring's share fell because a reset moves every register whose load
differs from its reset value, and those bits count as changed although
they test only the reset. In a scratch run with the odds set to 1 in 10^9,
so that no weighted value was ever active, the ring moved 654 bits (15.3%),
the top's core 172,639 (13.2%) and the lane 7,586 (11.1%). At even odds,
then, about half of the ring's changed bits came from ``ring_rst``, and
the core figures of the weighted run are close to what the draws can give.
The CI run's 4 patterns are too few to compare, and in them neither
weighted value was active.

What still keeps the lane near 11% is its own enables, not the draws. Of
its 2,137 cells, 1,280 are the pixel banks, where one edge writes at most
one group of 4 of the 32 pixels, and of those only the pixels that pass the
depth test. In the weighted run they moved 1.5% to
2.0% of their z, u and v bits per pattern and 6.5% of their state bits,
against 23% for the plane register, which loads only with ``plane_load``.

Patterns that show each fault
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bad run's verdict now ends with the patterns that show any difference,
for example::

   FAIL scan capture rpu_lane: 15 of 68384 cell bits and 0 of 768 output bits differ, 0 cells changed by a clock that the description does not give them (0 captures), in 15 of 32 patterns

``make check-capture-bad`` places each fault at the cells that a good run
with the same seed changed most, so with the weights three of the faults
moved to other cells. The middle column runs the faulty files of the
even-odds run (119b9d4) once more with the weighted bench (99ed669),
outside make, so that the same fault is compared:

==========================  =========  ==============  =========
damage                      even odds  same fault,     weighted
                                       weighted
==========================  =========  ==============  =========
two cells swapped           21 of 32   26 of 32        19 of 32
D moved to another net      3 of 32    9 of 32         15 of 32
clock gate enable tied low  7 of 32    15 of 32        15 of 32
ring cell on core_clk       6 of 16    6 of 16         6 of 16
description names no flop   no run     no run          no run
reset register renamed      no case    no case         no run
==========================  =========  ==============  =========

At even odds the swap exchanged ``rst$_DFF_P_`` and
``u_eval.frag_valid$_DFF_P_``, the moved D was that of
``u_eval.row_u_base[17]$_DFF_P_`` and the ring cell was
``u_config.u_ack_sync.stage2$_DFF_P_``. With the weights they are
``u_read.read_u[7]$_DFF_P_`` and ``u_read.read_u[9]$_DFF_P_``, the D of
``u_read.read_v[10]$_DFF_P_`` (moved to the output of
``u_read.read_v[9]$_DFF_P_``) and ``u_ring_node.in_ready$_DFF_P_``. The
gate is ``u_eval.u_plane_gate.u_icg`` in both.

The release 1.4 record gave the tied gate as 3 of 32. That was the count of
its first listed flop (``u_eval.plane[70]``), which differs in 5 of 32
with the weights; the gate shows in 7 patterns at even odds. The ring case
can show only in the 8 ring patterns of its 16. The lane cases run 32
patterns and the top case 8 per clock, as before.

Failure of the weighting itself
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-capture-bad`` has a sixth case: a copy of the synthesized lane
in which ``rst$_DFF_P_`` is named ``rst_renamed$_DFF_P_``, as after an RTL
change that the list missed. Without the lookup the run would pass with
the reset at even odds. The reference step stops it::

   FAIL scan capture rpu_lane: 0 registers named rst in the synthesized netlist, where the weighted draws want one of each

The bench's own check was run once by hand, with the lane's generated
package naming the input ``stalled`` instead of ``stall``::

   FAIL scan capture rpu_lane: weighted input stalled is no 1-bit input of the bench

That case is not in make.

Run times
---------

On 4 simulator threads: ``make scan-capture`` 44.7 s for both levels,
``make check-capture-bad`` 40.1 s and ``make scan-capture-lane-ci`` 1.4 s
with its own cell models and description. Together they add about 1.5
minutes to ``make signoff``, which took 37 minutes at release 1.4.

The runs of the weighted draws took these times on 4 simulator threads,
on a machine shared with other jobs:

==================================  =========  ========
target                              even odds  weighted
==================================  =========  ========
``make scan-capture``               123.4 s    96.5 s
``make check-capture-bad``          132.6 s    88.4 s
``make scan-capture-lane-ci``       2.9 s      2.3 s
==================================  =========  ========

The weights add no simulation work, so the difference is the machine's load.

scan_en at sign-off
-------------------

Until now both modes' SDC held ``scan_en`` by case analysis, so its tree
was timed only by the layout flow, at the functional clock. The shift
mode now times it as an input on ``core_clk``: 0 to 2 ns after the clock's
mean arrival at the top, and 30 ps to 2.5 ns at the lane's pin, which
leaves 500 ps for the top's tree. The protocol behind the budget is that
``scan_en`` changes only while the clocks are still and at least one shift
period before the next edge. The crossing bounds of the shift mode start
at the registers, because with ``-from`` a clock they had caught
``scan_en``'s paths into the ring domain too, and held them to 909 ps.
Each sign-off configuration names the budget in a port entry for the shift
mode, and the functional mode still holds ``scan_en`` at 0.

Sign-off's timing group passed at both levels with the new constraints
(``--only timing``), and so did whole runs with ``--record`` (SIGNOFF
PASS), which renewed ``runs/signoff.csv``: one exception fewer at each
level, and more endpoints timed (lane 8,630 to 10,782, top 40,726 to
47,577). The worst shift paths from ``scan_en`` in flat timing, in ps:

======  ===========  ==============  ==========  =============
corner  setup plain  setup windowed  hold plain  hold windowed
======  ===========  ==============  ==========  =============
SS      +2,241.7     +2,086.0        +57.0       +30.1
FF      +2,535.7     +2,439.0        +36.4       +21.6
======  ===========  ==============  ==========  =============

The worst setup path ends at a lane's plane clock gate
(``g_lane[13].u_lane/u_eval.u_plane_gate.u_icg/SE``), the worst hold path
at a plane fan-out register of the top. A probe on the top alone at SS
timed ``scan_en`` into all 134 ring flops at the shift period: +2,506.1 ps
of setup at ``u_config.u_status_sync.stage1`` and +230.2 ps of hold. The
layout flow still times ``scan_en`` at the functional clock, so both
layouts came out byte for byte those of release 1.3 after the change.

What this does not cover
------------------------

* The patterns are random, not generated for faults, so there is no fault
  coverage figure. With the weighted draws a lane capture moves 10.7% of
  the cell bits, which the pixel banks' one group a cycle bounds. The ring
  patterns move few bits, since the ring chain holds 134 of the top's
  40,924 cells.
* The weighted registers are listed by hand. The lookup catches a listed
  register that is gone, but a new reset or hold register in the RTL stays
  at even odds until it is added. The changed-bit share also counts the
  bits that a reset moves, so it overstates how much logic a pattern
  exercises.
* Capture is one edge in zero delay without the cell timing, at the shift
  period. At-speed capture and launch on capture are not simulated, and
  the resets stay high, so a captured reset is not tested.
* The reference is the synthesized netlist, not the RTL, and it shares the
  kit's cell models with the final netlist. An error in a cell model would
  show in both.
* Only the SRAMs' outputs reach a response in one edge, so their write and
  read at the capture edge go unchecked.
* Before the release, the targets were run on a build of release 1.3 and
  CI ran the lane's target from a fresh clone (commit a2d5c90); the release
  run then ran ``make signoff`` as a whole.
