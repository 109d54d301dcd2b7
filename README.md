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

Release 1.4 is commit 3d2641d (`runs/release_1.4.rst`). It keeps the RTL
and the layouts of release 1.3, byte for byte, and adds the test side: a
capture simulation through the scan chains of the final netlists of both
levels, a scan cell file of each level in the hand-off, and `scan_en`
timed by sign-off in the shift mode (`runs/scan_capture.rst`). Release 1.3
(commit f70e799) hung each SRAM's clock pin on the net of the clock tree,
with the buffer size, whose arrival puts it just before the registers that
write it (`runs/sram_clock.rst`). The figures below are the release 1.4
run's. Releases 1.0 (commit 20ae886), 1.1 (commit 497a2b9), 1.2 (commit
589dea2) and 1.3 stay buildable from their commits: the files that they
share with the locked limits and testbench are unchanged, and none was
rebuilt for this release. Releases are named by their commits: the repository carries
no tag.

## Targets and results

Both levels are signed off at release 1.4: `make signoff` rebuilt both
levels from a clean checkout of the release commit into an empty build
folder and gave SIGNOFF PASS with `--release` at both levels, and every own
check passed; `make handoff` then passed its check (`runs/release_1.4.rst`).

| target | specification or release aim | measured at release 1.4 | source |
|---|---|---|---|
| core clock, setup at SS | 909 ps | lane +51.3 ps, top +90.5 ps; flat +47.1 ps | sign-off `slack`; `make flat-timing` |
| hold at FF | 8 ps uncertainty | lane +1.4 ps, top +3.3 ps; flat +2.5 ps | sign-off `slack`; `make flat-timing` |
| crosstalk, by timing windows | setup and hold met at SS and FF, both modes, flat and each level alone | flat: SS setup +14.8 ps, hold +7.2 ps; FF setup +201.0 ps, hold +1.1 ps. Lane alone: SS +3.6 / +0.9 ps, FF +264.7 / +1.1 ps. Top alone: SS +35.2 / +5.1 ps, FF +190.5 / +2.6 ps | `make flat-timing`, `doc/flat_timing.rst` |
| crosstalk, bound reading (reported) | met flat and at each level alone | met: flat hold +12.3 ps at SS and +2.2 ps at FF; lane alone +0.6 / +2.2 ps, top alone +12.3 / +2.6 ps | `doc/flat_timing.rst` |
| crosstalk, strict reading (reported) | met into the SRAMs, flat and top alone; no class worse than release 1.3 | into the SRAMs: flat and top alone +38.8 ps at SS, +3.2 ps at FF. Not met as a whole: flat hold -1.8 ps at SS and -1.2 ps at FF, as at release 1.3 (-5.8 and -22.7 ps at release 1.2) | `doc/flat_timing.rst`; Known weaknesses |
| SRAM clock against its earliest launch register | at most 10 ps late, each SRAM, SS and FF | 1.1 to 27.9 ps early at SS, 1.0 to 20.4 ps early at FF (25.2 to 45.8 and 13.0 to 22.0 ps late at release 1.2) | `doc/clock_report.rst` |
| hold buffers | at most 1,485 top, 44 lane | top 1,325, lane 29 (990 and 29 at release 1.2) | `make hold-buffers` |
| power at sign-off (TT, workload) | at most 1% over release 1.3 (134.10 mW top, 2.400 mW lane) | top 134.10 mW, lane 2.400 mW; the top's own cells 20.66 mW | sign-off `power`; `runs/release_1.3.rst` |
| throughput | 1000 pixels per kilocycle | 1000 on 36 tiles | bench `+test=workload` |
| function | bit-exact to the model | every top and lane run passes, on RTL and netlists | sign-off `bench`, `gatesim` |
| mutants | 85% all, 70% control | lane 30/30 and 20/20, top 27/30 and 18/20 | `runs/rpu_top_mutants.rst` |
| coverage | 90% lines and branches | lane 100% and 100%, top 99.9% and 99.0% | sign-off `coverage` |
| insertion delay | at most 595 ps | 311.2 to 388.7 ps at SS, 186.9 to 233.6 ps at FF | `doc/clock_report.rst` |
| skew across both levels | at most 100 ps | 77.5 ps at SS, 46.7 ps at FF | `doc/clock_report.rst` |
| lane outline | 1:2 at 58% | 37.584 x 75.060 um (2,821 um2) | `make level-figures` |
| top outline | about 2:1 (1.9:1 to 2.1:1) | 449.280 x 224.640 um (2.00:1) | `make level-figures` |
| SLVT share | at most 35% per partition; this release aims at 10% | lane 5.6%, top 8.7% of cells after routing (5.6% and 5.9% at release 1.2) | `make level-figures` |
| cells | about 368,000 placed | about 216,000 (16 lanes of 10,821 and a top of 42,823) | layout reports; `runs/sizing.rst` |
| cell area | at most 1% over release 1.3 (1,642.4 and 6,511.1 um2) | lane 1,642.4 um2, top 6,511.1 um2 | sign-off figures |
| static IR drop | 1% lane, 2% top | lane 0.21% on VDD and 0.20% on VSS; top 1.03% on VDD, 1.01% on VSS | sign-off `ir` |
| DRC, LVS | as the kit's stock blocks | pass at both levels; no routing violation left | sign-off `drc`, `lvs` |
| flat timing across the levels | setup and hold at SS and FF | pass in both modes, plain and windowed; stall and plane bus into every lane | `make flat-timing` |
| scan | every chain shifts | 42 chains of both levels pass on the final netlists | `make scan-shift` |
| scan capture | 0 mismatches over at least 32 patterns per clock at each level, on the final netlists; every flop mapped, every masked bit counted | lane 32 core patterns, top 32 core and 32 ring: 2,687,520 cell bits and 4,160 output bits compared, none differ, none masked; each of the four faulty inputs caught | `make scan-capture`, `make check-capture-bad`; `runs/scan_capture.rst` |
| `scan_en` in shift mode | met at SS and FF under its budget (0 to 2 ns after the clock at the top, 30 ps to 2.5 ns at the lane) | sign-off's shift mode passes at both levels; flat, windowed: setup +2,086.0 ps at SS, hold +21.6 ps at FF | sign-off `slack`; `make flat-timing` |
| reset | no control output unknown after reset | pass at both levels, either reset released first | `make reset-x` |

