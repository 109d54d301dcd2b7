// Output FIFO and pixel port at the east edge. The FIFO takes a pixel from
// the blend in every cycle without an output stall and drains into the port
// register whether or not the pipeline is stalled.
module rpu_pixel_out #(
  parameter int FIFO_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        stall_out,

  input  logic        blend_valid,
  input  logic [31:0] blend_pixel,
  input  logic        blend_frame_end,

  output logic        pixel_valid,
  input  logic        pixel_ready,
  output logic [31:0] pixel_data,

  output logic        fifo_full_early,
  output logic        frame_done
);

  localparam int PTR_W  = $clog2(FIFO_DEPTH);
  localparam int FILL_W = $clog2(FIFO_DEPTH + 1);

  logic push;
  logic pop;

  assign push = blend_valid & ~stall_out;

  // FIFO
  logic [31:0]       fifo_entry [FIFO_DEPTH];
  logic [PTR_W-1:0]  fifo_head;
  logic [PTR_W-1:0]  fifo_tail;
  logic [FILL_W-1:0] fifo_fill;
  logic [FILL_W-1:0] fifo_fill_next;
  logic              fifo_valid;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic entry_clk;

    rpu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (fifo_tail == PTR_W'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [31:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= blend_pixel;
    end

    assign fifo_entry[i] = entry;
  end

  logic push_clk;
  logic pop_clk;

  rpu_clock_gate u_push_gate (
    .clk         (clk),
    .enable      (push | rst),
    .test_enable (test_enable),
    .gated_clk   (push_clk)
  );

  rpu_clock_gate u_pop_gate (
    .clk         (clk),
    .enable      (pop | rst),
    .test_enable (test_enable),
    .gated_clk   (pop_clk)
  );

  always_ff @(posedge push_clk) begin
    if (rst) begin
      fifo_tail <= '0;
    end else begin
      fifo_tail <= (fifo_tail == PTR_W'(FIFO_DEPTH - 1)) ? '0 : fifo_tail + 1'b1;
    end
  end

  always_ff @(posedge pop_clk) begin
    if (rst) begin
      fifo_head <= '0;
    end else begin
      fifo_head <= (fifo_head == PTR_W'(FIFO_DEPTH - 1)) ? '0 : fifo_head + 1'b1;
    end
  end

  assign fifo_valid     = fifo_fill != '0;
  assign fifo_fill_next = fifo_fill + FILL_W'(push) - FILL_W'(pop);

  // Raise the flag with one entry left, because the stall lands a cycle
  // later and a pixel may still enter in that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_fill       <= '0;
      fifo_full_early <= 1'b0;
      frame_done      <= 1'b0;
    end else begin
      fifo_fill       <= fifo_fill_next;
      fifo_full_early <= fifo_fill_next >= FILL_W'(FIFO_DEPTH - 1);
      frame_done      <= push & blend_frame_end;
    end
  end

  // Port register
  assign pop = fifo_valid & (~pixel_valid | pixel_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= fifo_valid | (pixel_valid & ~pixel_ready);
    end
  end

  logic [31:0] fifo_pixel;

  always_comb begin
    fifo_pixel = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (fifo_head == PTR_W'(i)) begin
        fifo_pixel = fifo_entry[i];
      end
    end
  end

  always_ff @(posedge pop_clk) begin
    pixel_data <= fifo_pixel;
  end

  a_fifo_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
    push |-> (fifo_fill < FILL_W'(FIFO_DEPTH)) || pop);

  // Assertions start after the first reset, since the state before it is arbitrary
  logic reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
  end

endmodule
