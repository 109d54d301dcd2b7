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

## Targets and results

Both levels are signed off: `signoff run` gave SIGNOFF PASS on the routed
lane of commit 09c71dc (`runs/rpu_lane_route.rst`) and on the routed top
of commit 00434ee, built on that lane's views (`runs/rpu_top_route.rst`).
The project's own checks ran on the same layouts (`runs/rpu_checks.rst`).
The other figures come from the layout reports of `make`
(`build/*/reports/`) at those commits and from the testbench runs named in
the table.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS | 909 ps | lane +49.1 ps, top +34.1 ps; flat +24.7 ps | sign-off `slack`; `make flat-timing` |
| hold at FF | 8 ps uncertainty | lane +6.1 ps, top +6.2 ps; flat +6.1 ps | sign-off `slack`; `make flat-timing` |
| throughput | 1000 pixels per kilocycle | 1000 on 36 tiles | bench `+test=workload` |
| function | bit-exact to the model | 12 top runs and 8 lane runs pass, on RTL and netlists | sign-off `bench`, `gatesim` |
| mutants | 85% all, 70% control | lane 30/30 and 20/20, top 27/30 and 18/20 | `runs/rpu_top_mutants.rst` |
| coverage | 90% lines and branches | lane 100% and 100%, top 99.9% and 99.0% | sign-off `coverage` |
| insertion delay | at most 595 ps | 340.7 to 396.2 ps at SS over both levels | `make clock-report-top` |
| skew across both levels | at most 100 ps | 55.5 ps at SS; 9.4 ps inside each lane | `make clock-report-top` |
| lane outline | 1:2 at 58% | 38.016 x 76.140 um, placed at 57.3% | `runs/rpu_lane_place.rst` |
| top outline | about 2:1 | 385.776 x 226.800 um (1.70:1) | `make level-figures` |
| SLVT share | at most 35% per partition | lane 5.3%, top 21.7% of cells after routing | `make level-figures` |
| cells | about 368,000 placed | about 243,000 (16 lanes of 12,072 and a top of 50,254) | `runs/sizing.rst` |
| static IR drop | 1% lane, 2% top | lane passes; top 1.18% on VDD, 1.10% on VSS | sign-off `ir` |
| DRC, LVS | as the kit's stock blocks | pass at both levels | sign-off `drc`, `lvs` |
| flat timing across the levels | setup and hold at SS and FF | pass in both modes; stall and plane bus into every lane | `make flat-timing` |
| scan | every chain shifts | 42 chains of both levels pass on the final netlists | `make scan-shift` |
| reset | no control output unknown after reset | pass at both levels, either reset released first | `make reset-x` |

## Status

Closed: the specification, interface description, integration notes and
design review; the bit-exact reference model and its cases; the RTL of
both levels at full size, frozen at commit 00434ee (`runs/rtl_freeze.rst`);
both testbenches, with mutants and coverage; the lane count; constraints by
mode; synthesis, scan, floorplan, power grid, placement, clock trees and
routing of both levels, with GDS; the lane's views; sign-off of both
levels (nothing stands in `signoff/pending`); flat timing, scan shift,
four-state reset, clock and outline checks; `make signoff`.

Open: nothing of the sign-off plan. Left for later work: the IR drop with
the chip's real bump map (sign-off fed the grid at its 108 M9 pin shapes),
crosstalk, and capture through the scan chains.

RTL freeze: the RTL is frozen at commit 00434ee. A later RTL change needs
a reason from a report, a review or a failing test.

Known weaknesses: the low four bits of each edge's E00 on the plane bus
are never read by the lane (adding multiples of 16 cannot change the
sign), so 12 lane pins and their plane registers in the top serve no
function; five mutants of the top cannot be shown at its ports
(`runs/rpu_top_mutants.rst`); the reset synchronizers act on the pin only
at the third clock edge, so outputs are undefined for those cycles; the
design is about 243,000 placed cells against the planned 368,000, because
the lane synthesizes to 9,135 cells against its estimate of 22,000
(`runs/sizing.rst`); the top is 1.70:1, not 2:1, because its spine grew
to 70.2 um for routing over the texel SRAMs; the SRAMs have a typical
timing view only, so their timing at SS and FF, their power and the IR
drop are estimates; the netlist simulations have no delays and test scan
shift but not capture.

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
outline and SLVT figures, flat timing, scan shift and four-state reset on
the final netlists. Run from an empty build folder at commit 46088c1, it
gave SIGNOFF PASS on both levels and passed every own check, and its GDS
of both levels equals the one signed off, byte for byte
(`runs/make_signoff.rst`).

Other targets: `make lane` and `make top` build each level, `make
lane-route top-route` take them to GDS, `make images` draws the pictures,
and `python3 model/gen_cases.py` rewrites the test cases.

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
| `doc/` | specification, interface description, integration notes, design review |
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