The figures come from the sign-off runs and the own checks of the release
run; the cell counts from the layout reports of the same build
(`build/*/reports/final_figures.txt`). The layouts are byte for byte those
of release 1.3, so its table against release 1.2 under every reading, with
the strict reading by class, the SRAM clocks, hold buffers by kind and
stage, power, cells, cell area and SLVT share, still holds
(`runs/release_1.3.rst`); `runs/release_1.4.rst` gives what changed.

## Status

Closed: the specification, interface description, integration notes and
design review; the bit-exact reference model and its cases; the RTL of
both levels at full size; both testbenches, with mutants and coverage; the
lane count; constraints by mode; synthesis, scan, floorplan, power grid,
placement, clock trees, routing, the ECO after routing and threshold
recovery of both levels, with GDS; sign-off of both levels (nothing is
pending, so there is no `tb/pending`); the top at 2:1; crosstalk analysed by timing windows and
met at SS and FF in both modes, flat and at each level alone, with the
timing views of both levels written under it; the bound reading of
crosstalk met flat and at each level alone; the SRAM clocks brought to the
arrival of the registers that write them, with the strict reading met into
the SRAMs; the P1 copies held in their fences; flat timing under four
readings of crosstalk, naming the register that the port budgets count
from; worst paths by class; scan shift, scan capture on both clocks
against the netlists synthesized before the scan swap, four-state reset,
clock (with each SRAM against its launch registers), outline and power
checks, each guarded against a step that writes no report; `scan_en`
timed in the shift mode at sign-off; a scan cell file of each level in
the hand-off, which the capture check reads; the flat timing and per-lane clock
reports and the hand-off manifest, naming the commit of the layouts they
timed and any file that differed from it; `make signoff`; `make handoff`
with its check; releases 1.0 to 1.4, with every target of the release 1.4
job met.

Open: nothing of the sign-off plan. Left for later work: the strict
reading of crosstalk as a whole (below), glitches caused by crosstalk, the
IR drop with the chip's real bump map (sign-off fed the grid at the
macro's own M9 pin shapes), the SRAM clock picks on the routed wires and
their load on the tree (below), and test patterns: no pattern generator is
installed, so there are no patterns for a tester and no fault coverage
figure is claimed.

RTL: frozen at commit 00434ee and changed once since, in commit 377089a,
to drop the unused bits of the plane bus (`runs/rtl_freeze.rst`). Releases
1.1, 1.2 and 1.3 changed layouts only, and release 1.4 changed neither. A later RTL change needs a reason from a
report, a review or a failing test.

