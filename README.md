# IRRAWADDY-RPU

IRRAWADDY-RPU is the depth-aware positional reprojection unit of a headset
display SoC. It moves each eye's rendered frame, one 16 x 16 output tile at a
time, to the head pose at scan-out: the frame's depth grid is transformed by
a pose delta, every grid cell becomes two triangles, sixteen raster lanes
find the nearest triangle for each pixel, and the top blends the source
texels under it into one pixel per cycle for the display composer. It is an
ASAP7 hard macro at 1.1 GHz in two levels, `rpu_lane` (hardened once,
placed 16 times) and `rpu_top` (setup, blend, ten SRAMs and the
configuration ring).

![rpu_top after routing](doc/images/rpu_top_routed.png)

Release 1.8 is commit 66bc30f (`runs/release_1.8.rst`), and both levels
are signed off. Against release 1.7 (commit ad9a515) it adds a top case,
`turns`, with triangles whose vertices 0 and 1 lie below the last pixel
centre row and vertex 2 above it, which the top bench runs in four states
in CI and in `make signoff` (`make bench-cases`); no sign-off run names
it. The top's bench runs each test that `+test` names, one or several
after commas, so the locked design description's twelve runs hold its 14
tests. The layouts are those of release 1.6 (commit 4320f16,
`runs/release_1.6.rst`), byte for byte, and the lane's those of release
1.4. Release 1.6 repaired five faults at the top's ports
(`runs/port_repairs.rst`): a frame's last pixels no longer wait for the
next frame's window or second tile, register writes on the ring never wait
(a commit written while the core is in reset stopped the ring), the core
takes the ring's request only once the ring's own reset has acted, and at
12 and 14 lanes v is clamped into the window and no cycle is lost at tile
and frame boundaries. Flat timing also runs on both levels extracted with
the other level's wires above or below them
(`runs/context_extraction.rst`). The figures below are the release 1.8
run of commit 66bc30f; the commits after it hold its records, the two
documents that it regenerated and a docstring of the case generator.
Releases 1.0 (commit 20ae886), 1.1 (commit 497a2b9), 1.2 (commit
589dea2), 1.3 (commit f70e799), 1.4 (commit 3d2641d), 1.5 (commit
b05fa9d) and 1.6 (commit 4320f16) stay buildable from their commits,
but the locked design description of the top has changed since, so their
sign-off `lock` check no longer matches; release 1.7 (commit ad9a515)
has the locked files of this release. The
layout of release 1.5 was rebuilt here from commit f3ea8fa and gave its
top GDS with the release record's SHA-256. Releases are named by their
commits: the repository carries no tag.

## Targets and results

Both levels are signed off at release 1.8. `make signoff` rebuilt both
levels from a clean checkout of the release commit into an empty build
folder, and each gave SIGNOFF PASS with `--release`. Every own check
passed, and `make handoff` passed its check (`runs/release_1.8.rst`). Of
the aims that the project set itself at earlier releases, the top's hold
buffer cap is missed.

