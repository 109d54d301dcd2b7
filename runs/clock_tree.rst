Clock tree of the top at release 1.5
====================================

The top's ``core_clk`` runs from its pin in the centre channel to a root
buffer, two trunk buffers and eight taps, one for each column of lanes. The
tree builder first builds a tree under each of the 80 clock gates, then
the taps' trees, which take the gates' clock pins as sinks. The ten SRAMs
come off the clock while the tree is built and are hung on it afterwards,
each through a buffer of its own. At release 1.4 the top's own registers
spread 56.7 ps at SS in the clock report, and skew across both levels was
77.5 ps, against 43.5 and 52.7 ps at release 1.2.

Where the spread came from
--------------------------

We rebuilt release 1.4 from commit d7eae33 on this machine. Its clock tree
stage database gave the table below, measured on the placement's wires at
the end of that stage. For each SRAM's net it lists the driver, the load,
the driver's slew and the latest of the net's other sinks, first with the
SRAM buffer taken off the net and then with it on. The buffer stood 3 um
west of the SRAM's pin, so the net carried the whole wire to it.

======================  ==========================  =======  ===========  ===========  =================  =====
SRAM                    net's driver                others   load (fF)    slew (ps)    latest other sink  push
                                                                                        at SS (ps)         (ps)
======================  ==========================  =======  ===========  ===========  =================  =====
texel window 1, bank 3  clkbuf_leaf_2_clk_tap_7     1        1.5 to 8.6   13.0 to 19.7 296.1 to 300.5     4.4
texel window 1, bank 2  clkbuf_leaf_3_clk_tap_7     2        1.8 to 8.9   13.9 to 25.0 297.8 to 303.6     5.8
texel window 1, bank 1  clkbuf_3_0__f_clk_tap_7     1        1.9 to 14.0  9.6 to 19.3  292.5 to 297.1     4.6
texel window 1, bank 0  clkbuf_leaf_3_clk_tap_5     1        5.1 to 9.6   17.2 to 28.3 307.3 to 312.1     4.8
texel window 0, bank 3  clkbuf_3_0_0_clk_tap_5      2        5.9 to 8.2   18.6 to 23.4 313.6 to 315.9     2.3
texel window 0, bank 2  clkbuf_2_4__f_clk_tap_3     2        2.7 to 15.4  14.4 to 34.7 285.1 to 294.4     9.4
texel window 0, bank 1  clkbuf_leaf_5_clk_tap_3     1        1.4 to 13.6  13.4 to 31.9 288.7 to 297.7     9.0
texel window 0, bank 0  clkbuf_2_1__f_clk_tap_3     1        1.1 to 11.2  14.2 to 45.5 290.6 to 305.4     14.8
grid ``u_odd``          clkbuf_6_11__f_clk_tap_1    1        0.9 to 10.8  7.9 to 28.9  287.2 to 296.3     9.1
grid ``u_even``         clkbuf_leaf_20_clk_tap_1    1        1.4 to 12.9  9.5 to 34.3  286.2 to 296.4     10.2
======================  ==========================  =======  ===========  ===========  =================  =====

Every SRAM buffer pushed the rest of its net 2.3 to 14.8 ps later, and a
net with one buffer on it (``others`` 1, no register) carried that push to
the whole subtree below. The routed database of release 1.4 shows the case
of the review: the SRAM in window 1, bank 0 ended on the net of
``clkbuf_4_1_0_clk_tap_4``, a BUFx4 with 9.9 fF and 41.8 ps of slew, four
levels above ``u_texel_store.grants[0]``, the top's latest register. The
pick had judged each SRAM's own arrival only.

The same database showed two more causes. The clock gate
``u_config_sync.u_count_gate`` stood 153 um east of its 16 registers, and
its gated tree reached them through a BUFx24 and 130 um of wire, so they
came out 397 ps at global routing. The tree builder balances each tap's
tree against the latest of its gated branches, so tap 4 padded its other
registers with up to seven BUFx4 levels (``u_texel_store.grants[0]``
above). And the gates' trees are balanced against the taps' trees only
roughly: at global routing the 80 gate groups' registers lay between 334
and 397 ps.

Routed clock paths of release 1.4 at SS, arrival at each driver's output:

.. code-block:: text

   latest, u_texel_store.grants[0] (382.7 ps at the leaf driver)
     clkbuf_root 64.5, clkbuf_trunk_east 111.4, clkbuf_tap_4 152.5,
     clkbuf_1_0__f_clk_tap_4 186.9, clkbuf_2_3_0 222.4, clkbuf_3_4_0 248.9,
     clkbuf_4_1_0 (BUFx4, 9.9 fF, slew 41.8 ps, an SRAM buffer on it) 287.0,
     clkbuf_5_1__f 325.6, clkbuf_6_0__f 354.5, clkbuf_leaf_15 382.7
   earliest, u_vertex.u_recip.recip[16] (321.8 ps at the leaf driver)
     clkbuf_root 64.5, clkbuf_trunk_west 111.0, clkbuf_tap_1 145.8,
     clkbuf_1_0__f_clk_tap_1 172.2, clkbuf_leaf_2 204.8, clkbuf_3_1__f 228.0,
     clkbuf_leaf_14 249.6, u_gate_final ICG 282.3, clkbuf_0__07558_ 301.9,
     clkbuf_leaf_0__07558_ 321.8

The rule
--------

The top's clock tree script now does three things.

1. Before the tree is built, each clock gate farther than 10 um from the
   middle of its registers is moved there, so that its gated tree is short
   and hangs from the tap of its registers' column.
2. After the tree is built, each gate of the core clock whose registers
   lie more than 12 ps after or before the median of the top's registers
   at SS gets a branch: a buffer of its own beside a tree driver of its
   choice, with the size and net that put the group's mean on the median.
3. Each SRAM gets a branch as before, with its buffer 3 um west of its
   pin, aimed 8 ps (SS) and 10 ps (FF) before its earliest launch
   register.

A branch may take a tree net only if its buffer pushes the net's other
sinks later by at most 1.5 ps for a gate and 6 ps for an SRAM, measured
with the timer as the sinks' arrivals with the buffer on less those with
it off, less what the net's own driver moved, at SS and FF. It may push
them only as far as the latest register below the net stays within 12 ps
of the median, so no branch makes the top's latest register later. Every
net within 80 um is tried with a probe size, and the three nearest the aim
with every size. With 3 ps for the SRAMs no net within reach took the SRAM
in window 1, bank 3. The stage writes each branch's net, driver, load,
slew and the other sinks' arrivals with and without it to
``reports/clock_branches.txt``.

SRAM clock trim
---------------

A new stage ``trim`` runs between routing and the ECO. On the extracted
wires it measures each SRAM's clock at SS and FF against its earliest
launch register, with the launch registers found as the clock report
finds them (``scripts/sram_launch.tcl`` is shared by both). An SRAM
outside a band of 2 to 13 ps before its register at SS, or more than 8 ps
after it at FF, gets the size of its buffer that lands nearest 7.5 ps
before, keeping the pin's slew within 70 ps at SS. Where no size reaches
the band, the buffer moves to another tree net whose driver lies as far
from the SRAM within a quarter, on the arrival that the net's driver
adds. The changed nets are routed again, the wires extracted and the
round repeated, three rounds at most. If every SRAM lies in the band, the
stage says so and changes nothing. The ECO then starts from its database,
so its hold repair covers what the trim moved.

On the release build the trim found eight SRAMs outside the band as
routed, and left three outside it after three rounds. Figures in ps
against the earliest launch register, SS then FF, with the buffer's size:

======================  ========================  ========================  =======================
SRAM                    as routed                 after the trim            final, clock report
======================  ========================  ========================  =======================
grid ``u_even``         -13.4 / -4.7, BUFx12f     -6.6 / -1.1, BUFx10       -6.8 / -1.0
grid ``u_odd``          -12.0 / -3.3, BUFx12f     -12.0 / -3.3, BUFx12f     -12.2 / -3.2
texel window 0, bank 0  -13.4 / -0.9, BUFx16f     -6.9 / +2.2, BUFx12       -8.8 / +1.9
texel window 0, bank 1  -15.3 / -3.2, BUFx16f     -6.5 / -0.6, BUFx6f       -8.2 / -0.8
texel window 0, bank 2  -15.9 / -5.2, BUFx8       -4.8 / +4.5, BUFx12f      -7.2 / +3.8
texel window 0, bank 3  +19.6 / +11.9, BUFx12f    +6.3 / +4.2, BUFx12f      +4.9 / +3.8
texel window 1, bank 0  -5.5 / +4.6, BUFx12f      -5.6 / +4.6, BUFx12f      -6.9 / +4.9
texel window 1, bank 1  +5.6 / +4.7, BUFx10       -6.9 / -5.3, BUFx6f       -9.4 / -6.3
texel window 1, bank 2  +25.3 / +16.4, BUFx12f    +7.5 / +6.2, BUFx12f      +6.2 / +5.8
texel window 1, bank 3  -15.9 / -7.5, BUFx8       -15.9 / -7.5, BUFx8       -18.1 / -8.3
======================  ========================  ========================  =======================

