Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and later read again against the requirements
for a second set of cases. Each row gives the failing case, its severity,
the fix that is now in the specification and the interface description,
and the test or run that covers it. A test named here is a test of the
top-level testbench (``tb/rpu_tb.sv``, whose ``+test=`` names one test or
several after commas) unless it says otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The stall freezes the blend's address register and the register after
       the texel SRAM, but the SRAM between them is clocked. With the stall
       high after edge c, the SRAM reads the frozen address at edge c+1 and
       overwrites the word of the previous pixel before it is captured, so
       that pixel is blended from the next pixel's quad.
     - serious
     - The stall also drops the chip enable of the window being read, and the
       SRAM model holds its output while disabled. The loader is never frozen.
     - ``ready_offsets`` (a ``pixel_ready`` drop at every offset in a tile),
       ``backpressure`` (random ready at about 76%)
   * - R2
     - Checking "window loaded" in the sequencer and sending the free window
       back to a loader at the west edge costs 1 to 6 cycles a tile, so the
       workload reaches 981 to 996 pixels per kilocycle.
     - serious
     - The swap is decided in lockstep at the SRAMs by write and read counters
       kept there, the tile-start marker travels with each pixel, and a texel
       FIFO beside the SRAMs covers the round trip.
     - ``workload`` (at least 32 tiles, 1000 pixels per kilocycle, and
       ``texel_ready`` never falls after the first window)
   * - R3
     - The vertex unit reads an even and an odd grid row in one cycle, so a
       depth-stream write can meet a vertex read on a single-port SRAM and
       corrupt four samples.
     - serious
     - Vertex reads have priority and a grid write waits in a small buffer.
     - ``grid_burst``, with the grid store's assertion that no SRAM reads and
       writes in one cycle
   * - R4
     - Unsigned 5.6 wraps u = 32 to 0, unaligned windows give vertices from
       -7 to 39, a quad at u in [31, 32) needs column 32, and with L = 12 rows
       24 to 31 of a bank are never written.
     - serious
     - Signed, wider planes; the lane clamps u and v into the window before
       storing, and the blend clamps a quad's second column and row.
     - ``edges``, and the lane bench's ``lane_edges`` case
   * - R5
     - The shadow was loaded up to 233 ns after the request, straight from the
       ring registers, so a ring reset or write in that time loaded reset
       values or a mix of fields.
     - serious
     - A staging bundle held from request to acknowledge, a commit written
       meanwhile kept in its own copy until the handshake closes, and a
       pending register in the core that captures the whole bundle within
       the synchronizer latency.
     - ``ring_reset`` (a ring reset at each ring cycle of an open commit),
       ``ring_hold``
   * - R6
     - After ``core_rst_n`` the readies rose within a few cycles, while a
       commit takes 40 to 50 core cycles, so the first tile ran with reset
       values.
     - serious
     - The core requests a commit on leaving reset, and ``depth_ready`` and
       ``texel_ready`` stay low until the first configuration load.
     - ``core_reset`` (a beat offered in the first cycle after the reset)
   * - R7
     - Choosing L nearest to 368,000 cells can give an odd L, which breaks
       the equal rows above and below the spine and the shared clock taps.
     - serious
     - L is even.
     - the sizing record in ``runs/``, and the floorplan check in CI (L/2
       lanes on each side)
   * - R8
     - A lane tree needs about 185 to 205 ps, not 150, and a trunk from the
       west edge with the platform's clock-wire resistance reaches about 650 ps.
     - minor
     - About 200 ps in the lane and at most 390 ps in the top, the trunk on
       M6 and M7 with a non-default rule, and ``core_clk`` entering at the
       north centre channel.
     - the top's clock tree on the placed lanes and the per-lane insertion
       and skew report (``scripts/clock_report.tcl``, 287 to 347 ps and
       59.7 ps of skew at SS)
   * - R9
     - The kit's SRAM models OR each write into the old word and give X when
       disabled, so a reused window reads back wrong from the third tile on.
     - minor
     - The project's own model of each macro, with a plain write and the
       output held while disabled.
     - ``window_reuse`` (three tiles with complementary patterns)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A stall on a window's last read holds that data at the SRAM output, but
       writes move to the freed window in the next cycle and the loader is
       never frozen, so the write changes the output before it is captured.
     - serious
     - Writes to a freed window start at the earliest in the cycle in which
       its last read is captured, and wait while a stall holds that capture.
       The SRAM model changes its output on a write, so the case shows.
     - ``ready_offsets``, with the texel store's assertion against a write
       to a window whose last read is not captured
   * - S2
     - At the end of a frame, "no descriptor for setup" raised the stall and
       kept the frame's last tiles inside until the next frame came.
     - serious
     - The descriptor marks the frame's last tile. After it, a missing tile
       starts a null tile period instead of a stall, so the last tile drains.
     - ``frame_end``
   * - S3
     - Whole grid rows of a wide or rotated frame do not fit the grid store,
       so a later tile row finds its rows overwritten.
     - serious
     - Each tile descriptor is followed by the grid samples its window
       touches (six rows of six samples), and the store keeps 32 tiles' sets.
     - ``workload`` and ``grid_burst`` (every tile carries its own samples)
   * - S4
     - Ring writes had to wait during a commit, but the ring had no way to
       make the sender wait, and words after the first reset cycle were
       dropped silently.
     - serious
     - ``ring_in_ready`` and ``ring_out_ready``, registered. The node takes
       nothing in reset, and no configuration write waits for a commit,
       because a commit written during a handshake keeps its own copy.
     - ``ring_hold``, ``ring_reset``, ``uncommitted_reset``,
       ``ring_core_reset_hold``
   * - S5
     - The automatic commit after a core reset copied the ring registers,
       which could hold software's uncommitted writes.
     - serious
     - The node resends the existing staging bundle without copying the
       registers; only a commit from software updates it.
     - ``uncommitted_reset``
   * - S6
     - After a core reset in mid-traffic the streams had no defined restart
       point, so windows and frames were displaced indefinitely.
     - serious
     - After every core reset both senders restart with a frame header and
       the first quad of its first window, and the composer discards the
       partial frame.
     - ``core_reset``

