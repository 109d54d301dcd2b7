// Plane register P1: one copy at the centre of each half of the die, loaded from P0 and
// held by the stall
module rpu_plane_fanout
  import rpu_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,
  input  logic               stall,

  input  logic               plane_load_p0,
  input  logic [PLANE_W-1:0] plane_data_p0,

  output logic               plane_load_w,
  output logic [PLANE_W-1:0] plane_data_w,
  output logic               plane_load_e,
  output logic [PLANE_W-1:0] plane_data_e
);

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic               load_clk;
    logic               data_clk;
    logic               load;
    logic [PLANE_W-1:0] data;

    rpu_clock_gate u_gate_load (
      .clk         (clk),
      .enable      (~stall | rst),
      .test_enable (test_enable),
      .gated_clk   (load_clk)
    );

    rpu_clock_gate u_gate_data (
      .clk         (clk),
      .enable      (~stall & plane_load_p0),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge load_clk) begin
      if (rst) begin
        load <= 1'b0;
      end else begin
        load <= plane_load_p0;
      end
    end

    always_ff @(posedge data_clk) begin
      data <= plane_data_p0;
    end
  end

  assign plane_load_w = g_half[0].load;
  assign plane_data_w = g_half[0].data;
  assign plane_load_e = g_half[1].load;
  assign plane_data_e = g_half[1].data;

endmodule
