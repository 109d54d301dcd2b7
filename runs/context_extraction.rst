Timing on the wires of both levels
==================================

The lane leaves M6 to the top, and the top runs much of its east-west
wiring on M6 straight over the lanes' M5 wires. Until now each level was
extracted alone: the lane with nothing over it, the top with nothing under
its wires but the lanes' abstracts, which the extractor does not see. No
figure of flat timing or sign-off counted the capacitance between the two,
against windowed hold margins of about +1.1 ps at FF.

What was run
------------

On a fresh build of commit f3ea8fa (``make top-route``), with the scripts
of commit 946af12:

* ``make context-spef``: the lane's upper wires (M4 and M5 signal wires,
  M4 to M6 supply), the top extracted with them under all sixteen
  instances, and the lane extracted sixteen times, each time with the
  top's M6 to M9 wires over one instance moved into its coordinates. 35 s
  in all on 4 threads, 1.5 GB at most.
* ``make flat-timing LAYOUT_COMMIT=f3ea8fa``: the sixteen flat runs on each
  level's own wires, the eight new runs on the context SPEFs and the eight
  runs of each level alone, then the document. 11.5 minutes, one session
  at a time on 4 threads. A context run takes 19 to 30 s and 1.5 GB.
* ``make check-context-bad`` (13 s) and ``make check-flat-bad`` (79 s).

How the extractor takes the other level's wires
-----------------------------------------------

We tried the extractor on copies of the lane's database before writing
the step. It keeps a coupling capacitance only between wires on the same
layer, and puts the capacitance to a wire on another layer to ground on
the victim, even where both are extracted nets. Twelve M6 wires across the
M5 wire of ``_00457_`` took it from 6.982 to 7.028 fF, the same whether
the M6 wires were a net without pins, a net with pins or a special net,
and none of it as coupling. A net without pins and a special net are not
written to the SPEF, but their metal counts. An obstruction does not.

So the other level's signal wires go into each copy as one special net
without pins, and its supply wires join the copy's own supply nets. Every
gain lands on the victim as capacitance to ground, and the context SPEFs
name no net outside the level's netlist: the step fails if one holds a net
that the level's own SPEF lacks or lacks one it holds. For the record, the
timer's ``read_spef`` keeps a coupling to a net that the netlist lacks on
the victim (its wire capacitance includes it) and only skips that net's
own entry, so nothing would be dropped there either. The tool notes in
``tools/README.rst`` have the details.

