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
CI line comes from CI's run at commit a2d5c90.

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

Run times
---------

On 4 simulator threads: ``make scan-capture`` 44.7 s for both levels,
``make check-capture-bad`` 40.1 s and ``make scan-capture-lane-ci`` 1.4 s
with its own cell models and description. Together they add about 1.5
minutes to ``make signoff``, which took 37 minutes at release 1.4.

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
  coverage figure. At the lane a capture moves about 8% of the cell bits,
  because a random ``stall`` holds every lane register in half the
  patterns. The ring patterns move few bits, since the ring chain holds 134
  of the top's 40,924 cells.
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