| target | specification or release aim | measured at release 1.8 | source |
|---|---|---|---|
| core clock, setup at SS | 909 ps | lane +51.3 ps, top +88.2 ps; flat +47.1 ps | sign-off `slack`; `make flat-timing` |
| hold at FF | 8 ps uncertainty | lane +1.4 ps, top +4.5 ps; flat +2.5 ps | sign-off `slack`; `make flat-timing` |
| crosstalk, by timing windows | setup and hold met at SS and FF, both modes, flat and each level alone | flat: SS setup +9.2 ps, hold +3.8 ps; FF setup +187.4 ps, hold +0.8 ps. Lane alone: SS +3.6 / +0.9 ps, FF +264.7 / +1.1 ps. Top alone: SS +24.5 / +3.8 ps, FF +179.9 / +2.8 ps | `make flat-timing`, `doc/flat_timing.rst` |
| both levels' wires together | the flat runs met on an extraction that holds both levels' wires | met: windowed SS setup +7.4 ps, hold +3.8 ps; FF setup +187.4 ps, hold +0.7 ps; plain met too | `make context-spef`, `make flat-timing` |
| crosstalk, bound reading (reported) | met flat and at each level alone | met: flat hold +9.2 ps at SS and +2.2 ps at FF; lane alone +0.6 / +2.2 ps, top alone +9.2 / +3.4 ps | `doc/flat_timing.rst` |
| crosstalk, strict reading (reported) | met | not met: flat hold -1.5 ps at SS (P0 into the east P1 copy) and -7.2 ps at FF (inside setup, into the P0 register), both inside the top, where the capture clocks arrive 24 to 54 ps after the launch clocks; into the SRAMs met, +39.0 ps at SS and +3.4 ps at FF. The lane alone's -13.2 ps and `scan_en`'s -11.5 ps are paths from input ports, which the reading does not credit with common clock pessimism | `doc/flat_timing.rst`; Known weaknesses |
| SRAM clock against its earliest launch register | at most 10 ps after (own rule); 0 to 15 ps before at SS aimed at since release 1.5 | -16.5 to +5.7 ps at SS, -5.4 to +6.0 ps at FF; three SRAMs outside the SS aim, every SRAM within the rule | `doc/clock_report.rst` |
| top registers' spread | at most 45 ps at SS (aim since release 1.5) | 31.8 ps at SS, 23.5 ps at FF | `doc/clock_report.rst` |
| skew across both levels | at most 100 ps | 43.8 ps at SS, 27.8 ps at FF (39.6 and 25.0 at release 1.5) | `doc/clock_report.rst` |
| insertion delay | at most 595 ps | 323.2 to 366.9 ps at SS, 193.4 to 221.2 ps at FF | `doc/clock_report.rst` |
| hold buffers | at most 1,485 top, 44 lane (aim since release 1.3) | not met at the top: 1,593 (1,383 at release 1.5); lane 29 | `make hold-buffers`; `runs/release_1.6.rst`, Hold buffers |
| power at sign-off (TT, workload) | at most 1% over release 1.4 (134.10 mW top, 2.400 mW lane) | top 134.18 mW, lane 2.400 mW | sign-off `power` |
| throughput | 1000 pixels per kilocycle | 1000 on 36 tiles; 1000 at 12, 14 and 16 lanes on 83 tiles in 12 frames | bench `+test=workload`; `make bench-lanes` |
| function | bit-exact to the model | every top and lane run passes, on RTL and netlists, the top's 14 tests in twelve runs among them; the top bench on the `turns` case passes in four states on the RTL | sign-off `bench`, `gatesim`; `make bench-cases` |
| mutants | 85% all, 70% control | lane 30/30 and 20/20, top 29/30 and 19/20 | sign-off `mutants`; `runs/rpu_top_mutants.rst` |
| coverage | 90% lines and branches | lane 100% and 100%, top 99.5% and 98.6% | sign-off `coverage` |
| lane outline | 1:2 at 58% | 37.584 x 75.060 um (2,821 um2) | `make level-figures` |
| top outline | about 2:1 (1.9:1 to 2.1:1) | 449.280 x 224.640 um (2.00:1) | `make level-figures` |
| SLVT share | at most 35% per partition; aimed at 10% since release 1.4 | lane 5.6%, top 6.9% of cells after routing | `make level-figures` |
| cells | about 368,000 placed | about 216,000 (16 lanes of 10,821 and a top of 43,054) | layout reports; `runs/sizing.rst` |
| cell area | at most 1% over release 1.4 (1,642.4 and 6,511.1 um2) | lane 1,642.4 um2, top 6,539.4 um2 (+0.4%) | sign-off figures |
| static IR drop | 1% lane, 2% top | lane 0.21% on VDD and 0.20% on VSS; top 1.03% on the worse rail | sign-off `ir` |
| DRC, LVS | as the kit's stock blocks | pass at both levels; no routing violation left | sign-off `drc`, `lvs` |
| flat timing across the levels | setup and hold at SS and FF | pass in both modes, plain and windowed, on each level's own wires and on both levels' wires together; stall and plane bus into every lane | `make flat-timing` |
| scan | every chain shifts | 42 chains of both levels pass on the final netlists | `make scan-shift` |
| scan capture | 0 mismatches over at least 32 patterns per clock at each level, on the final netlists; every flop mapped, every masked bit counted | lane 32 core patterns, top 32 core and 32 ring: 2,691,744 cell bits and 4,160 output bits compared, none differ, none masked; a capture changes 10.7% of the lane's bits, 13.2% of the top's core bits and 15.2% of its ring bits; each of the six faulty inputs caught | `make scan-capture`, `make check-capture-bad`; `runs/scan_capture.rst` |
| `scan_en` in shift mode | met at SS and FF under its budget (0 to 2 ns after the clock at the top, 30 ps to 2.5 ns at the lane) | sign-off's shift mode passes at both levels; flat, windowed: setup +2,068.9 ps at SS, hold +16.7 ps at FF | sign-off `slack`; `make flat-timing` |
| reset | no control output unknown after reset | pass at both levels: the core released first with the ring's pin held four and three ring cycles, and the ring first | `make reset-x`, `make reset-x-rtl` |

