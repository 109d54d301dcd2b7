// Bilinear sampling of the texel window. The source coordinate of a pixel
// gives the bank addresses of its 2x2 quad, the texel store returns the four
// bank words from the registered SRAM output, and two multiply stages blend
// them across and then down. Holes leave with zero colour. The address
// stage holds while stall is high, and the stages after the SRAM hold only
// while stall_out is high, taking an empty slot when the read waits.
module rpu_blend
  import rpu_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,
  input  logic               stall,
  input  logic               stall_out,

  input  logic               sample_valid,
  input  logic [COORD_W-1:0] sample_u,
  input  logic [COORD_W-1:0] sample_v,
  input  logic [1:0]         sample_state,
  input  logic               sample_first,
  input  logic               sample_last,
  input  logic               sample_frame_last,

  output logic               read_pixel,
  output logic               read_first,
  output logic               read_last,
  output logic               read_enable,
  output logic [31:0]        read_address,
  input  logic [119:0]       bank_data,

  output logic               blend_valid,
  output logic [31:0]        blend_pixel,
  output logic               blend_frame_end
);

  localparam logic [4:0] TY_MAX = 5'(2 * LANES - 1);

  logic hold_clk;
  logic out_clk;

  rpu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (~stall | rst),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  rpu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (~stall_out | rst),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  // Quad corners
  logic [4:0] tx0;
  logic [4:0] tx1;
  logic [4:0] ty0;
  logic [4:0] ty1;

  assign tx0 = sample_u[10:6];
  assign ty0 = sample_v[10:6];
  assign tx1 = (tx0 == 5'd31) ? tx0 : tx0 + 5'd1;
  assign ty1 = (ty0 == TY_MAX) ? ty0 : ty0 + 5'd1;

  // Bank b = 2 by + bx holds the corner whose column has parity bx and whose
  // row has parity by. Where the clamp leaves a bank without a corner its
  // address is unused.
  logic [31:0] address;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      address[8 * b + 4 +: 4] = (ty0[0] == b[1]) ? ty0[4:1] : ty1[4:1];
      address[8 * b +: 4]     = (tx0[0] == b[0]) ? tx0[4:1] : tx1[4:1];
    end
  end

  // Address stage
  logic       address_frame_last;
  logic       address_hole;
  logic       address_stretched;
  logic [5:0] address_fx;
  logic [5:0] address_fy;
  logic [3:0] address_select;

  always_ff @(posedge hold_clk) begin
    if (rst) begin
      read_pixel  <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      read_pixel  <= sample_valid;
      read_enable <= sample_valid & (sample_state != STATE_EMPTY);
    end
  end

  always_ff @(posedge hold_clk) begin
    read_address       <= address;
    read_first         <= sample_first;
    read_last          <= sample_last;
    address_frame_last <= sample_frame_last;
    address_hole       <= sample_state == STATE_EMPTY;
    address_stretched  <= sample_state == STATE_STRETCHED;
    address_fx         <= sample_u[5:0];
    address_fy         <= sample_v[5:0];
    address_select     <= {ty1[0], ty0[0], tx1[0], tx0[0]};
  end

  // SRAM stage
  logic       memory_valid;
  logic       memory_frame_end;
  logic       memory_hole;
  logic       memory_stretched;
  logic [5:0] memory_fx;
  logic [5:0] memory_fy;
  logic [3:0] memory_select;

  always_ff @(posedge out_clk) begin
    if (rst) begin
      memory_valid <= 1'b0;
    end else begin
      memory_valid <= read_pixel & ~stall;
    end
  end

  always_ff @(posedge out_clk) begin
    memory_frame_end <= read_last & address_frame_last;
    memory_hole      <= address_hole;
    memory_stretched <= address_stretched;
    memory_fx        <= address_fx;
    memory_fy        <= address_fy;
    memory_select    <= address_select;
  end

  // Quad capture
  logic [29:0] bank [4];
  logic [29:0] t00;
  logic [29:0] t10;
  logic [29:0] t01;
  logic [29:0] t11;
  logic        capture_valid;
  logic        capture_frame_end;
  logic        capture_hole;
  logic        capture_stretched;
  logic [5:0]  capture_fx;
  logic [5:0]  capture_fy;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank[b] = bank_data[30 * b +: 30];
    end
  end

  always_ff @(posedge out_clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= memory_valid;
    end
  end

  always_ff @(posedge out_clk) begin
    t00               <= bank[{memory_select[2], memory_select[0]}];
    t10               <= bank[{memory_select[2], memory_select[1]}];
    t01               <= bank[{memory_select[3], memory_select[0]}];
    t11               <= bank[{memory_select[3], memory_select[1]}];
    capture_frame_end <= memory_frame_end;
    capture_hole      <= memory_hole;
    capture_stretched <= memory_stretched;
    capture_fx        <= memory_fx;
    capture_fy        <= memory_fy;
  end

  // Across
  logic [15:0] top [3];
  logic [15:0] bottom [3];
  logic        across_valid;
  logic        across_frame_end;
  logic        across_hole;
  logic        across_stretched;
  logic [5:0]  across_fy;

  // t0 (64 - f) + t1 f, written as t0 64 + (t1 - t0) f to save a multiplier
  function automatic logic [15:0] lerp_across(input logic [9:0] t0, input logic [9:0] t1, input logic [5:0] f);
    logic signed [10:0] delta;
    logic signed [17:0] product;
    delta   = $signed({1'b0, t1}) - $signed({1'b0, t0});
    product = delta * $signed({1'b0, f});
    return 16'({t0, 6'd0} + product);
  endfunction

  always_ff @(posedge out_clk) begin
    if (rst) begin
      across_valid <= 1'b0;
    end else begin
      across_valid <= capture_valid;
    end
  end

  always_ff @(posedge out_clk) begin
    for (int c = 0; c < 3; c++) begin
      top[c]    <= lerp_across(t00[10 * c +: 10], t10[10 * c +: 10], capture_fx);
      bottom[c] <= lerp_across(t01[10 * c +: 10], t11[10 * c +: 10], capture_fx);
    end
    across_frame_end <= capture_frame_end;
    across_hole      <= capture_hole;
    across_stretched <= capture_stretched;
    across_fy        <= capture_fy;
  end

  // Down, rounding half up
  function automatic logic [9:0] lerp_down(input logic [15:0] t0, input logic [15:0] t1, input logic [5:0] f);
    logic signed [16:0] delta;
    logic signed [23:0] product;
    logic        [21:0] sum;
    delta   = $signed({1'b0, t1}) - $signed({1'b0, t0});
    product = delta * $signed({1'b0, f});
    sum     = 22'({2'd0, t0, 6'd0} + product + 24'd2048);
    return 10'(sum >> 12);
  endfunction

  logic [29:0] color;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      color[10 * c +: 10] = lerp_down(top[c], bottom[c], across_fy);
    end
  end

  always_ff @(posedge out_clk) begin
    if (rst) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= across_valid;
    end
  end

  always_ff @(posedge out_clk) begin
    blend_pixel     <= {across_hole, across_stretched, across_hole ? 30'd0 : color};
    blend_frame_end <= across_frame_end;
  end

endmodule