Found in the first full pass
----------------------------

The four-state reset simulation of the routed top found a case that
neither review had.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A core that leaves reset before the ring's synchronous reset has
       acted samples an undefined commit request, may load an undefined
       bundle, and raises its readies on it.
     - serious
     - The core takes the request only while ``ring_rst_n`` is high and
       the ring's reset register is low, both synchronized, with two more
       flip-flops on the pin. The register is set at the third ring edge
       after the pin falls, before a pin held three ring cycles can rise.
     - ``make reset-x`` and ``make reset-x-rtl`` from an all-X start: the
       core released first with the ring's pin held three ring cycles, the
       core first with four, and the ring first

Review of the signed-off design
-------------------------------

What was signed off at 1.70:1 was read again against the requirements
(records, constraints, scripts and layout pictures). The arithmetic of the
outline rows is in the specification (Floorplan and clocking).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The top is 385.776 x 226.800 um, 1.70:1, against a rectangle of
       about 2:1.
     - high
     - About 2:1 is read as 1.9:1 to 2.1:1. The spine runs on past the
       lane array at both ends, as far as 2:1 needs: with the lane of the
       384-bit plane bus, 33.696 um at the west end and 33.264 um at the
       east end, which gives 449.280 x 224.640 um.
     - ``make check-floorplan`` in CI and ``make level-figures`` hold the
       outline to 1.9 to 2.1; both are seen to fail on the 1.70:1 outline
       (``make check-floorplan-bad``, ``make check-route-bad``)
   * - C2
     - Bits 3:0 of each edge's E00 never change a result, because the lane
       adds only multiples of 16 and tests the sign. Twelve lane pins, their
       bits in every plane register and 192 wires through the spine serve
       no function.
     - medium
     - The plane bus carries E00 >> 4 in 29 bits (384 bits in all), and the
       lane tests E00 >> 4 + A x + B y. The unread-input allowance is gone.
     - Lane and top testbenches bit-exact to the model, and the lane's
       mutation run
   * - C3
     - The top's router runs with its crosstalk repair off, and nothing
       bounds coupling on the plane bus, the stall net or the lanes'
       inputs.
     - medium
     - Flat timing gains a bound: one scene with every coupling
       capacitance counted twice and one with none, setup and hold judged
       over both. It failed by 30 ps of setup and 6 ps of hold in the
       top's wide adders, readout and ports. The clock nets below the
       trunk and the scan ports' nets now have twice the spacing, and an
       ECO after routing repairs setup and hold under the bound's wires.
     - ``make flat-timing`` at SS and FF in both modes
   * - C4
     - Only the worst figures of the routed top were recorded, so its
       margins could not be read by path class without a build.
     - minor
     - Each level's layout record lists the worst setup and hold endpoints
       at SS and FF by class.
     - ``make worst-paths``
   * - C5
     - At 2:1 with no end extensions the spine is about 36.3 um, with about
       1,540 horizontal tracks against at least 1,624 nets across the
       texel SRAMs.
     - high
     - The spine's height is set by the routing cut, never by the SRAM.
     - Global route of each outline attempt, with the count of nets across
       the SRAM row (top layout record)
   * - C6
     - End zones sized from their contents alone (about 71 um in all) with
       a 41 um spine give 2.31:1, and a row of eight texel SRAMs at one end
       gives 58% more area.
     - high
     - Choose the run past the lane array first, then the spine: with the
       70.2 um spine it is 66.960 um.
     - The floorplan check's outline figure
   * - C7
     - A stack of four texel SRAMs in a full-height end zone sits beside
       the lane rows, outside the spine.
     - medium
     - The ends are as tall as the spine, and every SRAM stays within its
       height.
     - The floorplan check's SRAM positions, seen to fail on an SRAM moved
       into a lane row (``make check-floorplan-bad``)

