// Triangle setup: one triangle a four-cycle slot, from the vertex ring into the plane
// register P0. A triangle enters at phase 0 of its slot and reaches P0 fourteen cycles later.
// Five 18x18 multipliers and one 35x18 multiplier serve every product, each used once per
// phase by a fixed stage of the pipeline, and every register group is written at a fixed
// phase, so a value lives four cycles unless it is copied on. Register names give the cycle
// of the triangle, counted from its fetch, at whose end they are written (area_2, c8_*).
module rpu_setup
  import rpu_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  input  logic                  stall,

  input  logic [1:0]            phase,
  input  logic                  fetch,
  input  logic                  fetch_real,
  input  logic [5:0]            fetch_slot,
  output logic                  tile_ready,
  output logic                  tile_last_ready,
  output logic                  fetch_ready,

  input  logic [11:0][48:0]     ring_vertex,
  input  logic [11:0]           ring_full,
  input  logic [11:0]           ring_fill,
  output logic [11:0]           ring_release,

  input  logic                  tile_valid,
  input  logic [7:0]            tile_ratio,
  input  logic                  tile_last,
  input  logic [2:0]            tile_wx_low,
  input  logic [2:0]            tile_wy_low,
  output logic                  tile_take,

  output logic                  plane_load_p0,
  output logic [PLANE_W-1:0]    plane_data_p0
);

  localparam int CY          = (2 * LANES + 6) / 8 + 1;
  localparam int USED_SLOTS  = 10 * CY;
  localparam int ROW_LIMIT   = 16 * (LANES - 1) + 8;

  function automatic logic signed [23:0] saturate24(logic signed [51:0] value);
    if (value > 52'sd8388607) begin
      return 24'sd8388607;
    end
    if (value < -52'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

  function automatic logic signed [17:0] saturate18(logic signed [38:0] value);
    if (value > 39'sd131071) begin
      return 18'sd131071;
    end
    if (value < -39'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  function automatic logic signed [27:0] saturate28(logic signed [43:0] value);
    if (value > 44'sd134217727) begin
      return 28'sd134217727;
    end
    if (value < -44'sd134217728) begin
      return -28'sd134217728;
    end
    return value[27:0];
  endfunction

  function automatic logic signed [21:0] saturate22(logic signed [35:0] value);
    if (value > 36'sd2097151) begin
      return 22'sd2097151;
    end
    if (value < -36'sd2097152) begin
      return -22'sd2097152;
    end
    return value[21:0];
  endfunction

  // A register group written at one phase, held by the stall
  logic [3:0] phase_enable;
  logic [3:0] phase_clk;

  for (genvar p = 0; p < 4; p++) begin : g_phase
    assign phase_enable[p] = ~stall & (phase == 2'(p));

    rpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (phase_enable[p]),
      .test_enable (test_enable),
      .gated_clk   (phase_clk[p])
    );
  end

  // Position of the next fetch in the tile
  logic [2:0] cell_column;
  logic [2:0] cell_row;
  logic       half;
  logic       tile_parity;
  logic       used;
  logic       first_fetch;
  logic       upper;

  assign used = fetch & fetch_real & (fetch_slot < 6'(USED_SLOTS));
  assign first_fetch = fetch & fetch_real & (fetch_slot == 6'd0);
  assign upper = tile_parity ^ cell_row[0];
  assign tile_take = first_fetch & ~stall;

  logic position_clk;

  rpu_clock_gate u_gate_position (
    .clk         (clk),
    .enable      ((used & ~stall) | rst),
    .test_enable (test_enable),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (rst) begin
      cell_column <= '0;
      cell_row <= '0;
      half <= 1'b0;
      tile_parity <= 1'b0;
    end else begin
      half <= ~half;
      if (half) begin
        if (cell_column == 3'd4) begin
          cell_column <= '0;
          if (cell_row == 3'(CY - 1)) begin
            cell_row <= '0;
            tile_parity <= tile_parity ^ 1'((CY + 1) % 2);
          end else begin
            cell_row <= cell_row + 3'd1;
          end
        end else begin
          cell_column <= cell_column + 3'd1;
        end
      end
    end
  end

  // Ring slots of the next fetch
  logic [3:0] slot_upper_left;
  logic [3:0] slot_upper_right;
  logic [3:0] slot_lower_left;
  logic [3:0] slot_lower_right;
  logic [3:0] slot_v0;
  logic [3:0] slot_v1;
  logic [3:0] slot_v2;
  logic [11:0] present;

  assign slot_upper_left = 4'(cell_column) + (upper ? 4'd6 : 4'd0);
  assign slot_upper_right = slot_upper_left + 4'd1;
  assign slot_lower_left = 4'(cell_column) + (upper ? 4'd0 : 4'd6);
  assign slot_lower_right = slot_lower_left + 4'd1;
  assign slot_v0 = half ? slot_upper_right : slot_upper_left;
  assign slot_v1 = half ? slot_lower_right : slot_upper_right;
  assign slot_v2 = slot_lower_left;
  assign present = ring_full | ring_fill;

  assign fetch_ready = present[slot_v0] & present[slot_v1] & present[slot_v2];
  assign tile_ready = tile_valid & fetch_ready;
  assign tile_last_ready = tile_last;

  // Slots are freed in the fetch that last reads them
  always_comb begin
    ring_release = '0;
    if (used & ~stall) begin
      if (~half) begin
        ring_release[slot_upper_left] = 1'b1;
      end else begin
        if (cell_column == 3'd4) begin
          ring_release[slot_upper_right] = 1'b1;
        end
        if (cell_row == 3'(CY - 1)) begin
          ring_release[slot_lower_left] = 1'b1;
          if (cell_column == 3'd4) begin
            ring_release[slot_lower_right] = 1'b1;
          end
        end
      end
    end
  end

  // Tile constants
  logic [7:0] ratio;
  logic [2:0] wx_low;
  logic [2:0] wy_low;
  logic [2:0] wx_low_now;
  logic [2:0] wy_low_now;
  logic       tile_clk;

  rpu_clock_gate u_gate_tile (
    .clk         (clk),
    .enable      (tile_take),
    .test_enable (test_enable),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    ratio <= tile_ratio;
    wx_low <= tile_wx_low;
    wy_low <= tile_wy_low;
  end

  assign wx_low_now = first_fetch ? tile_wx_low : wx_low;
  assign wy_low_now = first_fetch ? tile_wy_low : wy_low;

  // Cycle 0: fetch
  logic               v_valid [3];
  logic signed [15:0] v_x [3];
  logic signed [15:0] v_y [3];
  logic        [15:0] v_z [3];

  always_comb begin
    logic [48:0] word [3];
    word[0] = ring_vertex[slot_v0];
    word[1] = ring_vertex[slot_v1];
    word[2] = ring_vertex[slot_v2];
    for (int k = 0; k < 3; k++) begin
      v_x[k] = word[k][15:0];
      v_y[k] = word[k][31:16];
      v_z[k] = word[k][47:32];
      v_valid[k] = word[k][48];
    end
  end

  logic signed [16:0] a_0 [3];
  logic signed [16:0] b_0 [3];
  logic signed [16:0] dz1_0;
  logic signed [16:0] dz2_0;
  logic signed [16:0] npx_0;
  logic signed [16:0] npy_0;
  logic        [15:0] zq0_0;
  logic        [15:0] zmax_0;
  logic        [15:0] zmin_0;
  logic               z0_far_0;
  logic               z1_ge_0;
  logic               z2_ge_0;
  logic               cull_0;
  logic               load_0;
  logic               first_0;
  logic               used_0;
  logic               half_0;
  logic signed [6:0]  ru_base_0;
  logic signed [6:0]  rv_base_0;

  logic        [15:0] z_max_next;
  logic        [15:0] z_min_next;
  logic               outside;

  always_comb begin
    z_max_next = v_z[0];
    z_min_next = v_z[0];
    for (int k = 1; k < 3; k++) begin
      if (v_z[k] > z_max_next) begin
        z_max_next = v_z[k];
      end
      if (v_z[k] < z_min_next) begin
        z_min_next = v_z[k];
      end
    end
    outside = ((v_x[0] < 16'sd8) & (v_x[1] < 16'sd8) & (v_x[2] < 16'sd8))
            | ((v_x[0] > 16'sd248) & (v_x[1] > 16'sd248) & (v_x[2] > 16'sd248))
            | ((v_y[0] < 16'sd8) & (v_y[1] < 16'sd8) & (v_y[2] < 16'sd8))
            | ((v_y[0] > 16'(ROW_LIMIT)) & (v_y[1] > 16'(ROW_LIMIT)) & (v_y[2] > 16'(ROW_LIMIT)));
  end

  always_ff @(posedge phase_clk[0]) begin
    a_0[0] <= 17'(v_y[1]) - 17'(v_y[2]);
    a_0[1] <= 17'(v_y[2]) - 17'(v_y[0]);
    a_0[2] <= 17'(v_y[0]) - 17'(v_y[1]);
    b_0[0] <= 17'(v_x[2]) - 17'(v_x[1]);
    b_0[1] <= 17'(v_x[0]) - 17'(v_x[2]);
    b_0[2] <= 17'(v_x[1]) - 17'(v_x[0]);
    dz1_0 <= 17'(v_z[1]) - 17'(v_z[0]);
    dz2_0 <= 17'(v_z[2]) - 17'(v_z[0]);
    npx_0 <= 17'sd8 - 17'(v_x[0]);
    npy_0 <= 17'sd8 - 17'(v_y[0]);
    zq0_0 <= v_z[0];
    zmax_0 <= z_max_next;
    zmin_0 <= z_min_next;
    z0_far_0 <= (v_z[0] >= v_z[1]) & (v_z[0] >= v_z[2]);
    z1_ge_0 <= v_z[1] >= v_z[2];
    z2_ge_0 <= v_z[2] >= v_z[1];
    cull_0 <= ~(v_valid[0] & v_valid[1] & v_valid[2]) | outside;
    load_0 <= fetch & (fetch_real | (fetch_slot == 6'd0));
    first_0 <= fetch & (fetch_slot == 6'd0);
    used_0 <= used;
    half_0 <= half;
    ru_base_0 <= 7'({cell_column, 3'd0}) - 7'(wx_low_now);
    rv_base_0 <= 7'({cell_row, 3'd0}) - 7'(wy_low_now);
  end

  // Multipliers
  logic signed [17:0] n_a [5];
  logic signed [17:0] n_b [5];
  logic               n_negate [5];
  logic        [35:0] n_sum [5];
  logic        [35:0] n_carry [5];
  logic signed [34:0] w_a;
  logic signed [17:0] w_b;
  logic               w_negate;
  logic        [52:0] w_sum;
  logic        [52:0] w_carry;

  for (genvar unit = 0; unit < 5; unit++) begin : g_narrow
    rpu_multiplier #(
      .A_W (18),
      .B_W (18)
    ) u_multiplier (
      .clk         (clk),
      .enable      (~stall),
      .test_enable (test_enable),
      .a           (n_a[unit]),
      .b           (n_b[unit]),
      .negate      (n_negate[unit]),
      .sum         (n_sum[unit]),
      .carry       (n_carry[unit])
    );
  end

  rpu_multiplier #(
    .A_W (35),
    .B_W (18)
  ) u_wide (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (test_enable),
    .a           (w_a),
    .b           (w_b),
    .negate      (w_negate),
    .sum         (w_sum),
    .carry       (w_carry)
  );

  function automatic logic signed [35:0] narrow_product(int unit);
    return 36'(n_sum[unit] + n_carry[unit]);
  endfunction

  // Cycle 2: area, depth gradient numerator x, stretch test
  logic signed [33:0] area_2;
  logic        [32:0] area_abs_2;
  logic               swap_2;
  logic               zero_2;
  logic signed [34:0] nxz_2;
  logic               stretched_2;

  logic [35:0] area_sum;
  logic [35:0] area_negative;

  assign area_sum = n_sum[0] + n_carry[0] + ~n_sum[1] + ~n_carry[1] + 36'd2;
  assign area_negative = ~n_sum[0] + ~n_carry[0] + n_sum[1] + n_carry[1] + 36'd2;

  always_ff @(posedge phase_clk[2]) begin
    area_2 <= area_sum[33:0];
    area_abs_2 <= area_sum[35] ? area_negative[32:0] : area_sum[32:0];
    swap_2 <= area_sum[35];
    zero_2 <= area_sum == '0;
    nxz_2 <= 35'(n_sum[2] + n_carry[2] + n_sum[3] + n_carry[3]);
    stretched_2 <= {4'd0, zmax_0, 4'd0} > 24'(n_sum[4] + n_carry[4]);
  end

  // Cycle 3: pre-fold edge values of edges 1 and 2
  logic signed [32:0] s1_3;
  logic signed [32:0] s2_3;

  always_ff @(posedge phase_clk[3]) begin
    s1_3 <= 33'(n_sum[0] + n_carry[0] + n_sum[1] + n_carry[1]);
    s2_3 <= 33'(n_sum[2] + n_carry[2] + n_sum[3] + n_carry[3]);
  end

  // Reciprocal of the area, its product on narrow unit 0
  logic [17:0] recip_a;
  logic [17:0] recip_b;
  logic [16:0] recip;
  logic [5:0]  recip_length;

  rpu_recip u_recip (
    .clk              (clk),
    .test_enable      (test_enable),
    .enable_normalize (phase_enable[3]),
    .enable_product   (phase_enable[0]),
    .enable_final     (phase_enable[1]),
    .value            ({1'b0, area_abs_2}),
    .mul_a            (recip_a),
    .mul_b            (recip_b),
    .mul_sum          (n_sum[0]),
    .mul_carry        (n_carry[0]),
    .recip            (recip),
    .length           (recip_length)
  );

  // Cycle 4: final edges, depth gradient numerator y, triangle flags
  logic signed [34:0] nyz_4;
  logic signed [16:0] edge_a_4 [3];
  logic signed [16:0] edge_b_4 [3];
  logic signed [32:0] edge_e_4 [3];

  typedef struct packed {
    logic signed [16:0] npx;
    logic signed [16:0] npy;
    logic        [15:0] zq0;
    logic signed [6:0]  ru0;
    logic signed [6:0]  rv0;
    logic signed [6:0]  ru_far;
    logic signed [6:0]  rv_far;
    logic               stretched;
    logic               valid;
    logic               first;
    logic               load;
    logic               half;
    logic               swap;
  } carry_t;

  carry_t c4;
  carry_t c4_next;

  always_comb begin
    logic [1:0] far;
    logic [1:0] far_column;
    logic [1:0] far_row;

    if (z0_far_0) begin
      far = 2'd0;
    end else if (swap_2) begin
      far = z2_ge_0 ? 2'd2 : 2'd1;
    end else begin
      far = z1_ge_0 ? 2'd1 : 2'd2;
    end
    // Vertex columns and rows: half 0 (0,0) (1,0) (0,1), half 1 (1,0) (1,1) (0,1)
    far_column = {1'b0, (far == 2'd1) | ((far == 2'd0) & half_0)};
    far_row = {1'b0, (far == 2'd2) | ((far == 2'd1) & half_0)};

    c4_next.npx = npx_0;
    c4_next.npy = npy_0;
    c4_next.zq0 = zq0_0;
    c4_next.ru0 = ru_base_0 + (half_0 ? 7'sd8 : 7'sd0);
    c4_next.rv0 = rv_base_0;
    c4_next.ru_far = ru_base_0 + 7'({far_column, 3'd0});
    c4_next.rv_far = rv_base_0 + 7'({far_row, 3'd0});
    c4_next.stretched = stretched_2;
    c4_next.valid = used_0 & ~cull_0 & ~zero_2;
    c4_next.first = first_0;
    c4_next.load = load_0;
    c4_next.half = half_0;
    c4_next.swap = swap_2;
  end

  // Edge e takes source edge (0, 2, 1) and flips its sign when the vertices swap. The fold
  // of the top-left rule subtracts one on edges that are neither top nor left.
  logic signed [16:0] source_a [3];
  logic signed [16:0] source_b [3];

  always_comb begin
    source_a[0] = a_0[0];
    source_b[0] = b_0[0];
    source_a[1] = swap_2 ? a_0[2] : a_0[1];
    source_b[1] = swap_2 ? b_0[2] : b_0[1];
    source_a[2] = swap_2 ? a_0[1] : a_0[2];
    source_b[2] = swap_2 ? b_0[1] : b_0[2];
  end

  logic signed [16:0] edge_a_next [3];
  logic signed [16:0] edge_b_next [3];
  logic signed [32:0] edge_e_next [3];

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      logic               top_left;
      logic signed [35:0] value;

      edge_a_next[e] = swap_2 ? -source_a[e] : source_a[e];
      edge_b_next[e] = swap_2 ? -source_b[e] : source_b[e];
      top_left = (edge_a_next[e] > 17'sd0) | ((edge_a_next[e] == 17'sd0) & (edge_b_next[e] > 17'sd0));
      case (e)
        0: value = swap_2 ? -36'(area_2) + 36'(s1_3) + 36'(s2_3)
                          : 36'(area_2) - 36'(s1_3) - 36'(s2_3);
        1: value = swap_2 ? -36'(s2_3) : 36'(s1_3);
        default: value = swap_2 ? -36'(s1_3) : 36'(s2_3);
      endcase
      edge_e_next[e] = 33'(value - (top_left ? 36'sd0 : 36'sd1));
    end
  end

  always_ff @(posedge phase_clk[0]) begin
    edge_a_4 <= edge_a_next;
    edge_b_4 <= edge_b_next;
    edge_e_4 <= edge_e_next;
    nyz_4 <= 35'(n_sum[0] + n_carry[0] + n_sum[1] + n_carry[1]);
    c4 <= c4_next;
  end

  // Cycles 7 and 8: gradients
  logic signed [23:0] gzx_7;
  logic signed [17:0] gux_7;
  logic signed [23:0] gzy_8;
  logic signed [17:0] guy_8;
  logic signed [17:0] gvx_8;
  logic signed [17:0] gvy_8;
  logic [5:0]         shift_z;
  logic [5:0]         shift_uv;

  assign shift_z = recip_length + 6'd3;
  assign shift_uv = recip_length + 6'd1;

  function automatic logic signed [17:0] uv_gradient(logic [35:0] sum, logic [35:0] carry,
                                                     logic [5:0] shift);
    logic signed [38:0] scaled;
    scaled = {36'(sum + carry), 3'd0};
    return saturate18(scaled >>> shift);
  endfunction

  logic signed [51:0] wide_product;

  assign wide_product = 52'(w_sum + w_carry);

  always_ff @(posedge phase_clk[3]) begin
    gzx_7 <= saturate24(wide_product >>> shift_z);
    gux_7 <= uv_gradient(n_sum[4], n_carry[4], shift_uv);
  end

  always_ff @(posedge phase_clk[0]) begin
    gzy_8 <= saturate24(wide_product >>> shift_z);
    guy_8 <= uv_gradient(n_sum[2], n_carry[2], shift_uv);
    gvx_8 <= uv_gradient(n_sum[3], n_carry[3], shift_uv);
    gvy_8 <= uv_gradient(n_sum[4], n_carry[4], shift_uv);
  end

  // Cycle 8: carry on
  carry_t             c8;
  logic signed [16:0] edge_a_8 [3];
  logic signed [16:0] edge_b_8 [3];
  logic signed [32:0] edge_e_8 [3];

  always_ff @(posedge phase_clk[0]) begin
    c8 <= c4;
    edge_a_8 <= edge_a_4;
    edge_b_8 <= edge_b_4;
    edge_e_8 <= edge_e_4;
  end

  // Cycle 9: first halves of the depth and u offsets
  logic signed [41:0] pzx_9;
  logic signed [35:0] pux_9;

  always_ff @(posedge phase_clk[1]) begin
    pzx_9 <= 42'(w_sum + w_carry);
    pux_9 <= narrow_product(1);
  end

  // Cycle 12: carry on
  carry_t c12;

  always_ff @(posedge phase_clk[0]) begin
    c12 <= c8;
  end

  // Operands by phase; the comments give each product's cycle
  logic signed [16:0] edge_u_a;
  logic signed [16:0] edge_u_b;
  logic signed [16:0] edge_v_a;
  logic signed [16:0] edge_v_b;

  // The u plane follows edge 1 (half 0) or 2 (half 1), the v plane edge 2 or 0, before the
  // swap, and both change sign in half 1
  always_comb begin
    if (~c4.half) begin
      edge_u_a = c4.swap ? edge_a_4[2] : edge_a_4[1];
      edge_u_b = c4.swap ? edge_b_4[2] : edge_b_4[1];
      edge_v_a = c4.swap ? edge_a_4[1] : edge_a_4[2];
      edge_v_b = c4.swap ? edge_b_4[1] : edge_b_4[2];
    end else begin
      edge_u_a = c4.swap ? edge_a_4[1] : edge_a_4[2];
      edge_u_b = c4.swap ? edge_b_4[1] : edge_b_4[2];
      edge_v_a = edge_a_4[0];
      edge_v_b = edge_b_4[0];
    end
  end

  always_comb begin
    for (int unit = 0; unit < 5; unit++) begin
      n_a[unit] = '0;
      n_b[unit] = '0;
      n_negate[unit] = 1'b0;
    end
    w_a = '0;
    w_b = '0;
    w_negate = 1'b0;
    case (phase)
      2'd1: begin
        // cycle 1: area, nx of depth, stretch test
        n_a[0] = 18'(a_0[1]);
        n_b[0] = 18'(b_0[2]);
        n_a[1] = 18'(a_0[2]);
        n_b[1] = 18'(b_0[1]);
        n_a[2] = 18'(dz1_0);
        n_b[2] = 18'(a_0[1]);
        n_a[3] = 18'(dz2_0);
        n_b[3] = 18'(a_0[2]);
        n_a[4] = 18'($signed({2'b00, zmin_0}));
        n_b[4] = 18'($signed({10'd0, ratio}));
        // cycle 9: depth offset, y
        w_a = 35'(gzy_8);
        w_b = 18'(c8.npy);
      end
      2'd2: begin
        // cycle 2: edges 1 and 2 at the first pixel centre
        n_a[0] = 18'(a_0[1]);
        n_b[0] = 18'(npx_0);
        n_a[1] = 18'(b_0[1]);
        n_b[1] = 18'(npy_0);
        n_a[2] = 18'(a_0[2]);
        n_b[2] = 18'(npx_0);
        n_a[3] = 18'(b_0[2]);
        n_b[3] = 18'(npy_0);
        // cycle 6: u gradient x, depth gradient x
        n_a[4] = 18'(edge_u_a);
        n_b[4] = {1'b0, recip};
        n_negate[4] = c4.half;
        w_a = nxz_2;
        w_b = {1'b0, recip};
        w_negate = c4.swap;
      end
      2'd3: begin
        // cycle 3: ny of depth
        n_a[0] = 18'(dz1_0);
        n_b[0] = 18'(b_0[1]);
        n_a[1] = 18'(dz2_0);
        n_b[1] = 18'(b_0[2]);
        // cycle 7: u gradient y, v gradients, depth gradient y
        n_a[2] = 18'(edge_u_b);
        n_b[2] = {1'b0, recip};
        n_negate[2] = c4.half;
        n_a[3] = 18'(edge_v_a);
        n_b[3] = {1'b0, recip};
        n_negate[3] = c4.half;
        n_a[4] = 18'(edge_v_b);
        n_b[4] = {1'b0, recip};
        n_negate[4] = c4.half;
        w_a = nyz_4;
        w_b = {1'b0, recip};
        w_negate = c4.swap;
      end
      default: begin
        // cycle 4: reciprocal
        n_a[0] = recip_a;
        n_b[0] = recip_b;
        // cycle 8: u offset, x
        n_a[1] = gux_7;
        n_b[1] = 18'(c4.npx);
        // cycle 12: u offset y, v offsets
        n_a[2] = guy_8;
        n_b[2] = 18'(c8.npy);
        n_a[3] = gvx_8;
        n_b[3] = 18'(c8.npx);
        n_a[4] = gvy_8;
        n_b[4] = 18'(c8.npy);
        // cycle 8: depth offset, x
        w_a = 35'(gzx_7);
        w_b = 18'(c4.npx);
      end
    endcase
  end

  // Plane register P0: edges, flags, gradients and the depth offset in cycle 10, the u and
  // v offsets in cycle 13, on the pins in cycle 14
  logic [PLANE_W-1:0] plane_next;

  always_comb begin
    logic signed [43:0] z_offset;

    z_offset = 44'(pzx_9) + 44'(w_sum + w_carry) + 44'({c8.zq0, 12'd0});
    plane_next = '0;
    plane_next[PB_FIRST] = c8.first;
    if (c8.valid) begin
      plane_next[PB_VALID] = 1'b1;
      plane_next[PB_STRETCHED] = c8.stretched;
      for (int e = 0; e < 3; e++) begin
        plane_next[PB_EDGE0 + PB_EDGE_STRIDE * e + PB_EDGE_A +: EDGE_AB_W] = edge_a_8[e];
        plane_next[PB_EDGE0 + PB_EDGE_STRIDE * e + PB_EDGE_B +: EDGE_AB_W] = edge_b_8[e];
        plane_next[PB_EDGE0 + PB_EDGE_STRIDE * e + PB_EDGE_E00 +: EDGE_E_W] = edge_e_8[e];
      end
      plane_next[PB_Z_GX +: Z_G_W] = gzx_7;
      plane_next[PB_Z_GY +: Z_G_W] = gzy_8;
      plane_next[PB_Z_P00 +: Z_P_W] = saturate28(z_offset >>> 4);
      if (~c8.stretched) begin
        plane_next[PB_U_GX +: UV_G_W] = gux_7;
        plane_next[PB_U_GY +: UV_G_W] = guy_8;
        plane_next[PB_V_GX +: UV_G_W] = gvx_8;
        plane_next[PB_V_GY +: UV_G_W] = gvy_8;
      end
    end
  end

  logic [PLANE_W-1:0] offsets_next;

  always_comb begin
    logic signed [35:0] u_offset;
    logic signed [35:0] v_offset;

    u_offset = pux_9 + narrow_product(2) + 36'($signed({c12.ru0, 14'd0}));
    v_offset = narrow_product(3) + narrow_product(4) + 36'($signed({c12.rv0, 14'd0}));
    offsets_next = '0;
    if (c12.valid) begin
      if (c12.stretched) begin
        offsets_next[PB_U_P00 +: UV_P_W] = 22'($signed({c12.ru_far, 10'd0}));
        offsets_next[PB_V_P00 +: UV_P_W] = 22'($signed({c12.rv_far, 10'd0}));
      end else begin
        offsets_next[PB_U_P00 +: UV_P_W] = saturate22(u_offset >>> 4);
        offsets_next[PB_V_P00 +: UV_P_W] = saturate22(v_offset >>> 4);
      end
    end
  end

  localparam int EARLY_W = PB_U_P00;

  logic [EARLY_W-1:0]    p0_early;
  logic [2*UV_G_W-1:0]   p0_v_gradient;
  logic [UV_P_W-1:0]     p0_u_offset;
  logic [UV_P_W-1:0]     p0_v_offset;

  always_ff @(posedge phase_clk[2]) begin
    p0_early <= plane_next[EARLY_W-1:0];
    p0_v_gradient <= plane_next[PB_V_GX +: 2 * UV_G_W];
  end

  always_ff @(posedge phase_clk[1]) begin
    p0_u_offset <= offsets_next[PB_U_P00 +: UV_P_W];
    p0_v_offset <= offsets_next[PB_V_P00 +: UV_P_W];
  end

  assign plane_data_p0 = {p0_v_offset, p0_v_gradient, p0_u_offset, p0_early};

  logic load_clk;

  rpu_clock_gate u_gate_load (
    .clk         (clk),
    .enable      (phase_enable[1] | phase_enable[2] | rst),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (rst) begin
      plane_load_p0 <= 1'b0;
    end else begin
      plane_load_p0 <= phase_enable[1] & c12.load;
    end
  end

endmodule