Known weaknesses:
- The strict reading of crosstalk (late wires with coupling counted twice,
  early wires with none, applied to data and both clocks) is met into the
  SRAMs but not as a whole: flat hold -1.8 ps at SS, on a path inside the
  top (`u_blend.blend_pixel[10]` to `u_pixel_out.g_entry[3].entry[10]`),
  and -1.2 ps at FF on a scan hop (`u_texel_store.full[1]` to
  `u_texel_store.write_window`), and the lane alone -13.2 ps of hold at
  SS, as at release 1.2 (`doc/flat_timing.rst`). The windowed analysis,
  which is judged, moves no clock arrival, so crosstalk on clock nets shows
  only in the strict and bound readings. The ECO pads three kinds of ends
  for it, where the two clocks part near the root (`runs/sram_clock.rst`);
  other ends keep only what the judged readings need. The router has no
  shield; the clock nets below the trunk have twice the width and spacing
  instead.
- The strict reading has no common clock pessimism removal on the input
  ports, whose launch is the reference register of the port budgets: the
  trunk shared by both clocks reads 37 ps apart at SS. The ECO's margin at
  those ends covers the FF reading only, because padding the SS gap would
  take the inputs' setup.
- The SRAM clocks are picked on the placement's wires and never trimmed
  after routing, which put the pins 1.5 to 10.7 ps later against their
  registers than the estimate, so they come out 1.0 to 27.9 ps early
  rather than at one aim; the least early is the grid SRAM `u_even`, 1.1
  ps before its earliest register at SS.
- Skew across both levels rose to 77.5 ps at SS (52.7 at release 1.2), of
  the 100 ps allowed. The SRAM in window 1, bank 0 hangs its BUFx12f on a
  net in the middle of tap 4's tree, driven by a BUFx4, whose slew rises
  to 39.8 ps, so the registers below it became the top's latest sinks
  (388.7 ps). The pick judges each SRAM's own arrival and not what its
  buffer does to the net's other sinks.
- The top's SLVT share is 8.7% against the 10% aimed at. The recovery after
  the ECO needed 3 ps of tolerance (1.5 at its worst endpoint) and four
  passes, because under crosstalk by windows a batch of swaps far from a
  path moved its nets by 0.7 ps.
- Windowed hold is thin at FF: +1.1 ps flat and in the lane alone, +2.6 ps
  at the top alone, and the lane's sign-off hold is +1.4 ps. Each
  margin of the ECO covers a named difference between two readings and no
  more (`runs/hold_recovery.rst`). The lane alone keeps +3.6 ps of
  windowed setup at SS.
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
  reading with 22.7 ps or more. The fence stays where the plan puts it.
- The threshold recovery keeps the cells between each level's ports and
  its registers at their threshold, and the lane keeps most of its SLVT
  cells there (432 of 674 after the ECO).
- Five mutants of the top cannot be shown at its ports
  (`runs/rpu_top_mutants.rst`); the reset synchronizers act on the pin
  only at the third clock edge, so outputs are undefined for those cycles;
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

It runs the model's tests; `signoff run --only
lock,design,bench,mutants,coverage` of both levels; the lane's layout
through global placement with its checks and the equivalence proof of its
netlist; the top through the scan swap (on the routed lane's views); the
checks of the floorplan and of the flow on bad inputs; the lane-count
script; the early sign-off of both levels; and the four-state reset check
on the RTL, and the lane's scan capture with 4 patterns on its final
netlist.

`make signoff` runs outside CI. It takes both levels to GDS from the
sources, runs `signoff run --release` on the lane and then on the top,
and then the project's own checks with their bad inputs: the clock report
(each SRAM against the registers that launch into it among them),
outline and SLVT figures, flat timing and each level alone under four
readings of crosstalk (which writes `doc/flat_timing.rst`), worst paths by
class, the power split, scan shift, scan capture and four-state reset on
the final netlists, and a dry run of the checks for undefined make names. `make handoff` then writes the per-lane clock report
(`doc/clock_report.rst`) and collects GDS, LEF, Liberty at SS and FF,
netlists, SPEF, SDC of each mode, the scan description, the scan cell
files and both reports into `build/handoff/`, checks them in a fresh
session, writes a manifest, and runs the check's bad inputs. Each release is the run of both from an empty build folder
(`runs/release_1.0.rst` to `runs/release_1.4.rst`).

Other targets: `make lane` and `make top` build each level, `make
lane-route top-route` take them to GDS, `make images routed-images`
draw the pictures, `make hold-buffers` counts the hold buffers by kind,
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
| `tb/` | testbenches of the top and the lane (locked) |
| `tests/cases/` | generated vectors (locked) and the bad inputs of the project's checks |
| `constraints/` | SDC of each level |
| `flow/`, `scripts/`, `Makefile` | layout stages and the project's own checks |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | the run table and records |
