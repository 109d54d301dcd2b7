// Sequencer: runs the tile periods of 16 LANES cycles, four cycles a triangle slot, and
// decides at each period boundary whether a real tile, a null tile or nothing comes next.
// It also owns the stall register, set one cycle ahead from every cause, with one copy for
// each half of the lanes, and it tells the readout when to start on the previous tile.
// The stages after the texel read stall only while the output FIFO is full, so the
// pixels ahead of a read that waits for its window still leave.
module rpu_sequencer #(
  parameter int LANES = 16
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       test_enable,

  input  logic       window_wait_early,
  input  logic       fifo_full_early,

  input  logic       tile_ready,
  input  logic       tile_last,
  input  logic       fetch_ready,
  input  logic       plane_load_p0,
  input  logic       plane_first_p0,

  output logic [1:0] phase,
  output logic       fetch,
  output logic       fetch_real,
  output logic [5:0] fetch_slot,

  output logic       stall,
  output logic       stall_w,
  output logic       stall_e,
  output logic       stall_out,

  output logic       read_start,
  output logic       read_real,
  output logic       read_last,
  output logic       window_grant
);

  localparam int CY         = (2 * LANES + 6) / 8 + 1;
  localparam int SLOTS      = 4 * LANES;
  localparam int USED_SLOTS = 10 * CY;

  // Period state
  logic       active;
  logic [5:0] slot;
  logic       current_real;
  logic       current_last;
  logic       previous_real;
  logic       previous_last;
  logic       frame_open;

  // Boundary decision, taken at phase 0 when no period runs
  logic decision;
  logic start_real;
  logic start_null;
  logic start;

  // A null period also follows the first tile of a frame when the second is
  // not ready while the last tile of the frame before is still read out.
  // The readout then finishes that tile instead of stalling with it.
  assign decision = (phase == 2'd0) & ~active;
  assign start_real = decision & tile_ready;
  assign start_null = decision & ~tile_ready & current_real & (~frame_open | previous_last);
  assign start = start_real | start_null;

  assign fetch = (phase == 2'd0) & (active | start);

  assign fetch_real = active ? current_real : start_real;
  assign fetch_slot = slot;

  // Next state of a cycle without stall
  logic [1:0] phase_advance;
  logic       active_advance;
  logic [5:0] slot_advance;
  logic       current_real_advance;
  logic       current_last_advance;
  logic       previous_real_advance;
  logic       previous_last_advance;
  logic       frame_open_advance;

  always_comb begin
    phase_advance = phase + 2'd1;
    active_advance = active | start;
    slot_advance = slot;
    current_real_advance = current_real;
    current_last_advance = current_last;
    previous_real_advance = previous_real;
    previous_last_advance = previous_last;
    frame_open_advance = frame_open;
    if (start) begin
      previous_real_advance = current_real;
      previous_last_advance = current_last;
      current_real_advance = start_real;
      current_last_advance = start_real & tile_last;
      if (start_real) begin
        frame_open_advance = ~tile_last;
      end
    end
    if ((active | start) & (phase == 2'd3)) begin
      if (slot == 6'(SLOTS - 1)) begin
        active_advance = 1'b0;
        slot_advance = '0;
      end else begin
        slot_advance = slot + 6'd1;
      end
    end
  end

  // The stall holds the period state
  logic period_clk;

  rpu_clock_gate u_gate_period (
    .clk         (clk),
    .enable      (~stall | rst),
    .test_enable (test_enable),
    .gated_clk   (period_clk)
  );

  always_ff @(posedge period_clk) begin
    if (rst) begin
      phase <= '0;
      active <= 1'b0;
      slot <= '0;
      current_real <= 1'b0;
      current_last <= 1'b0;
      previous_real <= 1'b0;
      previous_last <= 1'b0;
      frame_open <= 1'b0;
    end else begin
      phase <= phase_advance;
      active <= active_advance;
      slot <= slot_advance;
      current_real <= current_real_advance;
      current_last <= current_last_advance;
      previous_real <= previous_real_advance;
      previous_last <= previous_last_advance;
      frame_open <= frame_open_advance;
    end
  end

  // State of the next cycle, for the causes raised one cycle early
  logic [1:0] phase_next;
  logic       active_next;
  logic [5:0] slot_next;
  logic       current_real_next;
  logic       previous_last_next;
  logic       frame_open_next;

  assign phase_next = stall ? phase : phase_advance;
  assign active_next = stall ? active : active_advance;
  assign slot_next = stall ? slot : slot_advance;
  assign current_real_next = stall ? current_real : current_real_advance;
  assign previous_last_next = stall ? previous_last : previous_last_advance;
  assign frame_open_next = stall ? frame_open : frame_open_advance;

  // Setup underrun: no tile at a boundary inside a frame, or no vertices for a slot
  logic boundary_underrun;
  logic slot_underrun;
  logic underrun_early;

  assign boundary_underrun = (phase_next == 2'd0) & ~active_next & frame_open_next & ~tile_ready
                           & ~(previous_last_next & current_real_next);
  assign slot_underrun = (phase_next == 2'd0) & active_next & current_real_next
                       & (slot_next != 6'd0) & (slot_next < 6'(USED_SLOTS)) & ~fetch_ready;
  assign underrun_early = boundary_underrun | slot_underrun;

  // Stall register, its copies for the two halves, and the output stall
  logic stall_next;

  assign stall_next = window_wait_early | fifo_full_early | underrun_early;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
      stall_w <= 1'b0;
      stall_e <= 1'b0;
      stall_out <= 1'b0;
    end else begin
      stall <= stall_next;
      stall_w <= stall_next;
      stall_e <= stall_next;
      stall_out <= fifo_full_early;
    end
  end

  // Readout start, three cycles after slot 0 of a tile leaves P0
  logic [1:0] first_delay;

  always_ff @(posedge period_clk) begin
    if (rst) begin
      first_delay <= '0;
      read_start <= 1'b0;
    end else begin
      first_delay <= {first_delay[0], plane_load_p0 & plane_first_p0};
      read_start <= first_delay[1];
    end
  end

  logic read_tile_clk;

  rpu_clock_gate u_gate_read_tile (
    .clk         (clk),
    .enable      ((~stall & first_delay[1]) | rst),
    .test_enable (test_enable),
    .gated_clk   (read_tile_clk)
  );

  always_ff @(posedge read_tile_clk) begin
    if (rst) begin
      read_real <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_real <= previous_real;
      read_last <= previous_last;
    end
  end

  // Window grant for the texel store. A tile's window may start loading five
  // cycles after the reads of the tile before it start. That puts each quad
  // write of the new window beside a read of the old one: one cycle later and
  // the first read of the new window waits for its last write (996 pixels per
  // kilocycle on the workload), three or more earlier and the loader runs
  // ahead and waits for a free window with texel_ready low.
  localparam int GRANT_DELAY = 5;

  logic [GRANT_DELAY-1:0] grant_delay;
  logic       grant_after_read;

  assign grant_after_read = read_start & current_real;

  always_ff @(posedge period_clk) begin
    if (rst) begin
      grant_delay <= '0;
    end else begin
      grant_delay <= {grant_delay[GRANT_DELAY-2:0], grant_after_read};
    end
  end

  assign window_grant = grant_delay[GRANT_DELAY-1] & ~stall;

endmodule
