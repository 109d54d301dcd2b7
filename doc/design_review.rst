Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and later read again against the requirements
for a second set of cases. Each row gives the failing case, its severity,
the fix that is now in the specification and the interface description,
and the test or run that covers it. A test named here is a run of the
top-level testbench (``tb/rpu_tb.sv``, selected by ``+test=``) unless it
says otherwise.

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
     - A staging bundle held from request to acknowledge, ring writes to the
       configuration held off meanwhile, and a pending register in the core
       that captures the whole bundle within the synchronizer latency.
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
     - ``ring_in_ready`` and ``ring_out_ready``, registered; the node holds
       off configuration writes during a commit and takes nothing in reset.
     - ``ring_hold``, ``ring_reset``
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
     - The core synchronizes ``ring_rst_n`` by two flip-flops of its own
       and ignores the request while that pin is low.
     - ``make reset-x`` and ``make reset-x-rtl`` (either reset released
       first, from an all-X start)
