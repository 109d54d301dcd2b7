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

Release 1.2 is commit 589dea2 (`runs/release_1.2.rst`), the block's first
power and area recovery. It keeps the RTL and the targets of release 1.1
and changes the layouts: the scan chains are ordered by clock arrival once
the clock tree stands, hold repair pads only the ends that miss, with the
kit's delay cells, every margin is named by the two readings that it
covers, and a stage after the ECO swaps SLVT cells back to LVT where the
windowed slack allows (`runs/hold_recovery.rst`). The figures below are
the release run's. Releases 1.0 (commit 20ae886) and 1.1 (commit 497a2b9)
stay buildable from their commits: the files that they share with the
locked limits and testbench are unchanged, and both commits pass
`signoff lock`; neither was rebuilt for this release. Releases are named
by their commits: the repository carries no tag.

## Targets and results

Both levels are signed off at release 1.2: `make signoff` rebuilt both
levels from a clean checkout of the release commit into an empty build
folder and gave SIGNOFF PASS with `--release` at both levels, and every own
check passed; `make handoff` then passed its check (`runs/release_1.2.rst`).

| target | specification | measured at release 1.2 | source |
|---|---|---|---|
| core clock, setup at SS | 909 ps | lane +51.3 ps, top +87.5 ps; flat +47.1 ps | sign-off `slack`; `make flat-timing` |
| hold at FF | 8 ps uncertainty | lane +1.4 ps, top +3.3 ps; flat +2.5 ps | sign-off `slack`; `make flat-timing` |
| crosstalk, by timing windows | setup and hold met at SS and FF, both modes, flat and each level alone | flat: SS setup +15.0 ps, hold +8.4 ps; FF setup +184.8 ps, hold +1.1 ps. Lane alone: SS +3.6 / +0.9 ps, FF +264.7 / +1.1 ps. Top alone: SS +28.9 / +6.6 ps, FF +171.0 / +2.4 ps | `make flat-timing`, `doc/flat_timing.rst` |
| crosstalk, strict reading (reported) | met if the fixes reach it | not met: flat hold -5.8 ps at SS and -22.7 ps at FF; top alone setup +55.3 ps at SS | `doc/flat_timing.rst`; Known weaknesses |
| hold buffers | at most half of release 1.1's (7,006 top, 656 lane) | top 990, lane 29 (14,012 and 1,312 at release 1.1) | `make hold-buffers` |
| power at sign-off (TT, workload) | lower than release 1.1's (140.55 mW top, 2.575 mW lane) | top 134.34 mW, lane 2.400 mW; the top's own cells 20.91 mW and 0.118 mW of leakage (24.30 and 0.253), the lane 0.021 mW of leakage (0.025) | sign-off `power`; split in `runs/release_1.2.rst` |
| throughput | 1000 pixels per kilocycle | 1000 on 36 tiles | bench `+test=workload` |
| function | bit-exact to the model | every top and lane run passes, on RTL and netlists | sign-off `bench`, `gatesim` |
| mutants | 85% all, 70% control | lane 30/30 and 20/20, top 27/30 and 18/20 | `runs/rpu_top_mutants.rst` |
| coverage | 90% lines and branches | lane 100% and 100%, top 99.9% and 99.0% | sign-off `coverage` |
| insertion delay | at most 595 ps | 330.8 to 383.5 ps at SS, 197.3 to 228.8 ps at FF | `doc/clock_report.rst` |
| skew across both levels | at most 100 ps | 52.7 ps at SS, 31.5 ps at FF | `doc/clock_report.rst` |
| lane outline | 1:2 at 58% | 37.584 x 75.060 um (2,821 um2) | `make level-figures` |
| top outline | about 2:1 (1.9:1 to 2.1:1) | 449.280 x 224.640 um (2.00:1) | `make level-figures` |
| SLVT share | at most 35% per partition, and no higher than release 1.1's | lane 5.6%, top 5.9% of cells after routing (7.1% and 27.2% at release 1.1) | `make level-figures` |
| cells | about 368,000 placed | about 217,000 (16 lanes of 10,821 and a top of 43,904) | layout reports; `runs/sizing.rst` |
| cell area | lower than release 1.1's | lane 1,642.4 um2, top 6,656.5 um2 (1,753.0 and 7,672.1) | sign-off figures |
| static IR drop | 1% lane, 2% top | lane 0.21% on VDD and 0.20% on VSS; top 1.03% on VDD, 1.01% on VSS | sign-off `ir` |
| DRC, LVS | as the kit's stock blocks | pass at both levels; no routing violation left | sign-off `drc`, `lvs` |
| flat timing across the levels | setup and hold at SS and FF | pass in both modes, plain and windowed; stall and plane bus into every lane | `make flat-timing` |
| scan | every chain shifts | 42 chains of both levels pass on the final netlists | `make scan-shift` |
| reset | no control output unknown after reset | pass at both levels, either reset released first | `make reset-x` |

