// Reads the finished tile out of the lanes' front banks. A read_start walks
// a pixel count over the 16 x LANES pixels, the column goes out to the lanes
// on two register copies, and the lane answers come back one cycle later
// through a two-stage select that picks the lane of each pixel. Every
// register holds while stall is high.
module rpu_readout
  import rpu_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_enable,
  input  logic                     stall,

  input  logic                     read_start,
  input  logic                     read_real,
  input  logic                     read_last,

  output logic [3:0]               read_col_w,
  output logic [3:0]               read_col_e,
  input  logic [LANES*COORD_W-1:0] lane_u,
  input  logic [LANES*COORD_W-1:0] lane_v,
  input  logic [LANES*2-1:0]       lane_state,

  output logic                     sample_valid,
  output logic [COORD_W-1:0]       sample_u,
  output logic [COORD_W-1:0]       sample_v,
  output logic [1:0]               sample_state,
  output logic                     sample_first,
  output logic                     sample_last,
  output logic                     sample_frame_last
);

  localparam int PIXELS  = 16 * LANES;
  localparam int COUNT_W = $clog2(PIXELS);
  localparam int GROUPS  = (LANES + 3) / 4;

  logic hold_clk;

  rpu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (~stall | rst),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  // Pixel count
  logic               active;
  logic               tile_real;
  logic               tile_frame_last;
  logic [COUNT_W-1:0] count;
  logic               count_end;
  logic [COUNT_W-1:0] count_next;

  assign count_end  = count == COUNT_W'(PIXELS - 1);
  assign count_next = read_start ? '0 : count + 1'b1;

  logic start_clk;

  rpu_clock_gate u_start_gate (
    .clk         (clk),
    .enable      ((~stall & read_start) | rst),
    .test_enable (test_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (rst) begin
      tile_real       <= 1'b0;
      tile_frame_last <= 1'b0;
    end else begin
      tile_real       <= read_real;
      tile_frame_last <= read_last;
    end
  end

  always_ff @(posedge hold_clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (read_start) begin
      active <= 1'b1;
    end else if (count_end) begin
      active <= 1'b0;
    end
  end

  a_real_tile_whole: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
    (read_start && !stall && active) |-> !tile_real || count_end);

  // Hold the column between tiles to keep idle lanes from reading
  logic count_clk;

  rpu_clock_gate u_count_gate (
    .clk         (clk),
    .enable      ((~stall & (read_start | active)) | rst),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      count      <= '0;
      read_col_w <= '0;
      read_col_e <= '0;
    end else begin
      count      <= count_next;
      read_col_w <= count_next[3:0];
      read_col_e <= count_next[3:0];
    end
  end

  // Align with the lane answers
  logic               answer_valid;
  logic               answer_first;
  logic               answer_last;
  logic               answer_frame_last;
  logic [3:0]         answer_lane;

  always_ff @(posedge hold_clk) begin
    if (rst) begin
      answer_valid      <= 1'b0;
      answer_first      <= 1'b0;
      answer_last       <= 1'b0;
      answer_frame_last <= 1'b0;
    end else begin
      answer_valid      <= active & tile_real;
      answer_first      <= count == '0;
      answer_last       <= count_end;
      answer_frame_last <= tile_frame_last;
    end
  end

  always_ff @(posedge hold_clk) begin
    answer_lane <= 4'(count >> 4);
  end

  // First select, four lanes a group
  logic [COORD_W-1:0] group_u     [GROUPS];
  logic [COORD_W-1:0] group_v     [GROUPS];
  logic [1:0]         group_state [GROUPS];
  logic               group_valid;
  logic               group_first;
  logic               group_last;
  logic               group_frame_last;
  logic [1:0]         group_index;

  always_ff @(posedge hold_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_u[g]     <= '0;
      group_v[g]     <= '0;
      group_state[g] <= '0;
      for (int k = 0; k < 4; k++) begin
        if (4 * g + k < LANES && answer_lane[1:0] == 2'(k)) begin
          group_u[g]     <= lane_u[(4 * g + k) * COORD_W +: COORD_W];
          group_v[g]     <= lane_v[(4 * g + k) * COORD_W +: COORD_W];
          group_state[g] <= lane_state[(4 * g + k) * 2 +: 2];
        end
      end
    end
    group_index <= answer_lane[3:2];
  end

  always_ff @(posedge hold_clk) begin
    if (rst) begin
      group_valid      <= 1'b0;
      group_first      <= 1'b0;
      group_last       <= 1'b0;
      group_frame_last <= 1'b0;
    end else begin
      group_valid      <= answer_valid;
      group_first      <= answer_first;
      group_last       <= answer_last;
      group_frame_last <= answer_frame_last;
    end
  end

  // Second select, one group
  always_ff @(posedge hold_clk) begin
    sample_u     <= '0;
    sample_v     <= '0;
    sample_state <= '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_index == 2'(g)) begin
        sample_u     <= group_u[g];
        sample_v     <= group_v[g];
        sample_state <= group_state[g];
      end
    end
  end

  always_ff @(posedge hold_clk) begin
    if (rst) begin
      sample_valid      <= 1'b0;
      sample_first      <= 1'b0;
      sample_last       <= 1'b0;
      sample_frame_last <= 1'b0;
    end else begin
      sample_valid      <= group_valid;
      sample_first      <= group_first;
      sample_last       <= group_last;
      sample_frame_last <= group_frame_last;
    end
  end

  // Assertions start after the first reset, since the state before it is arbitrary
  logic reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
  end

endmodule
