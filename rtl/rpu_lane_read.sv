// Read port of a raster lane: the front-bank pixel at read_col, registered at the pins
module rpu_lane_read
  import rpu_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,
  input  logic              stall,
  input  logic [3:0]        read_col,
  input  logic [15:0][10:0] front_u,
  input  logic [15:0][10:0] front_v,
  input  logic [15:0][1:0]  front_state,
  output logic [10:0]       read_u,
  output logic [10:0]       read_v,
  output logic [1:0]        read_state
);

  logic [1:0] state;
  logic       filled;
  logic       read_clk;

  assign state = front_state[read_col];
  assign filled = state != STATE_EMPTY;

  rpu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // An empty pixel reads as zero, because its stored u and v are stale or
  // were never written since reset.
  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_u <= '0;
      read_v <= '0;
      read_state <= STATE_EMPTY;
    end else begin
      read_u <= filled ? front_u[read_col] : '0;
      read_v <= filled ? front_v[read_col] : '0;
      read_state <= state;
    end
  end

endmodule
