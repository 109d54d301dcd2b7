// Raster lane: one tile row of depth-tested triangle coverage, with double-buffered pixel banks
module rpu_lane #(
  parameter int LANES = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [3:0]   lane_row,
  input  logic         stall,
  input  logic         plane_load,
  input  logic [383:0] plane_data,
  input  logic [3:0]   read_col,
  output logic [10:0]  read_u,
  output logic [10:0]  read_v,
  output logic [1:0]   read_state,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // Reset at the pin
  logic rst;

  always_ff @(posedge core_clk) begin
    rst <= ~core_rst_n;
  end

  // Evaluation
  logic              bank_swap;
  logic              frag_valid;
  logic [1:0]        frag_group;
  logic              frag_first;
  logic              frag_stretched;
  logic [3:0]        frag_inside;
  logic [3:0][15:0]  frag_z;
  logic [3:0][10:0]  frag_u;
  logic [3:0][10:0]  frag_v;

  rpu_lane_eval #(
    .LANES (LANES)
  ) u_eval (
    .clk            (core_clk),
    .rst            (rst),
    .test_enable    (scan_en),
    .lane_row       (lane_row),
    .stall          (stall),
    .plane_load     (plane_load),
    .plane_data     (plane_data),
    .bank_swap      (bank_swap),
    .frag_valid     (frag_valid),
    .frag_group     (frag_group),
    .frag_first     (frag_first),
    .frag_stretched (frag_stretched),
    .frag_inside    (frag_inside),
    .frag_z         (frag_z),
    .frag_u         (frag_u),
    .frag_v         (frag_v)
  );

  // Pixel banks
  logic [15:0][10:0] front_u;
  logic [15:0][10:0] front_v;
  logic [15:0][1:0]  front_state;

  rpu_lane_store u_store (
    .clk            (core_clk),
    .rst            (rst),
    .test_enable    (scan_en),
    .stall          (stall),
    .bank_swap      (bank_swap),
    .frag_valid     (frag_valid),
    .frag_group     (frag_group),
    .frag_first     (frag_first),
    .frag_stretched (frag_stretched),
    .frag_inside    (frag_inside),
    .frag_z         (frag_z),
    .frag_u         (frag_u),
    .frag_v         (frag_v),
    .front_u        (front_u),
    .front_v        (front_v),
    .front_state    (front_state)
  );

  // Read port
  rpu_lane_read u_read (
    .clk         (core_clk),
    .rst         (rst),
    .test_enable (scan_en),
    .stall       (stall),
    .read_col    (read_col),
    .front_u     (front_u),
    .front_v     (front_v),
    .front_state (front_state),
    .read_u      (read_u),
    .read_v      (read_v),
    .read_state  (read_state)
  );

  // Scan is stitched after synthesis
  assign scan_out = '0;

endmodule