Review of the 2:1 floorplan
---------------------------

The new floorplan was given to a reviewer who had no part in it, with the
requirements and the specification. The cases were worked by arithmetic
from the signed-off layout's reports, before any layout of the new
outline ran.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The east P1 copy, fenced at the centre of its half, sits over the
       texel SRAM row, so the bus from P0 runs east over four SRAMs and
       back west to column 4. The reviewer estimated 8 to 19% more nets
       across the SRAM row.
     - medium
     - Kept where the plan puts it. At global route the nets across the
       row rose from 1,237 to 1,314 and the tracks over the router's
       reserve from 1,055 to 1,254, with no edge short of tracks. On the
       final layout, with the 384-bit plane bus, 1,194 nets cross the row
       and 1,673 tracks lie over the reserve, again with none short.
     - Global route and detailed route of the top (top layout record)
   * - P2
     - The specification gave each P1 copy a region of 30 x 40 um, which
       at the east copy covers two SRAMs, since the strips beside the SRAM
       row are 14.04 and 13.08 um tall.
     - medium
     - The specification now says what the script builds: two boxes of
       20 x 12 um in the strips.
     - The floorplan log lists each fence and the cells it holds
   * - P3
     - The table gave the texel SRAMs as 243.2 to 362 um; they span 249.7
       to 363.9 um.
     - minor
     - Table corrected.
     - Macro positions in the floorplan log
   * - P4
     - The specification put the stall register at the die centre; the
       placer had it 63 um east of the centre, and nothing fixes it.
     - minor
     - Reworded: the sequencer stays in the middle of the spine, with no
       fixed place.
     - Flat timing of the stall into every lane
   * - P5
     - The empty corners carry only M9, not M8 and M9, and the
       integration notes still gave the old outline.
     - minor
     - Both documents corrected.
     - The power grid's DEF
   * - P6
     - Two stream ports are not registered at the pin: the ``texel_ready``
       register lands about 96 um in, and ``pixel_ready`` drives the
       output FIFO's pop before any register.
     - minor
     - The specification says so; both meet their budgets.
     - Sign-off's port timing at SS and FF

Review of release 1.0
---------------------