The figures come from the sign-off runs and the own checks of the release
run; the cell counts from the layout reports of the same build
(`build/*/reports/final_figures.txt`). The layouts are those of release
1.6, and the lane's those of release 1.4, so the figures are theirs.

## Status

Closed: the specification, interface description, integration notes and
design review; the bit-exact reference model and its cases at 12, 14 and
16 lanes; the RTL of both levels at full size, with the repairs at the
top's ports; both testbenches, with mutants and coverage, and the top's
bench at 12 and 14 lanes; the lane count; constraints by mode; synthesis,
scan, floorplan, power grid, placement, clock trees, routing, the ECO
after routing and threshold recovery of both levels, with GDS; sign-off of
both levels; the top at 2:1; crosstalk analysed by timing windows and met at
SS and FF in both modes, flat and at each level alone, with the timing
views of both levels written under it; flat timing on an extraction of
each level with the other level's wires as context; the bound reading of
crosstalk met flat and at each level alone; the SRAM clocks within the
project's rule of their launch registers, with the strict reading met
into the SRAMs; the P1 copies held in their fences; flat timing under four
readings of crosstalk, naming the register that the port budgets count
from; worst paths by class; scan shift, scan capture on both clocks
against the netlists synthesized before the scan swap, four-state reset
with either reset first and the ring's pin held the minimum three cycles,
clock (with each SRAM against its launch registers), outline and power
checks, each guarded against a step that writes no report; `scan_en`
timed in the shift mode at sign-off; a scan cell file of each level in
the hand-off, which the capture check reads; the flat timing and per-lane
clock reports and the hand-off manifest, naming the commit of the layouts
they timed and any file that differed from it; `make signoff`; `make
handoff` with its check; releases 1.0 to 1.8; a top clock tree whose
clock gates stand by their registers and whose branches to gate groups
and SRAMs are bounded in what they push the tree's own sinks; a trim of
the SRAM clocks on the routed wires; weighted scan capture patterns.

