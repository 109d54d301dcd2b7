Hold buffers cut at their causes
================================

Release 1.1 closed hold with 14,012 buffers at the top and 1,312 in each
lane. We read the paths of its routed layouts before changing anything.
Every run below rebuilt both levels from the synthesis of release 1.1's
RTL on 8 threads, and was judged by ``make flat-timing`` (both levels
alone and flat, four readings) and ``make hold-buffers``.

What the release 1.1 layouts showed
-----------------------------------

On the final top at FF, with the fast corner alone, 6,521 scan hops run
from one flop's QN to the next flop's SI. The hops that kept no buffer had
at least 10.3 ps of hold on the plain reading (21.6 ps at the median) and
at least 8.5 ps under the windowed analysis (17.4 ps at the median). Of the hops whose capture flop clocks within
5 ps of the launch flop, 60% to 66% still carried buffers, and so did 92%
of those whose capture flop clocks more than 10 ps earlier. Skew was not
the main cause.

The repairs were. The lane's repair after the clock tree read its scan
hops at a median of 9.4 ps on the placement's wires against 20.4 ps once
routed, and with a 5 ps margin it padded 897 of them. At global route the
top found 39 ends below zero and inserted 3,209 hold buffers. In the ECO
334 ends missed the 8 ps margin, 277 of them by the margin alone, and the
repair inserted 4,500 buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 334 endpoints with hold violations.
   [INFO RSZ-9967] 277 of them meet hold and miss the margin alone.
   [INFO RSZ-0032] Inserted 4500 hold buffers.

Left to itself, the layout tool's hold repair also pads ends that meet
the margin narrowly. The fix for each cause follows.

Runs
----

=====  ========  =================================================  ==========  ==========  =================================
run    commit    change                                             top holds   lane holds  verdict
=====  ========  =================================================  ==========  ==========  =================================
A      before    chains reordered by clock arrival after the tree,  992         6           top windowed setup -42.6 ps at
       ac8138f   margins at zero, hold repair on the ends that                              ``scan_out[25]``
                 miss, the kit's delay cells for hold
B      ac8138f   A, with each chain's end flops kept                1,540       8           top alone FF windowed hold
                                                                                            -0.3 ps, flat -0.1 ps
C      before    B, ECO hold margin 1 ps                            1,184       11          top alone FF windowed hold
       74edb03                                                                              -2.1 ps, flat -2.4 ps
D      74edb03   C, checks read wires before the SDC, flat budgets  1,275       11          every judged reading passes;
                 from the top's registers, ECO margins by reading                           SLVT top 28.1%, lane 6.2%
N      74edb03   D without the clock nets' double width and         (top only)              top alone windowed SS setup
                 spacing at the top                                                         -4.6 ps
E      before    D with threshold recovery after the ECO            1,221       11          lane alone windowed SS setup
       9da91ca                                                                              -1.6 ps, top -1.3 ps
F      before    E, every end below the recovery's margin keeps     --          11          the top's ECO missed setup into
       9da91ca   its slack, lane margin 15 ps                                               the lanes by 72 ps
G      before    F, the lane's port paths keep their threshold      1,283       11          top alone windowed SS setup
       9da91ca                                                                              -0.6 ps at ``scan_in[38]``
H      before    G, the top's port paths keep theirs too            1,283       11          the same -0.6 ps
       9da91ca
I      9da91ca   H, hold repair takes the LVT delay cells only      990         29          every judged reading passes;
                                                                                            SLVT top 5.9%, lane 5.6%
=====  ========  =================================================  ==========  ==========  =================================

A. The reorder keeps each chain's flops and ports, groups its flops by the
clock net that reaches them and takes the groups latest clock first. Hops
whose capture flop clocks later than its launch flop fell from 206 and 141
to 13 and 7 in the lane's two chains, and from between 159 and 297 to
between 6 and 13 in each of the top's seven core chains. But a chain then ended on its earliest flop, anywhere
in the lane, and lane 12's ``scan_out[1]`` reached the top's port 42.6 ps
late under the windowed analysis, which the ECO could not mend. Run B keeps
the first and last flops of each chain, which the stitch after placement
put beside the ports.

B. With the ECO aiming at zero, an end that the ECO repaired to +0.05 ps
read -0.1 ps once its new cells were routed. A 1 ps margin covers that.