The trim moved two SRAMs to other nets (window 0, bank 2 twice and window
1, bank 1 once) and resized eight buffers. The two late ones, window 0,
bank 3 and window 1, bank 2, already had the fastest size, BUFx12f, and no
net with a driver as far from the SRAM was predicted nearer. Window 1,
bank 3 had its slowest size that keeps the slew within 70 ps. The ECO and
the recovery moved the pins by up to 2.4 ps more. Every SRAM meets the
project's rule of at most 10 ps after its earliest launch register at SS
and FF, but three miss the aim of 0 to 15 ps before at SS.

A run with the tolerance on the driver's distance widened to a half, on
the same routed database, moved three SRAMs and left four outside the
band, up to 25.7 ps late: the wire from a farther driver changes the
stage, which the prediction holds fixed. The quarter stays.

Trials
------

Each trial rebuilt the top from its floorplan with the lane of release 1.4
(the lane's layout did not change), in a scratch build folder. Figures
are in ps at SS, measured on the global route's wires with the layout
tool unless named.

============================================  =================  ==================  ======================================
change                                        top registers      SRAMs against       outcome
                                              span, SS (ps)      launch, SS (ps)
============================================  =================  ==================  ======================================
release 1.4 layout, rebuilt                   74.0 (335.3 to     -23.8 to +9.9       the baseline at global routing
                                              409.4)
A: SRAM buffer beside the tree driver, push   not measured       misses of 10 to     a range of 15 to 90 ps from driver to
1 ps, four sizes (placement's wires)                             35 at placement     aim left out the higher nets
B: range to 160 ps, eight sizes               62.4               -8 to -36           latest now behind a gate 153 um from
                                                                                     its registers; pin slews to 117 ps
C: clock gates moved to their registers       55.2               not measured        kept
D: gate groups beyond 12 ps of the median     42.9               -8 to -36           kept for the gates; SRAM pins to 97 ps
get branches                                                                         of slew
E: SRAM sizes BUFx8 and up, slew 90 ps,       38.5               routed -44.7 to     kept the gates; the long wires below
push 1.5 ps                                                      +11.5; trim left    the SRAM buffers read up to 25 ps
                                                                 -21.9 to +2.6       slower at placement than routed and
                                                                                     moved with the corner, and one pin's
                                                                                     slew reached 111 ps after a resize
F: SRAM buffers back beside the pin, push     failed at the      none                no net within reach took window 1,
3 ps                                          clock tree stage                       bank 3
G: SRAM push 6 ps within the gates' window    41.0               routed -15.9 to     the release; ECO first run without
                                                                 +25.3, trimmed      clock propagation (the trim stage was
                                                                 -15.9 to +7.5       missing from the stages that time a
                                                                                     built tree): setup -385 ps, mended
H: G with the ECO's SRAM hold margin 28 ps    as G               as G                strict FF into SRAMs -3.5 ps (-4.1),
(from G's trim database)                                                             1,486 hold buffers, one over the cap;
                                                                                     dropped
============================================  =================  ==================  ======================================

Runs A to G rebuilt the top from its floorplan; H reran the ECO, recovery
and final stage by hand on G's trim database. Only G matches a commit: it is the
layout of commit 6bc21e2, with the ECO, recovery and final stage run by
hand after the fix, and the release run of commit b05fa9d gave the same
trim, ECO and recovery figures.

Results
-------

Clock report of the release build, in ps, against release 1.4:

=====================================  ===================  ===================
figure                                 release 1.4          release 1.5
=====================================  ===================  ===================
top registers, SS                      331.9 to 388.7       344.9 to 372.9
top registers' spread, SS              56.7                 28.1
insertion, both levels, SS             311.2 to 388.7       333.4 to 372.9
skew across both levels, SS            77.5                 39.6
skew across both levels, FF            46.7                 25.0
SRAMs against their earliest launch    -27.9 to -1.1        -18.1 to +6.2
register, SS
the same at FF                         -20.4 to -1.0        -8.3 to +5.8
=====================================  ===================  ===================

The latest register of the top at SS is now ``u_sequencer.stall_e`` and the
earliest ``u_setup.plane_load_p0``. The branches' table of the clock tree stage
(``reports/clock_branches.txt``) shows that 13 gates, all of ``u_setup``, got
branches, with pushes of 0.6 to 1.4 ps on their nets at SS and 2.0 to 5.3
ps on the SRAMs', each within what its net's
latest register allowed.

Not run
-------

* No trial hung the texel SRAMs on nets of the west trunk, where their
  writers' registers sit, which would let the strict reading credit more
  of the clock path that both share (``runs/release_1.5.rst``).
* The trim has no model of a new net's stub when it moves a buffer. It
  moves only between drivers as far from the SRAM within a quarter.
* The placement's estimate of the SRAM branches was not calibrated
  against the routed wires. It read them 2 to 25 ps slower.
* The trials' builds used the lane of release 1.4 and were not kept.