The step also checks the placement it uses: every pin of the lane's
abstract, moved into the top by the instance's orientation and back, must
land where the database has the instance pin. With the MX transform made
wrong on purpose (taken as R0 when moving the top's wires into a lane) the
top step failed on lane 10's ``core_clk`` pin. Without that check, the
wrong context had extracted without a fault.

What the context adds
---------------------

From ``build/context/context_lanes.txt`` and ``context_top.txt``:

.. code-block:: text

   g_lane[7].u_lane   R0         1695   11621    6632       0       7195.2       7325.8     +130.6    +1.81
   g_lane[13].u_lane  MX         7162   11621    8121       0       7195.2       7407.8     +212.5    +2.95
   Largest gain: g_lane[13].u_lane net clknet_0__02150_, 11.949 fF without the top's wires and 12.959 fF with them (+1.010 fF, +8.5%)
     under 187 crossings of the top's signal wires on the next layer up, most of _08781_ M6 (6)
   rpu_top              695168   45724    1392       0     149832.6     150536.1     +703.5    +0.47
   Largest gain: rpu_top net _08781_, 67.216 fF without the lanes' wires and 70.551 fF with them (+3.335 fF, +5.0%)

A lane gains 1.75% (lane 15) to 2.95% (lane 13) of its wire capacitance,
and no net of either level loses any. The lane clock net
``clknet_0__02150_`` in lane 13 is the example of one net under a top
wire: 1.010 fF more, under the top's ``_08781_`` among others, which is in
turn the top net that gained most.

Before and after
----------------

Flat, whole design and the top's own endpoints, in ps ("own" on each
level's own wires, "both" on the context SPEFs):

=====  ======  ========  ======  ======  =====  =====  ========  ========
mode   corner  reading   setup   setup   hold   hold   top hold  top hold
                         own     both    own    both   own       both
=====  ======  ========  ======  ======  =====  =====  ========  ========
func   SS      plain     +47.1   +46.5   +14.8  +14.8  +15.1     +15.1
func   SS      windowed  +15.0   +13.9   +7.2   +7.2   +7.2      +7.2
func   FF      plain     +224.1  +224.3  +2.5   +2.5   +4.5      +4.5
func   FF      windowed  +187.9  +185.6  +1.1   +1.1   +2.5      +1.7
shift  SS      plain     +721.5  +721.5  +14.8  +14.8  +15.1     +15.1
shift  SS      windowed  +656.2  +656.2  +7.2   +7.2   +7.2      +7.2
shift  FF      plain     +814.1  +814.1  +2.5   +2.5   +4.5      +4.5
shift  FF      windowed  +773.7  +773.6  +1.1   +1.1   +3.0      +3.0
=====  ======  ========  ======  ======  =====  =====  ========  ========

Every run on the context SPEFs passed, and the document's verdict is
``PASS flat timing of rpu_top``. The windowed hold at FF stays at +1.1 ps;
its worst path moved from a scan hop in lane 1 to one in lane 12 at the
same slack. The largest loss is the top's windowed hold at FF in func
mode, 0.8 ps on the ring chain's input, where the capture clock of
``u_config.frames[5]`` came 1.0 ps later and the port's launch 0.9 ps:

.. code-block:: text

   own:  input ports    hold        +2.5      99.2      52.7     113.0  scan_in[39]   u_config.frames[5]$_DFF_P_/SI
   both: input ports    hold        +1.7     100.1      52.7     114.0  scan_in[39]   u_config.frames[5]$_DFF_P_/SI

The whole design's setup loses at most 2.3 ps (FF func windowed,
``scan_out[38]``). Paths with slack to spare lose more. The worst scan hop
into a lane (``scan_in[24]`` into lane 12) lost 11.3 ps of windowed setup
at SS, all of it in the data (385.9 to 396.4 ps), and keeps +82.6 ps. The
stall into lanes 2 and 3 lost up to 8.1 ps of windowed setup at SS
(+159.5 ps left), and the plane bus into lane 3 6.0 ps (+89.7 ps left).
The worst output port hold at SS fell by 12.8 ps to +88.2 ps, but on
another path: the port budgets' register, picked by clock arrival, moved
from ``u_texel_in.input_data[5]`` to ``u_texel_store.g_entry[0].entry[78]``.

Bad inputs
----------

``make check-context-bad`` failed each of these as it must: the lanes'
step on a context file that names lane 7 but gives it no wires ("FAIL
g_lane[7].u_lane has no context wires", and no manifest was written), a
flat run that reads lane 7's own SPEF ("FAIL context: g_lane[7].u_lane
reads build/rpu_lane/final.spef, not its context extraction"), a flat run
whose context SPEF for lane 3 is missing, the document on a lanes' report
without lane 7, and the document without the SS func windowed context run.
While it was written, the first version of the missing-SPEF case pointed
at a folder where the failed lanes' step had left that file, and the run
failed on the manifest instead; the case now names a path that does not
exist.

What was not run
----------------

* Crosstalk between the levels: the extractor grounds all capacitance
  between layers, so the top's wires are load on the lanes' wires, never
  aggressors in the windowed reading, and the same holds within each level.
* The strict and bound readings on the context SPEFs, the clock report,
  the worst paths, the hand-off views and each level alone, which all
  still read each level's own SPEF.
* Wires of the other level outside a lane's footprint: the context is
  clipped to it, so coupling across the lane's edge into the channels is
  left out.
* ``make signoff`` and the sign-off command itself. The context step and
  its runs add about 4.5 minutes to ``make signoff`` on 4 threads.