The figures come from the sign-off runs and the own checks of the release
run; the cell counts from the layout reports of the same build
(`build/*/reports/final_figures.txt`). The table of release 1.1 against
release 1.2 under every reading, with hold buffers by kind and stage,
power by part, cells, cell area, wire length, SLVT share and routing
violations, is in `runs/release_1.2.rst`.

## Status

Closed: the specification, interface description, integration notes and
design review; the bit-exact reference model and its cases; the RTL of
both levels at full size; both testbenches, with mutants and coverage; the
lane count; constraints by mode; synthesis, scan, floorplan, power grid,
placement, clock trees, routing, the ECO after routing and threshold
recovery of both levels, with GDS; sign-off of both levels (nothing is
pending, so there is no `tb/pending`); the top at 2:1; crosstalk analysed by timing windows and
met at SS and FF in both modes, flat and at each level alone, with the
timing views of both levels written under it; the P1 copies held in their
fences; flat timing under four readings of crosstalk; worst paths by
class; scan shift, four-state reset, clock, outline and power checks, each
guarded against a step that writes no report; the flat timing and
per-lane clock reports, naming the commit of the layouts they timed;
`make signoff`; `make handoff` with its check; releases 1.0, 1.1 and 1.2,
and the power and area recovery of release 1.2 with every target of its
job met.

Open: nothing of the sign-off plan. Left for later work: the strict
reading of crosstalk (below), glitches caused by crosstalk, the IR drop
with the chip's real bump map (sign-off fed the grid at the macro's own M9
pin shapes), and capture through the scan chains.

RTL: frozen at commit 00434ee and changed once since, in commit 377089a,
to drop the unused bits of the plane bus (`runs/rtl_freeze.rst`). Releases
1.1 and 1.2 changed layouts only. A later RTL change needs a reason from a
report, a review or a failing test.

Known weaknesses:
- The strict reading of crosstalk (late wires with coupling counted twice,
  early wires with none, applied to data and both clocks) is not met:
  flat hold -5.8 ps at SS and -22.7 ps at FF, the lane alone -13.2 ps of
  hold at SS (`doc/flat_timing.rst`). At FF it is worse than release 1.1's
  -8.8 ps. The worst path runs from a texel store entry into a texel
  SRAM's write data, whose clock pin arrives 54.5 ps after the launch
  flop's. The windowed analysis, which is judged, moves no clock arrival,
  so crosstalk on clock nets shows only in the strict and bound readings,
  and the ECO now pads hold only to what the judged readings need: release
  1.1 kept 8 ps of margin on every end, which the strict reading used.
  The router has no shield; the clock nets below the trunk have twice the
  width and spacing instead. The top alone now meets the strict reading's
  setup at SS (+55.3 ps, -13.1 ps at release 1.1). The bound reading,
  also reported only, misses hold at FF by 7.6 ps on the same SRAM write
  data at the top.
- Windowed hold is thin at FF: +1.1 ps flat and in the lane alone, +2.4 ps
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
  the design is about 217,000 placed cells against the 368,000 of the
  first estimate, because the lane synthesizes to about 9,100 cells
  against its estimate of 22,000, and the design is neither padded nor
  cut to meet it (`runs/sizing.rst`); the SRAMs have a typical timing view
  only, so their timing at SS and FF, their power and the IR drop are
  estimates; the netlist simulations have no delays and test scan shift
  but not capture.

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the model's tests; `signoff run --only
lock,design,bench,mutants,coverage` of both levels; the lane's layout
through global placement with its checks and the equivalence proof of its
netlist; the top through the scan swap (on the routed lane's views); the
checks of the floorplan and of the flow on bad inputs; the lane-count
script; the early sign-off of both levels; and the four-state reset check
on the RTL.

`make signoff` runs outside CI. It takes both levels to GDS from the
sources, runs `signoff run --release` on the lane and then on the top,
and then the project's own checks with their bad inputs: the clock report,
outline and SLVT figures, flat timing and each level alone under four
readings of crosstalk (which writes `doc/flat_timing.rst`), worst paths by
class, the power split, scan shift and four-state reset on the final
netlists, and a dry run of the checks for undefined make names. `make handoff` then writes the per-lane clock report
(`doc/clock_report.rst`) and collects GDS, LEF, Liberty at SS and FF,
netlists, SPEF, SDC of each mode, the scan description and both reports
into `build/handoff/`, checks them in a fresh session and writes a
manifest. Each release is the run of both from an empty build folder
(`runs/release_1.0.rst`, `runs/release_1.1.rst`, `runs/release_1.2.rst`).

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