C. The margin of 1 ps left the ring chain's input at -1.7 ps alone. The
routed database, which the ECO times, read the same path at +8.7 ps: the
windowed analysis gave the SI pin a hold time of 23.0 ps there and 33.5 ps
on the netlist with its wires, which the checks time. Over every end with
less than 20 ps, the two readings agreed within 2.0 ps at the core clock
and within 10.5 ps at the ring clock, and the lane's agreed exactly. Two
more differences showed. The checks read the SDC before the wires, so the
register that the port budgets count from was picked on clock arrivals
without wires, 5.7 ps before the mean at FF, where sign-off picks it on the
wires. And flat timing picked it among the lanes' registers too, which read
``pixel_ready`` 5.1 ps worse than the top alone.

D. The checks now read the wires first, flat timing picks the register
among the top's own, and the top's ECO aims hold 2.5 ps past zero with the
ring clock's ends 8 ps further. Every judged reading passed.

N. Without the double width and spacing on the top's clock nets below the
trunk, the top's clock network read 4.00 mW against 4.03 mW in the power
split, but the top alone missed the windowed setup at SS by 4.6 ps, its
strict setup at SS fell from +37.9 to +8.8 ps and the flat strict hold at
SS from -10.7 to -16.2 ps. The rule stays.

E. Threshold recovery took the top from 36.1% SLVT after the ECO to 17.0%
and the lane from 6.2% to 2.1%, but the checks then read the windowed
setup at SS 1.6 ps short in the lane and 1.3 ps short at the top. The
stage had let ends between zero and its margin fall to zero, and the
netlists read up to 12 ps less than the database after the swaps.

F. With every end below the margin keeping its own slack, the lane passed
alone, but the swaps on its input paths grew its timing view's arcs, and
the top's ECO, which closes the paths into the lanes on those views, was
left 72 ps short at ``g_lane[8].u_lane/read_col[1]``. The first try of
this run also stopped in the chain walk at a CKINVDC inverter that the
top's repair had put before ``scan_out[37]``; the walk now passes those.

G and H. With the lane's port paths kept at their threshold, the top alone
missed the windowed setup at SS by 0.6 ps on ``scan_in[38]`` into its
chain. The port sits on the west edge and the chain's first flop in the
east slab, and the ECO had put an RVT delay cell (HB1xp67, 69 ps at SS for
33 ps at FF) on that path for hold. Keeping the top's port paths too
changed nothing, so the recovery was not the cause.

I. The kit's RVT delay cells cost 1.90 to 1.95 times their FF delay at SS,
the LVT ones 1.76 to 1.83. With the LVT ones alone every judged reading
passed, with 990 hold buffers at the top and 29 in the lane. The recovery
took the top from 27.5% SLVT after the ECO to 5.9% (9,521 cells to LVT in
68 s) and the lane from 7.8% to 5.6% (235 cells in 4 s); the lane keeps
432 of its SLVT cells on its port paths.

Before and after
----------------

Release 1.1 against run I, which the release rebuilt. Flat and alone
figures are setup / hold in ps under the windowed analysis.

===========================  ==================  ==================
figure                       release 1.1         run I
===========================  ==================  ==================
hold buffers, top / lane     14,012 / 1,312      990 / 29
cells, top / lane            57,019 / 12,162     43,904 / 10,821
SLVT, top / lane             27.2% / 7.1%        5.9% / 5.6%
flat, SS func                +17.3 / +19.4       +15.0 / +8.4
flat, FF func                +160.6 / +6.2       +184.8 / +1.1
top alone, SS func           +1.1 / +26.3        +28.9 / +6.6
top alone, FF func           +147.6 / +8.2       +171.0 / +2.4
lane alone, SS func          +4.9 / +3.1         +3.6 / +0.9
lane alone, FF func          +258.1 / +6.2       +264.7 / +1.1
===========================  ==================  ==================

Not judged in these runs: sign-off, which ran on run I's layouts
(``runs/release_1.2.rst``). The strict reading got worse at FF (flat hold
-22.7 ps against -8.8 ps) and better at SS (-5.8 against -13.3 ps), and
the top alone now meets its strict setup at SS (+55.3 ps).
