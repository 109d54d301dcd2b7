// Plane input register, row base and pixel evaluation of one raster lane.
// P2 takes a triangle when plane_load is high. In the next cycle we fold the
// lane's row into every plane ((E00 >> 4) + B y, P00 + Gy y) and register those
// row bases, which then step by four pixels a cycle while four evaluators produce
// the inside flag and the clamped z, u and v of pixels 4k to 4k+3 in phase k.
module rpu_lane_eval
  import rpu_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,
  input  logic [3:0]          lane_row,
  input  logic                stall,
  input  logic                plane_load,
  input  logic [PLANE_W-1:0]  plane_data,
  output logic                bank_swap,
  output logic                frag_valid,
  output logic [1:0]          frag_group,
  output logic                frag_first,
  output logic                frag_stretched,
  output logic [3:0]          frag_inside,
  output logic [3:0][15:0]    frag_z,
  output logic [3:0][10:0]    frag_u,
  output logic [3:0][10:0]    frag_v
);

  // Row sums are wider than the bus fields, because a pixel adds up to 15
  // steps in x and 15 in y to the corner value.
  localparam int EDGE_W = EDGE_E_W + 1;
  localparam int Z_W    = Z_P_W + 2;
  localparam int UV_W   = UV_P_W + 2;
  localparam int V_MAX  = 128 * LANES - 1;

  // Plane input register (P2)
  logic [PLANE_W-1:0] plane;
  logic               plane_clk;

  rpu_clock_gate u_plane_gate (
    .clk         (clk),
    .enable      (plane_load & ~stall),
    .test_enable (test_enable),
    .gated_clk   (plane_clk)
  );

  always_ff @(posedge plane_clk) begin
    plane <= plane_data;
  end

  // Phase control
  logic       control_clk;
  logic       plane_fresh;
  logic       row_active;
  logic [1:0] row_phase;
  logic       row_continue;

  rpu_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  assign row_continue = row_active & (row_phase != 2'd3);

  always_ff @(posedge control_clk) begin
    if (rst) begin
      plane_fresh <= 1'b0;
      row_active <= 1'b0;
      row_phase <= 2'd0;
      frag_valid <= 1'b0;
    end else begin
      plane_fresh <= plane_load;
      row_active <= plane_fresh | row_continue;
      if (plane_fresh) begin
        row_phase <= 2'd0;
      end else if (row_active) begin
        row_phase <= row_phase + 2'd1;
      end
      frag_valid <= row_active;
    end
  end

  // Plane fields
  logic signed [EDGE_AB_W-1:0] plane_edge_a [3];
  logic signed [EDGE_AB_W-1:0] plane_edge_b [3];
  logic signed [EDGE_E_W-1:0]  plane_edge_e00 [3];
  logic signed [Z_G_W-1:0]     plane_z_gx;
  logic signed [Z_G_W-1:0]     plane_z_gy;
  logic signed [Z_P_W-1:0]     plane_z_p00;
  logic signed [UV_G_W-1:0]    plane_u_gx;
  logic signed [UV_G_W-1:0]    plane_u_gy;
  logic signed [UV_P_W-1:0]    plane_u_p00;
  logic signed [UV_G_W-1:0]    plane_v_gx;
  logic signed [UV_G_W-1:0]    plane_v_gy;
  logic signed [UV_P_W-1:0]    plane_v_p00;

  for (genvar e = 0; e < 3; e++) begin : g_plane_edge
    localparam int BASE = PB_EDGE0 + PB_EDGE_STRIDE * e;

    assign plane_edge_a[e] = plane[BASE + PB_EDGE_A +: EDGE_AB_W];
    assign plane_edge_b[e] = plane[BASE + PB_EDGE_B +: EDGE_AB_W];
    assign plane_edge_e00[e] = plane[BASE + PB_EDGE_E00 +: EDGE_E_W];
  end

  assign plane_z_gx = plane[PB_Z_GX +: Z_G_W];
  assign plane_z_gy = plane[PB_Z_GY +: Z_G_W];
  assign plane_z_p00 = plane[PB_Z_P00 +: Z_P_W];
  assign plane_u_gx = plane[PB_U_GX +: UV_G_W];
  assign plane_u_gy = plane[PB_U_GY +: UV_G_W];
  assign plane_u_p00 = plane[PB_U_P00 +: UV_P_W];
  assign plane_v_gx = plane[PB_V_GX +: UV_G_W];
  assign plane_v_gy = plane[PB_V_GY +: UV_G_W];
  assign plane_v_p00 = plane[PB_V_P00 +: UV_P_W];

  // Row bases of the new triangle
  logic signed [4:0]               row_y;
  logic signed [EDGE_AB_W+4:0]     edge_b_row [3];
  logic signed [Z_G_W+4:0]         z_gy_row;
  logic signed [UV_G_W+4:0]        u_gy_row;
  logic signed [UV_G_W+4:0]        v_gy_row;
  logic signed [EDGE_W-1:0]        edge_base_load [3];
  logic signed [Z_W-1:0]           z_base_load;
  logic signed [UV_W-1:0]          u_base_load;
  logic signed [UV_W-1:0]          v_base_load;

  assign row_y = {1'b0, lane_row};

  // The bus carries E00 >> 4, so an edge value here is (E00 >> 4) + A x + B y,
  // the full value divided by 16 and rounded down. Its sign, which is all the
  // inside test reads, is the same.
  for (genvar e = 0; e < 3; e++) begin : g_edge_load
    assign edge_b_row[e] = plane_edge_b[e] * row_y;
    assign edge_base_load[e] = EDGE_W'(plane_edge_e00[e]) + EDGE_W'(edge_b_row[e]);
  end

  assign z_gy_row = plane_z_gy * row_y;
  assign u_gy_row = plane_u_gy * row_y;
  assign v_gy_row = plane_v_gy * row_y;

  assign z_base_load = Z_W'(plane_z_p00) + Z_W'(z_gy_row);
  assign u_base_load = UV_W'(plane_u_p00) + UV_W'(u_gy_row);
  assign v_base_load = UV_W'(plane_v_p00) + UV_W'(v_gy_row);

  // Triangle constants
  logic                        row_clk;
  logic                        row_valid;
  logic                        row_first;
  logic                        row_stretched;
  logic signed [EDGE_AB_W-1:0] row_edge_a [3];
  logic signed [Z_G_W-1:0]     row_z_gx;
  logic signed [UV_G_W-1:0]    row_u_gx;
  logic signed [UV_G_W-1:0]    row_v_gx;

  rpu_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (plane_fresh & ~stall),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_valid <= plane[PB_VALID];
    row_first <= plane[PB_FIRST];
    row_stretched <= plane[PB_STRETCHED];
    for (int e = 0; e < 3; e++) begin
      row_edge_a[e] <= plane_edge_a[e];
    end
    row_z_gx <= plane_z_gx;
    row_u_gx <= plane_u_gx;
    row_v_gx <= plane_v_gx;
  end

  // Row bases, stepped four pixels a phase
  logic                     base_clk;
  logic signed [EDGE_W-1:0] row_edge_base [3];
  logic signed [Z_W-1:0]    row_z_base;
  logic signed [UV_W-1:0]   row_u_base;
  logic signed [UV_W-1:0]   row_v_base;

  rpu_clock_gate u_base_gate (
    .clk         (clk),
    .enable      ((plane_fresh | row_continue) & ~stall),
    .test_enable (test_enable),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (plane_fresh) begin
      for (int e = 0; e < 3; e++) begin
        row_edge_base[e] <= edge_base_load[e];
      end
      row_z_base <= z_base_load;
      row_u_base <= u_base_load;
      row_v_base <= v_base_load;
    end else begin
      for (int e = 0; e < 3; e++) begin
        row_edge_base[e] <= row_edge_base[e] + (EDGE_W'(row_edge_a[e]) <<< 2);
      end
      row_z_base <= row_z_base + (Z_W'(row_z_gx) <<< 2);
      row_u_base <= row_u_base + (UV_W'(row_u_gx) <<< 2);
      row_v_base <= row_v_base + (UV_W'(row_v_gx) <<< 2);
    end
  end

  // The first triangle of a tile evaluates its pixels 0 to 3 in the cycle
  // the banks swap, so its first store already lands in the new back bank.
  assign bank_swap = row_active & row_first & (row_phase == 2'd0);

  // Pixel evaluators
  logic [3:0]        inside_next;
  logic [3:0][15:0]  z_next;
  logic [3:0][10:0]  u_next;
  logic [3:0][10:0]  v_next;

  for (genvar j = 0; j < 4; j++) begin : g_pixel
    localparam logic signed [3:0] OFFSET = 4'(j);

    logic signed [EDGE_AB_W+3:0] edge_offset [3];
    logic signed [EDGE_W-1:0]    edge_value [3];
    logic signed [Z_G_W+3:0]     z_offset;
    logic signed [UV_G_W+3:0]    u_offset;
    logic signed [UV_G_W+3:0]    v_offset;
    logic signed [Z_W-1:0]       z_sum;
    logic signed [UV_W-1:0]      u_sum;
    logic signed [UV_W-1:0]      v_sum;

    for (genvar e = 0; e < 3; e++) begin : g_edge
      assign edge_offset[e] = row_edge_a[e] * OFFSET;
      assign edge_value[e] = row_edge_base[e] + EDGE_W'(edge_offset[e]);
    end

    assign inside_next[j] = row_valid & ~edge_value[0][EDGE_W-1] & ~edge_value[1][EDGE_W-1] & ~edge_value[2][EDGE_W-1];

    assign z_offset = row_z_gx * OFFSET;
    assign u_offset = row_u_gx * OFFSET;
    assign v_offset = row_v_gx * OFFSET;

    assign z_sum = row_z_base + Z_W'(z_offset);
    assign u_sum = row_u_base + UV_W'(u_offset);
    assign v_sum = row_v_base + UV_W'(v_offset);

    // Saturate after the shift
    assign z_next[j] = z_sum[Z_W-1] ? 16'd0 : (|z_sum[Z_W-2:24]) ? 16'hffff : z_sum[23:8];
    assign u_next[j] = u_sum[UV_W-1] ? 11'd0 : (|u_sum[UV_W-2:15]) ? 11'd2047 : u_sum[14:4];
    assign v_next[j] = v_sum[UV_W-1] ? 11'd0 : (v_sum[UV_W-2:4] > (UV_W-5)'(V_MAX)) ? 11'(V_MAX) : v_sum[14:4];
  end

  // Fragment register
  logic frag_clk;

  rpu_clock_gate u_frag_gate (
    .clk         (clk),
    .enable      (row_active & ~stall),
    .test_enable (test_enable),
    .gated_clk   (frag_clk)
  );

  always_ff @(posedge frag_clk) begin
    frag_group <= row_phase;
    frag_first <= row_first;
    frag_stretched <= row_stretched;
    frag_inside <= inside_next;
    frag_z <= z_next;
    frag_u <= u_next;
    frag_v <= v_next;
  end

endmodule