Open: two aims of earlier releases stay missed and stand in `tb/pending`
under keys of the project's own, which sign-off does not judge: the strict
reading of crosstalk as a whole (`strict_reading`), and three SRAM clocks
outside 0 to 15 ps before their earliest launch register at SS
(`sram_clock_window`). One aim of release 1.3 is missed since release
1.6 and stands there too: the top's 1,593 hold buffers against the cap of
1,485 (`hold_buffers`). The top alone's windowed hold at FF, missed at
release 1.5, is met again (+2.8 ps against release 1.4's +2.6 ps).
Left for later work: glitches caused by crosstalk, crosstalk between the
levels (the extractor keeps coupling only between wires on one layer, so
the other level's wires add capacitance to ground), the IR drop with the
chip's real bump map (sign-off fed the grid at the macro's own M9 pin
shapes), shift power and its IR drop, and test patterns: no pattern
generator is installed, so there are no patterns for a tester and no fault
coverage figure is claimed.

RTL: frozen at commit 00434ee, changed in commit 377089a to drop the
unused bits of the plane bus (`runs/rtl_freeze.rst`), and changed at
release 1.6 for the repairs at the top's ports, each with a failing bench
run behind it (`runs/port_repairs.rst`). The lane's RTL is unchanged at
release 1.6. Releases 1.1, 1.2, 1.3 and 1.5 changed layouts only, and
releases 1.4, 1.7 and 1.8 changed neither. A later RTL
change needs a reason from a report, a review or a failing test.

Known weaknesses:
- The top has 1,593 hold buffers, over the cap of 1,485 kept since
  release 1.3 (1,383 at release 1.5). Most of the rise lies at registers
  that the repairs at the ports added or whose inputs they changed (the
  commit copies, the core's committed set) and at the input stages, which
  the ECO's hold margins cover (`runs/release_1.6.rst`). Cell area and
  power stay within 1% of release 1.4.
- Three SRAM clocks lie outside 0 to 15 ps before their earliest launch
  register at SS: texel window 0, bank 3 is 5.7 ps after it, window 1,
  bank 3 16.5 ps before and window 0, bank 0 15.3 ps before
  (`doc/clock_report.rst`). Every SRAM is within the project's rule of 10
  ps after at SS and FF. The placement's estimate of the SRAM branches was
  up to 25 ps off the routed wires at release 1.5 (`runs/clock_tree.rst`).
- The strict reading of crosstalk (late wires with coupling counted twice,
  early wires with none, applied to data and both clocks) is not met as a
  whole: flat hold -1.5 ps at SS from P0 into the east P1 copy
  (`u_setup.p0_low[182]` to `u_plane_fanout.g_half[1].data[182]`) and
  -7.2 ps at FF inside setup (`u_setup.c8[11]` to `u_setup.p0_u_p00[11]`),
  with the capture clocks 54 and 25 ps after the launch clocks. Against
  release 1.5 (-2.6 and -4.1 ps) the SS figure rose and the FF one fell.
  The classes into the SRAMs (SS +39.0, FF +3.4 ps) and from the input
  ports (SS +16.6, FF +4.9 ps) rose (`doc/flat_timing.rst`).
- The strict reading removes no common clock pessimism on paths from an
  input port, whose launch is the reference register of the port budgets.
  The lane alone's -13.2 ps of strict hold at SS is such a path
  (`plane_data[130]` to `u_eval.plane[130]`): the reference register
  `u_eval.plane[33]` and the capture register share the lane's clock path
  down to the plane gate's buffer, 109.1 ps early against 147.3 ps late,
  which the reading does not credit; with it the path would keep +25 ps.
  `scan_en` in shift mode at the top (-11.5 ps at SS) is another.
- The timing on both levels' wires counts the other level's wires as
  capacitance to ground, because the extractor keeps coupling only between
  wires on one layer, so they are no aggressors in the windowed reading.
  Each lane's context is clipped to its footprint. The clock report, the
  worst paths, each level alone, sign-off and the hand-off views use each
  level's own wires (`runs/context_extraction.rst`).
- The ECO and recovery of the top were seen to give a different layout
  once on this machine: the first build of release 1.4's commit here left
  the top at 6,540.7 um2 and 9.9% SLVT, and its recovery run again from
  the same ECO database gave the release's 6,511.1 um2, 8.7% and GDS. The
  first run shared the cores with other layout runs. The cause was not
  found.
- The top's SLVT share is 6.9% against the 10% aimed at. The recovery after
  the ECO needed 3 ps of tolerance (1.5 at its worst endpoint) and four
  passes, because under crosstalk by windows a batch of swaps far from a
  path moved its nets by 0.7 ps.
- Windowed hold is thin at FF: +0.8 ps flat (a scan hop into a lane), +0.7
  ps on both levels' wires, +1.1 ps in the lane alone, +2.8 ps at the top
  alone, and the lane's sign-off hold is +1.4 ps. Each margin of the ECO
  covers a named difference between two readings and no more
  (`runs/hold_recovery.rst`). The lane alone keeps +3.6 ps of windowed
  setup at SS.
- Scan shift power and its IR drop are not estimated. In shift every
  clock gate is open and a random load toggles about half of the scan
  flops each cycle at 200 MHz; the IR drop check reads the functional
  workload only.
- The layout tool's windowed analysis reads the routed database and the
  netlist with its wires differently: at the top up to 2.0 ps of hold at
  the core clock and 10.5 ps at the ring clock, and after the threshold
  swaps up to 12 ps of setup in the lane. The ECO and the recovery work on
  the database, so their margins carry those differences; the cause inside
  the tool is not known.
- The timing views of both levels carry the windowed crosstalk inside each
  level, so an integrator's own crosstalk analysis counts it again on
  those arcs.
- The east P1 copy's fence lies over the texel SRAM row, so its bus
  crosses those SRAMs twice. The plane bus into the lanes meets every
  reading with 22.0 ps or more. The fence stays where the plan puts it.
- The threshold recovery keeps the cells between each level's ports and
  its registers at their threshold, and the lane keeps most of its SLVT
  cells there (432 of 674 after the ECO).
- The vertex unit reads the pose words that a tile's last vertex still
  uses one cycle after that use, with no cycle to spare. Assertions in the
  unit guard the order, and a bench run fails on an assertion error, but a
  broken order leaves the pixels right in the runs that exist.
- The `turns` case lies outside the locked sign-off runs, so sign-off's
  bench, gate-level, mutant and coverage checks do not run it; `make
  bench-cases` runs it on the RTL in four states only. A two-state run of
  it with the fault in setup's last-row cull failed or passed by the seed
  that drew the unknown value (`runs/rpu_top_mutants.rst`).
- Mutants of the top that cannot be shown at its ports are listed in
  `runs/rpu_top_mutants.rst`; the reset synchronizers act on the pin
  only at the fourth clock edge, so outputs are undefined for those cycles;
  the design is about 216,000 placed cells against the 368,000 of the
  first estimate, because the lane synthesizes to about 9,100 cells
  against its estimate of 22,000, and the design is neither padded nor
  cut to meet it (`runs/sizing.rst`); the SRAMs have a typical timing view
  only, so their timing at SS and FF, their power and the IR drop are
  estimates; the netlist simulations of scan shift and capture have no
  delays, capture one edge at the shift period with the resets held high,
  and take the netlist synthesized before the scan swap as their
  reference, which shares the kit's cell models with the netlist under
  test.

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the model's tests; the top's bench at 12, 14 and 16 lanes (`make
bench-lanes`) and on the `turns` case, which no sign-off run names, in
four states (`make bench-cases`); `signoff run --only
lock,design,bench,mutants,coverage` of both levels; the lane's layout
through global placement with its checks and the equivalence proof of its
netlist; the top through the scan swap (on the routed lane's views); the
checks of the floorplan and of the flow on bad inputs; the lane-count
script; the early sign-off of both levels; and the four-state reset check
on the RTL, the lane's scan capture with 4 patterns on its final
netlist, the hold buffer count on its bad input, and the top bench on an unknown
test name.

`make signoff` runs outside CI. It takes both levels to GDS from the
sources (at the top with a stage between routing and the ECO that trims
the SRAM clocks on the extracted wires), runs `signoff run --release` on the lane and then on the top,
and then the project's own checks with their bad inputs: the clock report
(each SRAM against the registers that launch into it among them),
outline and SLVT figures, flat timing and each level alone under four
readings of crosstalk and flat timing on both levels extracted with each
other's wires (which writes `doc/flat_timing.rst`), worst paths by
class, the power split, scan shift, scan capture and four-state reset on
the final netlists, the clock report's bad inputs, the top bench on an
unknown test name and on the `turns` case, and a dry run of the checks
for undefined make names. `make handoff` then writes the per-lane clock
report (`doc/clock_report.rst`) and collects GDS, LEF, Liberty at SS and FF,
netlists, SPEF, SDC of each mode, the scan description, the scan cell
files and both reports into `build/handoff/`, checks them in a fresh
session, writes a manifest, and runs the check's bad inputs. Each release is the run of both from an empty build folder
(`runs/release_1.0.rst` to `runs/release_1.8.rst`).

Other targets: `make lane` and `make top` build each level, `make
lane-route top-route` take them to GDS, `make images routed-images`
draw the pictures, `make hold-buffers` counts the hold buffers by the kind of pin that each
chain delays (and fails on a chain whose loads it cannot find),
`make power-split` (also run by `make signoff`) splits the layout tool's
power report of each routed level at TT (vectorless, with input activity
0.1) into the top's own cells, SRAMs and lanes, and `python3 model/gen_cases.py` rewrites the test
cases.

## Tools

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS at every level signs the design off. The synthesis, layout,
simulation and equivalence tools, with their versions and the step each
one runs, are listed in `tools/README.rst`. The rest are the open tools of
the ASAP7 platform: OpenROAD for pictures and reports, KLayout for the GDS
merge.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface description, integration notes, design review, and the generated flat timing and clock reports |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `models/` | the project's simulation models of the SRAM macros and the clock-gate cell |
| `model/` | the bit-exact reference model and the case generator |
| `tb/` | testbenches of the top and the lane (the lane's locked), the scan benches, and `tb/pending`, the items that sign-off or the last release job leave open |
| `tests/cases/` | generated vectors (some locked, and the cases at 12, 14 and 16 lanes) and the bad inputs of the project's checks |
| `constraints/` | SDC of each level |
| `flow/`, `scripts/`, `Makefile` | layout stages and the project's own checks |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | the run table and records |
