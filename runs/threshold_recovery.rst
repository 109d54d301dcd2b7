Threshold recovery after the ECO
================================

Repair puts SLVT cells on whatever path misses, and by the end of the ECO
many of them sit on paths that have slack to spare. The recovery stage
(``flow/recover.tcl``, commit 89605af) runs between the ECO and the final database. It
loads ``eco.odb`` at both corners with the ECO's wires, times crosstalk by
timing windows as the ECO does, and swaps SLVT cells back to the LVT
master of the same footprint in batches, from the most slack down. Cells on
a clock net keep their threshold, the flops among them, because an SLVT
flop's clock pin loads its net more than an LVT one. We ran it on a copy
of the release 1.1 build, lane first, then the final stage, the lane's
views at SS and FF, the top's recovery and final stage, and every check of
each level alone and flat.

Causes and fixes
----------------

A floor on the worst slack alone was not enough at the top. The ECO's
session reads the top far below the top alone, and not by the same amount
on every path: ``scan_out[38]`` reads -31.5 ps there and +22.1 ps alone,
the texel inputs -2.4 and +1.1 ps. With the worst slack held at -31.5 ps,
the texel inputs could have fallen by 29 ps. Every endpoint has a floor of
its own instead: the margin for an endpoint above it, zero for one between
zero and the margin, its own slack below zero, each less 0.5 ps.

The timer's incremental update kept the neighbours' crosstalk windows
after a few swaps. An SRAM input read 7.4 ps where a fresh session of the
same netlist read 1.1 ps. Every check now reads hold in one mode and then
setup in the other, and each change of mode times the design whole, which
gave the fresh session's figures.

At the lane's 5 ps margin the lane alone missed setup after recovery:

.. code-block:: text

   FAIL level timing rpu_lane SS func: windowed setup -2.5 ps

The stage times the database (``frag_z[21]`` +5.1 ps), the check times the
netlist on the same wires (-2.5 ps), and before recovery the two were only
1.9 ps apart on that path. The lane now recovers to a 10 ps margin, which
gave +5.0 ps alone.

A batch moves the windows of its cells' neighbours as well, and a miss that
no late path explains takes a split of the batch to find. With the least
batch at 16 cells the top took 458 s, so it splits to 128 cells and stops
after 150 timings. That leaves 3,296 of the top's 13,310 candidates untried.

Results
-------

The readings alone are those of ``scripts/alone_timing.tcl`` in func mode,
setup over hold in ps. Flat is ``scripts/flat_timing.tcl`` in func mode.

===============================  ==================  ==================
figure                           release 1.1         after recovery
===============================  ==================  ==================
lane SLVT cells                  867 (7.1%)          369 (3.0%)
top SLVT cells                   15,526 (27.2%)      11,262 (19.8%)
lane leakage at SS and FF (uW)   171.5, 11.9         150.1, 9.3
top leakage at SS and FF (uW)    1,604, 140.9        1,395, 117.2
lane alone SS plain              +61.4 / +9.3        +37.6 / +9.3
lane alone SS windowed           +4.9 / +3.1         +5.0 / +3.1
lane alone FF plain              +281.4 / +6.8       +276.4 / +6.8
lane alone FF windowed           +258.1 / +6.2       +257.0 / +6.2
top alone SS plain               +45.3 / +30.1       +45.3 / +30.1
top alone SS windowed            +1.1 / +26.3        +1.1 / +26.3
top alone FF plain               +206.9 / +10.3      +206.9 / +10.3
top alone FF windowed            +147.6 / +8.2       +147.6 / +8.2
flat SS plain                    +70.0 / +23.0       +37.6 / +23.0
flat SS windowed                 +17.3 / +19.4       +8.2 / +19.4
flat FF windowed                 +160.6 / +6.2       +160.6 / +6.2
===============================  ==================  ==================

Leakage counts the standard cells only. The lane swapped 498 cells in 47 s
(217 timings) and the top 4,264 in 156 s (152 timings), on four threads.
Both runs repeat to the same DEF. Shift mode passes at both corners, alone
and flat. Flat setup at SS now ends inside lane 5 (``frag_z[21]``), and
the plane bus into the lanes keeps +100.4 ps. Clock latencies and cell
area are unchanged.

Not run: sign-off, the lane's TT view, scan shift and reset on the new
netlists, the clock report and the hand-off.
