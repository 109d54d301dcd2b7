// Texel store: two windows of four 256x32 banks and the small FIFO that feeds
// the loader. The loader writes one quad a cycle into one window while the
// blend reads the other. A write counter and a read counter decide the swap
// at the SRAMs, and the store raises window_wait_early when a tile's first
// read would come before its window is complete.
module rpu_texel_store #(
  parameter int LANES      = 16,
  parameter int FIFO_DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         stall,
  input  logic         stall_out,

  input  logic         window_grant,
  input  logic         quad_valid,
  input  logic [119:0] quad_data,
  output logic         quad_taken,

  input  logic         sample_valid,
  input  logic         sample_first,
  input  logic         read_pixel,
  input  logic         read_first,
  input  logic         read_last,
  input  logic         read_enable,
  input  logic [31:0]  read_address,
  output logic [119:0] bank_data,

  output logic         window_wait_early
);

  localparam int QUADS   = 16 * LANES;
  localparam int COUNT_W = $clog2(QUADS);
  localparam int PTR_W   = $clog2(FIFO_DEPTH);
  localparam int FILL_W  = $clog2(FIFO_DEPTH + 1);

  // Texel FIFO
  logic [119:0]      fifo_entry [FIFO_DEPTH];
  logic [PTR_W-1:0]  fifo_head;
  logic [PTR_W-1:0]  fifo_tail;
  logic [FILL_W-1:0] fifo_fill;
  logic              fifo_valid;
  logic [119:0]      fifo_quad;
  logic              write_now;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic entry_clk;

    rpu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (quad_valid & (fifo_tail == PTR_W'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [119:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= quad_data;
    end

    assign fifo_entry[i] = entry;
  end

  logic push_clk;

  rpu_clock_gate u_push_gate (
    .clk         (clk),
    .enable      (quad_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge push_clk) begin
    if (rst) begin
      fifo_tail <= '0;
    end else begin
      fifo_tail <= (fifo_tail == PTR_W'(FIFO_DEPTH - 1)) ? '0 : fifo_tail + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_fill <= '0;
    end else begin
      fifo_fill <= fifo_fill + FILL_W'(quad_valid) - FILL_W'(write_now);
    end
  end

  always_comb begin
    fifo_quad = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (fifo_head == PTR_W'(i)) begin
        fifo_quad = fifo_entry[i];
      end
    end
  end

  assign fifo_valid = fifo_fill != '0;
  assign quad_taken = write_now;

  // Read side. The read window follows the address stage, which holds on
  // stall, and the SRAM output stage holds on stall_out, taking an empty slot
  // when the read waits.
  logic hold_clk;
  logic out_clk;
  logic read_window;
  logic memory_pixel;
  logic memory_last;
  logic memory_window;
  logic bank_select;
  logic window_freed;

  rpu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (~stall | rst),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (rst) begin
      read_window <= 1'b0;
    end else begin
      read_window <= read_window ^ (read_pixel & read_last);
    end
  end

  rpu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (~stall_out | rst),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      memory_pixel  <= 1'b0;
      memory_last   <= 1'b0;
      memory_window <= 1'b0;
      bank_select   <= 1'b0;
    end else begin
      memory_pixel  <= read_pixel & ~stall;
      memory_last   <= read_last;
      memory_window <= read_window;
      bank_select   <= read_window;
    end
  end

  // A write to the freed window may start in the cycle in which the register
  // after the SRAM takes the window's last read.
  assign window_freed = memory_pixel & memory_last & ~stall_out;

  // Write side
  logic               write_clk;
  logic               write_window;
  logic [COUNT_W-1:0] write_count;
  logic               write_end;
  logic [1:0]         full;

  // Window grants. A window starts loading only once its tile has started
  // its raster period. Without this the loader runs a window ahead at start-up
  // and then waits for the first tile's reads with texel_ready low; with it
  // the writes of a window run beside the reads of the one before.
  logic [1:0] grants;
  logic       window_start;
  logic       granted;

  assign granted = (grants != 2'd0) | window_grant;
  assign window_start = write_now & (write_count == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      grants <= '0;
    end else begin
      grants <= grants + 2'(window_grant) - 2'(window_start);
    end
  end

  assign write_end = write_count == COUNT_W'(QUADS - 1);
  assign write_now = fifo_valid & ((write_count != '0) | granted)
                   & (~full[write_window] | (window_freed & (memory_window == write_window)));

  rpu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_now | rst),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      fifo_head    <= '0;
      write_window <= 1'b0;
      write_count  <= '0;
    end else begin
      fifo_head    <= (fifo_head == PTR_W'(FIFO_DEPTH - 1)) ? '0 : fifo_head + 1'b1;
      write_window <= write_window ^ write_end;
      write_count  <= write_end ? '0 : write_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (rst) begin
        full[w] <= 1'b0;
      end else if (write_now && write_end && write_window == 1'(w)) begin
        full[w] <= 1'b1;
      end else if (window_freed && memory_window == 1'(w)) begin
        full[w] <= 1'b0;
      end
    end
  end

  // Banks. A window takes the write address whenever it is the write window
  // and free or being freed, also while a stalled read waits for it. The
  // address select then needs no stall term.
  logic [31:0] bank_read [2][4];
  logic [1:0]  window_write;
  logic [1:0]  window_read;
  logic [1:0]  window_loading;

  for (genvar w = 0; w < 2; w++) begin : g_window
    assign window_write[w]   = write_now & (write_window == 1'(w));
    assign window_read[w]    = read_enable & (read_window == 1'(w));
    assign window_loading[w] = (write_window == 1'(w)) & (~full[w] | (memory_pixel & memory_last & (memory_window == 1'(w))));

    for (genvar b = 0; b < 4; b++) begin : g_bank
      rpu_sram_256x32 u_sram (
        .clk   (clk),
        .ce    (window_write[w] | (window_read[w] & ~stall)),
        .we    (window_write[w]),
        .addr  (window_loading[w] ? 8'(write_count) : read_address[8 * b +: 8]),
        .wdata ({2'b00, fifo_quad[30 * b +: 30]}),
        .rdata (bank_read[w][b])
      );
    end
  end

  // bank_select copies memory_window for the 120-bit output select to keep
  // that load off the write decision.
  for (genvar b = 0; b < 4; b++) begin : g_bank_data
    assign bank_data[30 * b +: 30] = bank_select ? bank_read[1][b][29:0] : bank_read[0][b][29:0];
  end

  // Early window check for the read in the next cycle
  logic first_read_next;
  logic next_window;
  logic last_quad_now;
  logic next_window_complete;

  assign first_read_next      = (sample_valid & sample_first & ~stall) | (read_pixel & read_first & stall);
  assign next_window          = read_window ^ (read_pixel & read_last & ~stall);
  assign last_quad_now        = fifo_valid & ~full[write_window] & write_end;
  assign next_window_complete = full[next_window] | (last_quad_now & (write_window == next_window));
  assign window_wait_early    = first_read_next & ~next_window_complete;

  // Quads held per window since its last capture, for the assertions only
  logic [COUNT_W:0] quads_held [2];
  logic [1:0]       last_capture;

  for (genvar w = 0; w < 2; w++) begin : g_check
    assign last_capture[w] = memory_pixel & memory_last & ~stall_out & (memory_window == 1'(w));

    always_ff @(posedge clk) begin
      if (rst) begin
        quads_held[w] <= '0;
      end else if (last_capture[w]) begin
        quads_held[w] <= (COUNT_W + 1)'(window_write[w]);
      end else if (window_write[w]) begin
        quads_held[w] <= quads_held[w] + 1'b1;
      end
    end

    a_no_read_write: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
      !(window_write[w] && window_read[w] && !stall));

    a_write_after_capture: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
      window_write[w] |-> (quads_held[w] < (COUNT_W + 1)'(QUADS)) || last_capture[w]);

    a_read_complete: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
      (window_read[w] && !stall) |-> quads_held[w] == (COUNT_W + 1)'(QUADS));

    a_write_address: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
      window_write[w] |-> window_loading[w]);
  end

  a_fifo_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
    quad_valid |-> (fifo_fill < FILL_W'(FIFO_DEPTH)) || write_now);

  // Assertions start after the first reset, since the state before it is arbitrary
  logic reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
  end

endmodule
