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

Release 1.0 is commit 20ae886 (`runs/release_1.0.rst`).
The figures below are that run's. Later commits change records, and two of
them (288b0e2, a50a895) tidy the top's layout scripts and the report code
of flat timing; both levels rebuilt from them byte for byte the same, and
the flat timing and worst-path reports came out the same.

## Targets and results

Both levels are signed off at release 1.0: `make signoff` rebuilt both
levels from a clean checkout of the release commit and gave SIGNOFF PASS
with `--release` at both levels, and every own check passed
(`runs/release_1.0.rst`). The layouts are byte for byte those of the
trial runs recorded in `runs/rpu_lane_route.rst` and
`runs/rpu_top_route.rst`. The own checks' records are in
`runs/rpu_checks.rst`.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS | 909 ps | lane +80.2 ps, top +35.8 ps; flat +28.4 ps | sign-off `slack`; `make flat-timing` |
| hold at FF | 8 ps uncertainty | lane +5.6 ps, top +9.1 ps; flat +6.2 ps | sign-off `slack`; `make flat-timing` |
| crosstalk bound (coupling twice, none) | setup and hold met | flat setup +4.4 ps, hold +5.9 ps | `make flat-timing`, `doc/flat_timing.rst` |
| throughput | 1000 pixels per kilocycle | 1000 on 36 tiles | bench `+test=workload` |
| function | bit-exact to the model | every top and lane run passes, on RTL and netlists | sign-off `bench`, `gatesim` |
| mutants | 85% all, 70% control | lane 30/30 and 20/20, top 27/30 and 18/20 | `runs/rpu_top_mutants.rst` |
| coverage | 90% lines and branches | lane 100% and 100%, top 99.9% and 99.0% | sign-off `coverage` |
| insertion delay | at most 595 ps | 337.4 to 400.9 ps at SS, 200.9 to 239.6 ps at FF | `doc/clock_report.rst` |
| skew across both levels | at most 100 ps | 63.5 ps at SS, 38.7 ps at FF | `doc/clock_report.rst` |
| lane outline | 1:2 at 58% | 37.584 x 75.060 um (2,821 um2), placed at 59.6% | `runs/rpu_lane_route.rst` |
| top outline | about 2:1 (1.9:1 to 2.1:1) | 449.280 x 224.640 um (2.00:1) | `make level-figures` |
| SLVT share | at most 35% per partition | lane 4.7%, top 19.1% of cells after routing | `make level-figures` |
| cells | about 368,000 placed | about 240,000 (16 lanes of 11,920 and a top of 49,744) | layout reports; `runs/sizing.rst` |
| static IR drop | 1% lane, 2% top | lane passes; top 1.04% on VDD, 1.02% on VSS | sign-off `ir` |
| DRC, LVS | as the kit's stock blocks | pass at both levels | sign-off `drc`, `lvs` |
| flat timing across the levels | setup and hold at SS and FF | pass in both modes; stall and plane bus into every lane | `make flat-timing` |
| scan | every chain shifts | 42 chains of both levels pass on the final netlists | `make scan-shift` |
| reset | no control output unknown after reset | pass at both levels, either reset released first | `make reset-x` |

The figures come from the sign-off runs and the own checks on the layouts
of the release run, and the cell counts and utilization from the layout
reports of `make` (`build/*/reports/`) on the same layouts.

## Status

Closed: the specification, interface description, integration notes and
design review; the bit-exact reference model and its cases; the RTL of
both levels at full size; both testbenches, with mutants and coverage; the
lane count; constraints by mode; synthesis, scan, floorplan, power grid,
placement, clock trees, routing and the ECO after routing of both levels,
with GDS; sign-off of both levels (nothing stands in `signoff/pending`);
the top at 2:1; the plane bus without unused bits; the crosstalk bound in
flat timing; worst paths by class in the layout records; flat timing, scan
shift, four-state reset, clock and outline checks, each guarded against a
step that writes no report; the flat timing and per-lane clock reports;
`make signoff`; `make handoff` with its check; release 1.0.

Open: nothing of the sign-off plan. Left for later work: the IR drop with
the chip's real bump map (sign-off fed the grid at the macro's own M9 pin
shapes), a crosstalk analysis with switching windows and glitches, and
capture through the scan chains.

RTL: frozen at commit 00434ee and changed once since, in commit 377089a,
to drop the unused bits of the plane bus (`runs/rtl_freeze.rst`). A later
RTL change needs a reason from a report, a review or a failing test.

Known weaknesses: five mutants of the top cannot be shown at its ports
(`runs/rpu_top_mutants.rst`); the reset synchronizers act on the pin only
at the third clock edge, so outputs are undefined for those cycles; the
design is about 240,000 placed cells against the 368,000 of the first
estimate, because the lane synthesizes to about 9,100 cells against its
estimate of 22,000, and the design is neither padded nor cut to meet it
(`runs/sizing.rst`); the SRAMs have a typical timing view only, so their
timing at SS and FF, their power and the IR drop are estimates; the
crosstalk figures are a bound, and a reading of it with opposite factors
on a path's launch and capture clocks is not met (`runs/rpu_top_crosstalk.rst`);
the east P1 copy's fence lies over the texel SRAM row, so its bus crosses
those SRAMs twice; the netlist simulations have no delays and test scan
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
outline and SLVT figures, flat timing with the crosstalk bound (which
writes `doc/flat_timing.rst`), worst paths by class, scan shift and
four-state reset on the final netlists, and a dry run of the checks for
undefined make names. `make handoff` then writes the per-lane clock report
(`doc/clock_report.rst`) and collects GDS, LEF, Liberty at SS and FF,
netlists, SPEF, SDC of each mode, the scan description and both reports
into `build/handoff/`, checks them in a fresh session and writes a
manifest. Release 1.0 is the run of both from an empty build folder
(`runs/release_1.0.rst`).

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
