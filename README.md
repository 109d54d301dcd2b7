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

Release 1.1 is commit 497a2b9 (`runs/release_1.1.rst`), the first release
whose timing is closed under crosstalk analysed by timing windows. The
figures below are that run's. Later commits add records, the pictures
drawn from the release build and a bad case of the floorplan check; they
change no layout. Release 1.0 is commit 20ae886
(`runs/release_1.0.rst`) and stays buildable from it. Releases are named by
their commits: the repository carries no tag.

## Targets and results

Both levels are signed off at release 1.1: `make signoff` rebuilt both
levels from a clean checkout of the release commit into an empty build
folder and gave SIGNOFF PASS with `--release` at both levels, and every own
check passed; `make handoff` then passed its check (`runs/release_1.1.rst`).

| target | specification | measured at release 1.1 | source |
|---|---|---|---|
| core clock, setup at SS | 909 ps | lane +64.8 ps, top +57.8 ps; flat +70.0 ps | sign-off `slack`; `make flat-timing` |
| hold at FF | 8 ps uncertainty | lane +6.7 ps, top +9.7 ps; flat +6.8 ps | sign-off `slack`; `make flat-timing` |
| crosstalk, by timing windows | setup and hold met at SS and FF, both modes, flat and each level alone | flat: SS setup +17.3 ps, hold +19.4 ps; FF setup +160.6 ps, hold +6.2 ps. Lane alone: SS +4.9 / +3.1 ps, FF +258.1 / +6.2 ps. Top alone: SS +1.1 / +26.3 ps, FF +147.6 / +8.2 ps | `make flat-timing`, `doc/flat_timing.rst` |
| crosstalk, strict reading (reported) | met if the fixes reach it | not met: flat hold -13.3 ps at SS and -8.8 ps at FF, top alone setup -13.1 ps at SS | `doc/flat_timing.rst`; Known weaknesses |
| throughput | 1000 pixels per kilocycle | 1000 on 36 tiles | bench `+test=workload` |
| function | bit-exact to the model | every top and lane run passes, on RTL and netlists | sign-off `bench`, `gatesim` |
| mutants | 85% all, 70% control | lane 30/30 and 20/20, top 27/30 and 18/20 | `runs/rpu_top_mutants.rst` |
| coverage | 90% lines and branches | lane 100% and 100%, top 99.9% and 99.0% | sign-off `coverage` |
| insertion delay | at most 595 ps | 339.4 to 398.3 ps at SS, 202.0 to 237.6 ps at FF | `doc/clock_report.rst` |
| skew across both levels | at most 100 ps | 58.9 ps at SS, 35.6 ps at FF | `doc/clock_report.rst` |
| lane outline | 1:2 at 58% | 37.584 x 75.060 um (2,821 um2) | `make level-figures` |
| top outline | about 2:1 (1.9:1 to 2.1:1) | 449.280 x 224.640 um (2.00:1) | `make level-figures` |
| SLVT share | at most 35% per partition | lane 7.1%, top 27.2% of cells after routing | `make level-figures` |
| cells | about 368,000 placed | about 252,000 (16 lanes of 12,162 and a top of 57,019) | layout reports; `runs/sizing.rst` |
| static IR drop | 1% lane, 2% top | lane 0.24% on VDD and 0.21% on VSS; top 1.04% on VDD, 1.02% on VSS | sign-off `ir` |
| DRC, LVS | as the kit's stock blocks | pass at both levels; no routing violation left | sign-off `drc`, `lvs` |
| flat timing across the levels | setup and hold at SS and FF | pass in both modes, plain and windowed; stall and plane bus into every lane | `make flat-timing` |
| scan | every chain shifts | 42 chains of both levels pass on the final netlists | `make scan-shift` |
| reset | no control output unknown after reset | pass at both levels, either reset released first | `make reset-x` |

The figures come from the sign-off runs and the own checks of the release
run; the cell counts from the layout reports of the same build
(`build/*/reports/final_figures.txt`). The table of release 1.0 against
release 1.1 under every reading, with hold buffers by kind and stage, cells,
wire length, power and routing violations, is in `runs/release_1.1.rst`.

## Status