Release 1.0 (commit 20ae886) was read again against the requirements and its
own records. Its crosstalk treatment was a bound in which a path's data and
both of its clocks see one coupling factor.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - An integrator will not take timing sign-off on a one-factor bound.
       On the release 1.0 layouts the strict reading (data and launch
       clock with coupling counted twice, the capture clock with none,
       and the reverse for hold) misses by 22.7 ps of setup and 19.0 ps of
       hold at SS, and the timing tool's crosstalk analysis by timing
       windows by 112.5 ps of setup at SS and 10.8 ps of hold, on the
       plane bus, the stall, the scan chain ends, the SRAM inputs and the
       setup unit.
     - high
     - The windowed analysis is judged, beside the plain timing. Clock nets
       below the trunk take twice the width and spacing, the stall nets
       twice the spacing, and the scan port nets run on M6 and M7. The
       scan swap keeps every flop in its fence, so the P1 copies and each
       half's stall register sit at their half centres (X3). The east
       half's scan ports moved to the east edge. The ECO stage repairs
       under the windowed analysis in rounds, and the timing views of
       both levels carry the crosstalk inside them. Release 1.1 meets the
       windowed analysis at SS and FF in both modes, flat and at each
       level alone. The strict reading is still missed, and is listed as
       a weakness.
     - ``make flat-timing`` and the level timing: sixteen flat runs and
       eight runs of each level alone, under four readings; the crosstalk
       record in ``runs/``
   * - X2
     - The run table had no row for the release 1.0 run itself, the flat
       timing document named the trial build's commit (c5bb93c) where the
       release record named 20ae886, the README claimed a tag that the
       repository does not carry, and the top's placed picture still showed
       the 1.70:1 top.
     - minor
     - The run table gained the release run's rows. Both generated reports
       name the commit of the checkout that built the layouts they time,
       each release is named by its commit, and the pictures are drawn from
       the release build.
     - The release 1.1 record
   * - X3
     - The scan swap recreates every flop and the new flop joined no group,
       so the fences of the P1 copies held only their two clock gates. In
       release 1.0 the P1 flops lay between 118 and 321 um, around P0,
       instead of at 129 and 320 um. The figures of P1 above were measured
       on that layout.
     - medium
     - Each new flop joins the group of the flop it replaces, and each
       fence now also holds its half's stall register. The east fence
       still lies over the texel SRAM row. On the release 1.1 layout the
       plane bus into the lanes meets every reading with 39 ps or more,
       the hop from P0 to the east copy keeps 18.6 ps of hold at FF under
       the windowed reading and misses the strict reading there by
       6.2 ps (listed with the strict reading), and the router ends
       clean, so the fence stays where the plan puts it.
     - The top's layout checks after the scan swap count each fence's
       cells against its patterns, and fail when one flop leaves
       (``make check-flow-bad``)

Review of release 1.1
---------------------

Release 1.1 (commit 497a2b9) was read again against its own records, with
an eye on what its hold closure cost in cells and power.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - Y1
     - The top carried 14,012 hold buffers, a quarter of its 57,019 cells,
       and each lane 1,312. The chains were stitched by position before
       the clock tree existed, and 4,379 of the top's buffer chains and
       1,146 of the lane's stood before scan inputs. Every repair padded
       ends that met hold narrowly, the ECO aimed 8 ps past zero on a
       reason that was misread, and the dont-use list kept out the kit's
       delay cells, so hold repair could only stack BUFx2 and BUFx4.
     - high
     - The chains are reordered once the tree stands, latest clock first.
       Hold repair pads only the ends that miss, with the kit's delay
       cells. Repair before routing aims at zero, and each margin of the
       ECO is named by the two readings that it covers (the routed
       database against the netlists, and a cell's wire before and after
       routing). The project's timing checks read the wires before the
       constraints, as sign-off does. At release 1.2 the top has 990 hold buffers and
       the lane 29.
     - ``make hold-buffers``; the release 1.2 record, with the hold
       buffers by level, kind and stage
   * - Y2
     - The SLVT share rose from 19.1% to 27.2% at the top and from 4.7% to
       7.1% in the lane, and no step gave threshold back where the
       windowed slack allowed.
     - medium
     - A stage after the ECO swaps SLVT cells to the LVT master of the
       same footprint, in batches from the most slack down, under the
       windowed analysis at SS. Every end keeps a floor of its own, and the
       clock nets and each level's port paths keep their threshold. At
       release 1.2 the SLVT share is 5.9% at the top (27.5% after the ECO)
       and 5.6% in the lane.
     - ``make level-figures``; the release 1.2 record
   * - Y3
     - The windowed analysis moves no clock arrival, so coupling onto the
       clock nets shows only in the strict and bound readings, which are
       not judged. The strict reading was missed by 13.3 ps of hold flat.
     - medium
     - The clock nets below the trunk keep twice the width and spacing.
       Without it the top's clock network read 0.03 mW less (4.00 against
       4.03 mW), but the top alone missed the windowed setup at SS by
       4.6 ps and its strict setup fell from +37.9 to +8.8 ps. The strict
       reading stays listed as a weakness with its release 1.2 figures.
     - ``make flat-timing`` (strict and bound readings reported); the
       clock rule run in ``runs/``
   * - Y4
     - The integration notes still said that crosstalk was bounded, not
       analysed, after release 1.1 had moved to the windowed analysis.
     - minor
     - The notes state the windowed analysis, the clock nets outside it,
       and the strict reading's figures at release 1.2, and say that the
       scan chain order changed.
     - The integration notes of release 1.2

