Crosstalk bound on the routed top
=================================

The top's router runs with its crosstalk cures off, so nothing bounded the
coupling on the plane bus, the stall or the lanes' inputs. Flat timing now
repeats each of its four runs as a bound: one scene with every coupling
capacitance of the extracted wires counted twice, and one with none (the
parasitics reader's coupling factor), with setup and hold judged over both
scenes. A path's data and both its clocks see the same factor in a scene.
This is a bound on what crosstalk can add or take away, not a sign-off
crosstalk analysis, which would weigh when each neighbour switches and
would look for glitches too.

First reading
-------------

The first version read each file once as late wires (coupling twice) and
once as early wires (none). Setup then took doubled coupling on its data
and launch clock and none on its capture clock. On the signed-off 1.70:1
top that failed by 69.2 ps of setup and 53.6 ps of hold, and on the first
2:1 top by 31.1 and 39.5 ps, mostly on scan hops and ports where the
launch and capture clocks split below the taps. Taking the clock nets'
wires as extracted while doubling the rest gave -9.5 ps and -5.7 ps, so
most of that reading came from the clock tree. We keep the reading with
one factor for the whole scene, which is what the parasitics reader's
factor gives, and state the other one here as a weakness: the clock nets
below the taps have twice the spacing now, but no shield.

Causes and fixes
----------------

On the 2:1 top with the one-factor bound (plain +39.8 ps of setup at SS):

==========================================  ============  ============
failing paths at SS, coupling twice         before        after
==========================================  ============  ============
``u_setup`` wide adders and reciprocal      -29.8 ps      met
readout into lane 0 (``read_col`` wire)     -13.4 ps      met
lanes 5 to 7 chain ends to west scan ports  -30.4 ps      met
``texel_data`` hold at SS, coupling none    -3.9 ps       met
blend addresses into the texel SRAMs, FF    -6.0 ps       met
==========================================  ============  ============

Three changes went in, each at the cause:

* The clock nets below the trunk get twice the spacing (flow/common.tcl,
  ``space_clock_nets``, after the tree in both levels), so that coupling
  moves a launch and a capture clock less.
* The nets of the scan ports and of their buffers get twice the spacing
  (``space_port_nets``): the chains of the east lanes run across the die
  to the west edge, and their long buffered wires lost 25 to 30 ps with
  coupling counted twice.
* A new ECO stage after routing (flow/eco.tcl) reads the routed wires
  with coupling counted twice and repairs setup, with none and repairs
  hold, and repairs setup again, then routes the changed nets again. The
  top aims 15 ps past the bound's zero, because it sees the lanes through
  their timing views, which leave out the bound inside a lane; with 5 ps
  the readout into lane 0 still missed by 0.2 ps flat. The lane meets the
  bound alone, so its ECO changes nothing.

The ECO on the top found 17 endpoints under its setup margin and 7 under
its hold margin, and inserted 1,820 hold buffers and routed 4,258 nets
again, with no routing violation left.

Figures
-------

Flat timing of the trial layout, with both levels built from commit
c5bb93c's flow (ps):

=====  ======  ======  ============  =====  ===========
mode   corner  setup   setup, bound  hold   hold, bound
=====  ======  ======  ============  =====  ===========
func   SS      +28.4   +4.4          +22.9  +18.8
func   FF      +221.5  +187.7        +6.2   +5.9
shift  SS      +716.6  +660.5        +22.9  +18.8
shift  FF      +816.9  +795.7        +6.2   +5.9
=====  ======  ======  ============  =====  ===========

The plain setup fell from +39.7 to +28.4 ps with the ECO's hold buffers
and the spaced scan nets, and stays within the top's repair aim of 30 ps
less a few ps. The bound bites hardest on the plane bus, whose long
parallel wires run on M6 and M7: into the lanes its worst setup at SS falls
from +225.3 to +47.1 ps, and the stall's from +163.1 to +54.6 ps. Their
worst hold under the bound is +34.4 and +123.6 ps.

Not done: a crosstalk analysis with switching windows, glitch checks, and
the opposite-clock reading above.