Closed: the specification, interface description, integration notes and
design review; the bit-exact reference model and its cases; the RTL of
both levels at full size; both testbenches, with mutants and coverage; the
lane count; constraints by mode; synthesis, scan, floorplan, power grid,
placement, clock trees, routing and the ECO after routing of both levels,
with GDS; sign-off of both levels (nothing stands in `signoff/pending`);
the top at 2:1; crosstalk analysed by timing windows and met at SS and FF
in both modes, flat and at each level alone, with the timing views of both
levels written under it; the P1 copies held in their fences; flat timing
under four readings of crosstalk; worst paths by class; scan shift,
four-state reset, clock and outline checks, each guarded against a step
that writes no report; the flat timing and per-lane clock reports, naming
the commit of the layouts they timed; `make signoff`; `make handoff` with
its check; releases 1.0 and 1.1.

Open: nothing of the sign-off plan. Left for later work: the strict
reading of crosstalk (below), glitches caused by crosstalk, the IR drop
with the chip's real bump map (sign-off fed the grid at the macro's own M9
pin shapes), and capture through the scan chains.

RTL: frozen at commit 00434ee and changed once since, in commit 377089a,
to drop the unused bits of the plane bus (`runs/rtl_freeze.rst`). Release
1.1 changed layouts only. A later RTL change needs a reason from a report,
a review or a failing test.

Known weaknesses:
- The strict reading of crosstalk (late wires with coupling counted twice,
  early wires with none, applied to data and both clocks) is not met: flat
  hold -13.3 ps at SS and -8.8 ps at FF, on paths launched at input
  ports, into the SRAMs and from P0 to the east P1 copy (-6.2 ps at FF);
  the top alone -13.1 ps of setup at SS and -6.9 ps of hold at FF; the
  lane alone -7.3 ps of hold at SS (`doc/flat_timing.rst`). The cause is
  mostly the clock tree: on the worst path (SS, `texel_data[79]` into
  `u_texel_in`), the input's reference clock, which reaches a lane
  register, arrives 28.7 ps earlier and the capture clock 23.7 ps later
  than in the plain reading, and the two branches share only the root
  buffer; the data lost 20 ps more. The windowed analysis, which is
  judged, moves no clock arrival, so crosstalk on clock nets shows only in
  the strict and bound readings. The router has no shield; the clock nets
  below the trunk have twice the width and spacing instead.
- The top alone meets the windowed analysis at SS with only +1.1 ps of
  setup.
- The top carries 14,012 hold buffers (4,379 before scan inputs), against
  10,440 at release 1.0; the ECO's hold repair under the windowed analysis
  added most of the difference.
- The timing views of both levels carry the windowed crosstalk inside each
  level, so an integrator's own crosstalk analysis counts it again on
  those arcs.
- The east P1 copy's fence lies over the texel SRAM row, so its bus
  crosses those SRAMs twice. The plane bus into the lanes meets every
  reading with 39 ps or more; the hop from P0 to the east copy keeps
  +18.6 ps of hold at FF under the windowed reading and misses the strict
  reading there by 6.2 ps. The fence stays where the plan puts it.
- Five mutants of the top cannot be shown at its ports
  (`runs/rpu_top_mutants.rst`); the reset synchronizers act on the pin
  only at the third clock edge, so outputs are undefined for those cycles;
  the design is about 252,000 placed cells against the 368,000 of the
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
class, scan shift and
four-state reset on the final netlists, and a dry run of the checks for
undefined make names. `make handoff` then writes the per-lane clock report
(`doc/clock_report.rst`) and collects GDS, LEF, Liberty at SS and FF,
netlists, SPEF, SDC of each mode, the scan description and both reports
into `build/handoff/`, checks them in a fresh session and writes a
manifest. Each release is the run of both from an empty build folder
(`runs/release_1.0.rst`, `runs/release_1.1.rst`).

Other targets: `make lane` and `make top` build each level, `make
lane-route top-route` take them to GDS, `make images routed-images`
draw the pictures, `make hold-buffers` counts the hold buffers by kind,
`make power-split` splits the layout tool's power report of each routed
level at TT (vectorless, with input activity 0.1) into the top's own
cells, SRAMs and lanes, and `python3 model/gen_cases.py` rewrites the test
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
| `tb/` | testbenches of the top and the lane |
| `tests/cases/` | generated vectors and the bad inputs of the project's checks |
| `constraints/` | SDC of each level |
| `flow/`, `scripts/`, `Makefile` | layout stages and the project's own checks |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table and records |