Review of release 1.2
---------------------

Release 1.2 (commit 589dea2) was read again against its own records, with
an eye on the readings of crosstalk that it reports but does not judge.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - The ten SRAM clock pins were the latest sinks of the design, 25 to
       46 ps after the earliest register that launches into them at SS
       and 13 to 22 ps at FF. Each hung on the net above its nearest leaf
       buffer through a buffer of its own. The 8 ps hold margin of
       release 1.1 had hidden it, and at release 1.2 the bound reading
       missed flat hold at FF by 7.6 ps and the strict reading by 22.7 ps,
       both into the texel SRAMs' write data.
     - high
     - The top's clock tree script picks, for each SRAM, the tree net and
       the size of its buffer whose measured arrival lands nearest an aim
       of 12 ps (SS) and 20 ps (FF) before that register. The clock report
       lists every SRAM against its launch registers and fails above
       10 ps late. The ECO adds hold margins at the ends whose two clocks
       part near the root (SRAM inputs, input ports, scan hops across
       taps), where the strict reading lies furthest below the windowed
       one.
     - ``make clock-report-doc`` (the SRAM table) and its bad case in
       ``make check-clock-report-bad``; ``make flat-timing`` (bound and
       strict readings by class, and the top alone into the SRAMs); the
       run record of the SRAM clocks
   * - J2
     - The flat timing report, the clock report and the hand-off manifest
       said only that the working tree was not clean. In a release run the
       first generated document made every later one say so, with no file
       named.
     - minor
     - One shared function gives the state of the working tree, and the
       three name the files that differ, or say that only the generated
       documents do.
     - The release 1.3 documents; the case in ``make check-flat-bad`` in
       which git can't give the state
   * - J3
     - Once each chain kept its end flops, the restitch still disconnected
       and connected the scan-in net at the head and the output side at
       the tail, and walked the output side to find it.
     - minor
     - Only the middle flops' scan inputs are connected again. On the
       release 1.2 build the lane came out byte for byte the same and the
       top's GDS too.
     - Scan shift through every chain in ``make signoff``; the chain rule
       of ``make check-floorplan`` in CI
   * - J4
     - Flat timing counted the port budgets from the top's own registers
       only because it overrode ``all_registers`` while the SDC was read,
       which holds only while the SDC's helper calls that command. Nothing
       showed which register the budgets came from.
     - medium
     - The report reads the reference register of each clock's port
       budgets back from the applied constraints, names it, and fails
       when it lies inside a lane or can't be found. The document shows it
       for every run.
     - The case in ``make check-flat-bad`` that reads the SDC again with
       the lanes' registers in the pick

Review of release 1.3
---------------------

Release 1.3 (commit f70e799) was read again against the requirements and
its own records, with one clock path timed on its build to find the cause
of K2. K1 and K2 were left for the next change of the top's clock tree,
which release 1.5 made.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The SRAM clock picks are made on the placement's wires and never
       trimmed after routing. The grid SRAM ``u_even`` was predicted 16 ps
       after its aim at the last round, and came out 1.1 ps before its
       earliest launch register. The others landed 1.0 to 27.9 ps early,
       not at one aim, so the 10 ps rule is met by the estimate's error as
       much as by the pick.
     - minor
     - Release 1.5 measures each SRAM on the routed wires in a stage of
       its own before the ECO and trims its buffer's size, or the tree net
       it hangs on. Three SRAMs stay outside 0 to 15 ps before their
       earliest launch register at SS (+4.9, +6.2 and -18.1 ps), all
       within the 10 ps rule, and stand in the pending list.
     - The SRAM table of the clock report, spread around the aim
   * - K2
     - The SRAM in window 1, bank 0 hangs its BUFx12f on the net of
       ``clkbuf_4_1_0_clk_tap_4``, a BUFx4 in the middle of tap 4's tree.
       That net carries 10.0 fF at 39.8 ps of slew, and the registers
       below it became the latest sinks of the top (388.7 ps at SS, where
       374.3 ps was the latest at release 1.2). The top's own registers
       span 56.7 ps (43.5 ps), skew across both levels rose from 52.7 to
       77.5 ps, and setup into the texel SRAMs pays for their latest
       launch registers, 57 to 77 ps after the SRAM. The pick judges each
       SRAM's own arrival, not what its buffer does to the net's other
       sinks.
     - medium
     - Release 1.5 measures what each SRAM buffer pushes the other sinks
       of its net, and takes a net only within 6 ps and within the window
       of the top's registers. It also puts clock gates by their registers
       and gives early gate groups branches of their own. The top's
       registers spread 28.1 ps at SS and skew is 39.6 ps.
     - The clock report's register spread and skew against release 1.2's
   * - K3
     - Only shift was simulated. A chain description with two flops
       swapped, a flop whose functional input is on the wrong net, a clock
       gate that doesn't open in capture and a ring flop captured on the
       wrong clock all passed ``make scan-shift``. Sign-off held
       ``scan_en`` by case analysis in both modes, so its tree was timed
       only by the layout flow, at the functional clock.
     - medium
     - A capture simulation on the final netlists of both levels loads
       every chain, captures one edge of one clock and unloads, against
       the netlist synthesized before the scan swap, loaded by name from a
       scan cell file that the hand-off also gives. The shift mode's SDC
       times ``scan_en`` as an input with a budget of its own.
     - ``make scan-capture`` and its four bad inputs in ``make
       check-capture-bad``; sign-off's timing in shift mode; the scan cell
       files in the hand-off check
   * - K4
     - The top's settings explained the recovery's tolerance and batch
       with five sentences of trial results, and the SRAM clock lead with
       a history of the strict reading.
     - minor
     - Each comment now gives the action and its reason. The trials stay
       in the run records.
     - Reading of the settings; the layouts came out byte for byte the
       same
   * - K5
     - The top's sign-off configuration listed one unread-input allowance
       twice, for the same eight ``texel_data`` bits, with two wordings of
       one reason.
     - minor
     - One entry is kept.
     - Sign-off's design check on the top, unchanged

Review of release 1.4
---------------------

Release 1.4 (commit 3d2641d) was read against the requirements and its own
records, with the capture bench's pattern loop and verdict, the shift
mode's constraints and the test section of the integration notes. Release
1.5 takes up L1 and L2. L3 is left for a later test job.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The capture patterns drew ``stall`` and the lanes' reset register
       with even odds, so most lane patterns held or reset the lane. A
       capture moved 5,545 of the lane's 68,384 cell bits, and the moved
       D input and the tied clock-gate enable each showed in a few of 32
       patterns, so a fault one step further from a register would likely
       be missed.
     - minor
     - The reset registers of both levels and the stall registers and
       input are drawn active in one pattern of eight, from one list in
       the capture generator with each register's active value and reason.
       The generator fails where a listed register is not exactly one
       register of the synthesized netlist. The seed is unchanged.
     - The changed-bit share per clock and the patterns in which each
       faulty input shows, in ``runs/scan_capture.rst``; a sixth faulty
       input (a lane whose reset register has another name) in ``make
       check-capture-bad``
   * - L2
     - ``make check-clock-report-bad`` ran outside ``make signoff``,
       though the clock report carries the insertion, skew and SRAM
       figures.
     - minor
     - ``make signoff`` runs it with the other checks' bad inputs.
     - Its "caught as expected" lines in the release run's log
   * - L3
     - Scan shift power and its IR drop are not estimated. In shift every
       clock gate is open, the SRAMs are clocked with whatever the chains
       put on their enables, and a random load toggles about half of the
       40,924 scan flops each cycle at 200 MHz. No run shows that this
       stays below the functional power, and the IR drop check reads the
       functional workload only.
     - minor
     - Open. A later test job estimates shift power and its static IR drop
       against the 3% per rail.
     - Listed among the README's known weaknesses
