// Triangle setup: one triangle a four-cycle slot, from the vertex ring into the plane
// register P0, eleven cycles after the triangle is fetched at phase 0 of its slot.
// Five 18x18 multipliers and one 35x18 multiplier take every product, each unit used once a
// phase by a fixed step of the pipeline, and each register group is written at a fixed
// phase, so a value lives four cycles unless it is copied on. A register's suffix is the
// cycle, counted from the fetch, at whose end it is written (area_2, c8).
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

  // Shift right and saturate: only the kept bits go through the shifter, and the value
  // overflows when a bit other than the sign lies at or above shift + width - 1
  function automatic logic [5:0] top_difference(logic [51:0] value);
    logic [5:0] position;
    position = '0;
    for (int bit_index = 0; bit_index < 51; bit_index++) begin
      if (value[bit_index] != value[51]) begin
        position = 6'(bit_index + 1);
      end
    end
    return position;
  endfunction

  function automatic logic signed [23:0] shift_saturate24(logic signed [51:0] value,
                                                          logic [5:0] shift);
    logic signed [51:0] shifted;
    shifted = value >>> shift;
    if (7'(top_difference(value)) > 7'(shift) + 7'd23) begin
      return value[51] ? -24'sd8388608 : 24'sd8388607;
    end
    return shifted[23:0];
  endfunction

  function automatic logic signed [17:0] shift_saturate18(logic signed [51:0] value,
                                                          logic [5:0] shift);
    logic signed [51:0] shifted;
    shifted = value >>> shift;
    if (7'(top_difference(value)) > 7'(shift) + 7'd17) begin
      return value[51] ? -18'sd131072 : 18'sd131071;
    end
    return shifted[17:0];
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

  // A register group written at one phase, held by the stall. The phase is kept here once
  // more, one-hot, so that the multiplier operand selects come straight from flip-flops.
  logic [3:0] phase_hot;
  logic [3:0] phase_enable;
  logic [3:0] phase_clk;
  logic       phase_hot_clk;

  rpu_clock_gate u_gate_phase (
    .clk         (clk),
    .enable      (~stall | rst),
    .test_enable (test_enable),
    .gated_clk   (phase_hot_clk)
  );

  always_ff @(posedge phase_hot_clk) begin
    if (rst) begin
      phase_hot <= 4'b0001;
    end else begin
      phase_hot <= {phase_hot[2:0], phase_hot[3]};
    end
  end

  // The one-hot phase follows the sequencer's, and a slot is never freed while it is being
  // filled. Readiness looks at filled slots only, a cycle late, to keep the fill off the
  // path into the stall register.
  a_phase: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
    phase_hot == (4'b0001 << phase));

  a_fill_release: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
    !(|(ring_fill & ring_release)));

  for (genvar p = 0; p < 4; p++) begin : g_phase
    assign phase_enable[p] = ~stall & phase_hot[p];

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

  assign slot_upper_left = 4'(cell_column) + (upper ? 4'd6 : 4'd0);
  assign slot_upper_right = slot_upper_left + 4'd1;
  assign slot_lower_left = 4'(cell_column) + (upper ? 4'd0 : 4'd6);
  assign slot_lower_right = slot_lower_left + 4'd1;
  assign slot_v0 = half ? slot_upper_right : slot_upper_left;
  assign slot_v1 = half ? slot_lower_right : slot_upper_right;
  assign slot_v2 = slot_lower_left;

  assign fetch_ready = ring_full[slot_v0] & ring_full[slot_v1] & ring_full[slot_v2];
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

  logic signed [16:0] a_next [3];
  logic signed [16:0] b_next [3];

  assign a_next[0] = 17'(v_y[1]) - 17'(v_y[2]);
  assign a_next[1] = 17'(v_y[2]) - 17'(v_y[0]);
  assign a_next[2] = 17'(v_y[0]) - 17'(v_y[1]);
  assign b_next[0] = 17'(v_x[2]) - 17'(v_x[1]);
  assign b_next[1] = 17'(v_x[0]) - 17'(v_x[2]);
  assign b_next[2] = 17'(v_x[1]) - 17'(v_x[0]);

  always_ff @(posedge phase_clk[0]) begin
    a_0 <= a_next;
    b_0 <= b_next;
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

  // Top-left test of each edge before the swap, for both signs
  logic [2:0] top_left_0;
  logic [2:0] top_left_negated_0;

  always_ff @(posedge phase_clk[0]) begin
    for (int e = 0; e < 3; e++) begin
      top_left_0[e] <= (a_next[e] > 17'sd0) | ((a_next[e] == 17'sd0) & (b_next[e] > 17'sd0));
      top_left_negated_0[e] <= (a_next[e] < 17'sd0) | ((a_next[e] == 17'sd0) & (b_next[e] < 17'sd0));
    end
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

  // Cycle 2: area, nx of depth, stretch test
  logic signed [33:0] area_2;
  logic               swap_2;
  logic               zero_2;
  logic signed [34:0] nxz_2;
  logic               stretched_2;
  logic [35:0]        area_sum;
  logic [33:0]        area_magnitude;

  assign area_sum = n_sum[0] + n_carry[0] + ~n_sum[1] + ~n_carry[1] + 36'd2;
  assign area_magnitude = 34'((area_2 ^ {34{swap_2}}) + 34'(swap_2));

  always_ff @(posedge phase_clk[2]) begin
    area_2 <= area_sum[33:0];
    swap_2 <= area_sum[35];
    zero_2 <= area_sum == '0;
    nxz_2 <= 35'(n_sum[2] + n_carry[2] + n_sum[3] + n_carry[3]);
    stretched_2 <= {4'd0, zmax_0, 4'd0} > 24'(n_sum[4] + n_carry[4]);
  end

  // Cycle 3: first half of ny of depth
  logic signed [34:0] nyz_3;

  always_ff @(posedge phase_clk[3]) begin
    nyz_3 <= 35'(n_sum[4] + n_carry[4]);
  end

  // Reciprocal of the area, its product on narrow unit 4
  logic [17:0] recip_a;
  logic [17:0] recip_b;
  logic [17:0] recip_b_next;
  logic [16:0] recip;
  logic [16:0] recip_next;
  logic [5:0]  recip_length;

  rpu_recip u_recip (
    .clk              (clk),
    .test_enable      (test_enable),
    .enable_normalize (phase_enable[3]),
    .enable_product   (phase_enable[0]),
    .enable_final     (phase_enable[1]),
    .value            (area_magnitude),
    .mul_a            (recip_a),
    .mul_b            (recip_b),
    .mul_b_next       (recip_b_next),
    .mul_sum          (n_sum[4]),
    .mul_carry        (n_carry[4]),
    .recip            (recip),
    .recip_next       (recip_next),
    .length           (recip_length)
  );

  // Cycle 4: final edges from the products of cycle 3, ny of depth, triangle flags.
  // Edge e' takes source edge (0, 2, 1) with its sign flipped when the vertices swap. The
  // pre-fold values of edges 1 and 2 at the first pixel centre are S1 = N0 + N1 and
  // S2 = N2 + N3. The top-left fold subtracts one on edges that are neither top nor left;
  // every negation is an inversion plus one, counted in the constant.
  logic signed [34:0] nyz_4;
  logic signed [16:0] edge_a_4 [3];
  logic signed [16:0] edge_b_4 [3];
  logic signed [32:0] edge_e_4 [1:2];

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
    logic       far_column;
    logic       far_row;

    if (z0_far_0) begin
      far = 2'd0;
    end else if (swap_2) begin
      far = z2_ge_0 ? 2'd2 : 2'd1;
    end else begin
      far = z1_ge_0 ? 2'd1 : 2'd2;
    end
    // Vertex columns and rows: half 0 (0,0) (1,0) (0,1), half 1 (1,0) (1,1) (0,1)
    far_column = (far == 2'd1) | ((far == 2'd0) & half_0);
    far_row = (far == 2'd2) | ((far == 2'd1) & half_0);

    c4_next.npx = npx_0;
    c4_next.npy = npy_0;
    c4_next.zq0 = zq0_0;
    c4_next.ru0 = ru_base_0 + (half_0 ? 7'sd8 : 7'sd0);
    c4_next.rv0 = rv_base_0;
    c4_next.ru_far = ru_base_0 + (far_column ? 7'sd8 : 7'sd0);
    c4_next.rv_far = rv_base_0 + (far_row ? 7'sd8 : 7'sd0);
    c4_next.stretched = stretched_2;
    c4_next.valid = used_0 & ~cull_0 & ~zero_2;
    c4_next.first = first_0;
    c4_next.load = load_0;
    c4_next.half = half_0;
    c4_next.swap = swap_2;
  end

  logic signed [16:0] edge_a_next [3];
  logic signed [16:0] edge_b_next [3];
  logic signed [32:0] edge_e_next [1:2];
  logic [2:0]         fold_next;

  logic [35:0] pre_fold_1;
  logic [35:0] pre_fold_2;
  logic [35:0] flip;

  assign flip = {36{swap_2}};
  assign pre_fold_1 = (n_sum[0] ^ flip) + (n_carry[0] ^ flip) + (n_sum[1] ^ flip) + (n_carry[1] ^ flip)
                    + (swap_2 ? 36'd4 : 36'd0);
  assign pre_fold_2 = (n_sum[2] ^ flip) + (n_carry[2] ^ flip) + (n_sum[3] ^ flip) + (n_carry[3] ^ flip)
                    + (swap_2 ? 36'd4 : 36'd0);

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      logic [1:0] from;
      from = (e == 0) ? 2'd0 : ((swap_2 ^ (e == 2)) ? 2'd2 : 2'd1);
      edge_a_next[e] = swap_2 ? -a_0[from] : a_0[from];
      edge_b_next[e] = swap_2 ? -b_0[from] : b_0[from];
      fold_next[e] = swap_2 ? ~top_left_negated_0[from] : ~top_left_0[from];
    end
  end

  assign edge_e_next[1] = 33'((swap_2 ? pre_fold_2 : pre_fold_1) - 36'(fold_next[1]));
  assign edge_e_next[2] = 33'((swap_2 ? pre_fold_1 : pre_fold_2) - 36'(fold_next[2]));

  // Edge 0 follows a cycle later from the other two. Before the folds the three edge values
  // add up to the area, which after the swap is its magnitude. The bus takes bits 32:4 of
  // each E00, so edge 0 registers only those.
  logic [2:0]                 fold_4;
  logic signed [EDGE_E_W-1:0] edge_e0_5;

  always_ff @(posedge phase_clk[1]) begin
    edge_e0_5 <= EDGE_E_W'((36'(area_magnitude) - 36'(edge_e_4[1]) - 36'(edge_e_4[2])
                            - 36'(fold_4[0]) - 36'(fold_4[1]) - 36'(fold_4[2])) >> 4);
  end

  // Edges of the u and v gradients: edge 1 (half 0) or 2 (half 1) for u, edge 2 or 0 for v,
  // before the swap; half 1 changes their sign at the multiplier
  logic signed [16:0] uv_edge_next [4];
  logic signed [16:0] uv_edge_4 [4];

  always_comb begin
    if (~half_0) begin
      uv_edge_next[0] = swap_2 ? edge_a_next[2] : edge_a_next[1];
      uv_edge_next[1] = swap_2 ? edge_b_next[2] : edge_b_next[1];
      uv_edge_next[2] = swap_2 ? edge_a_next[1] : edge_a_next[2];
      uv_edge_next[3] = swap_2 ? edge_b_next[1] : edge_b_next[2];
    end else begin
      uv_edge_next[0] = swap_2 ? edge_a_next[1] : edge_a_next[2];
      uv_edge_next[1] = swap_2 ? edge_b_next[1] : edge_b_next[2];
      uv_edge_next[2] = edge_a_next[0];
      uv_edge_next[3] = edge_b_next[0];
    end
  end

  always_ff @(posedge phase_clk[0]) begin
    uv_edge_4 <= uv_edge_next;
    edge_a_4 <= edge_a_next;
    edge_b_4 <= edge_b_next;
    edge_e_4 <= edge_e_next;
    fold_4 <= fold_next;
    nyz_4 <= nyz_3 + 35'(n_sum[4] + n_carry[4]);
    c4 <= c4_next;
  end

  // Cycles 7 and 8: gradients
  logic signed [23:0] gzx_7;
  logic signed [17:0] gux_7;
  logic signed [17:0] guy_7;
  logic signed [17:0] gvx_7;
  logic signed [17:0] gvy_7;
  logic signed [23:0] gzy_8;
  logic [5:0]         shift_z;
  logic [5:0]         shift_uv;
  logic signed [23:0] depth_gradient;

  assign shift_z = recip_length + 6'd3;
  assign shift_uv = recip_length + 6'd1;

  function automatic logic signed [17:0] uv_gradient(logic [35:0] sum, logic [35:0] carry,
                                                     logic [5:0] shift);
    logic signed [38:0] scaled;
    scaled = {36'(sum + carry), 3'd0};
    return shift_saturate18(52'(scaled), shift);
  endfunction

  always_comb begin
    logic signed [51:0] product;
    product = 52'(w_sum + w_carry);
    depth_gradient = shift_saturate24(product, shift_z);
  end

  always_ff @(posedge phase_clk[3]) begin
    gzx_7 <= depth_gradient;
    gux_7 <= uv_gradient(n_sum[0], n_carry[0], shift_uv);
    guy_7 <= uv_gradient(n_sum[1], n_carry[1], shift_uv);
    gvx_7 <= uv_gradient(n_sum[2], n_carry[2], shift_uv);
    gvy_7 <= uv_gradient(n_sum[3], n_carry[3], shift_uv);
  end

  // Cycle 8: depth gradient y, and what the offsets still need
  typedef struct packed {
    logic signed [16:0] npy;
    logic        [15:0] zq0;
    logic signed [6:0]  ru0;
    logic signed [6:0]  rv0;
    logic signed [6:0]  ru_far;
    logic signed [6:0]  rv_far;
    logic               stretched;
    logic               valid;
    logic               load;
  } late_t;

  late_t c8;

  always_ff @(posedge phase_clk[0]) begin
    gzy_8 <= depth_gradient;
    c8 <= '{npy: c4.npy, zq0: c4.zq0, ru0: c4.ru0, rv0: c4.rv0, ru_far: c4.ru_far,
            rv_far: c4.rv_far, stretched: c4.stretched, valid: c4.valid, load: c4.load};
  end

  // Cycle 9: first half of the depth offset
  logic signed [41:0] pzx_9;

  always_ff @(posedge phase_clk[1]) begin
    pzx_9 <= 42'(w_sum + w_carry);
  end

  // Multiplier operands by phase. The b operand of each unit, with its sign control, is
  // loaded a cycle ahead so that its Booth digits start from flip-flops; a source that is
  // itself written in that cycle is taken at its input (a_next, recip_next).
  function automatic logic [17:0] pick_a(logic [3:0] hot, logic [17:0] at0, logic [17:0] at1,
                                         logic [17:0] at2, logic [17:0] at3);
    return ({18{hot[0]}} & at0) | ({18{hot[1]}} & at1) | ({18{hot[2]}} & at2) | ({18{hot[3]}} & at3);
  endfunction

  function automatic logic [18:0] pick_b(logic [3:0] hot, logic [18:0] for0, logic [18:0] for1,
                                         logic [18:0] for2, logic [18:0] for3);
    // hot is the phase now; the operand loaded is for the phase after it
    return ({19{hot[3]}} & for0) | ({19{hot[0]}} & for1) | ({19{hot[1]}} & for2) | ({19{hot[2]}} & for3);
  endfunction

  logic [7:0]  ratio_now;
  logic [18:0] b_preload [6];
  logic [18:0] b_loaded [6];

  assign ratio_now = first_fetch ? tile_ratio : ratio;

  // Narrow units: cycle 1 area, nx of depth and the stretch test; cycle 2 the first half of
  // ny of depth; cycle 3 edges 1 and 2 at the first pixel centre and the second half of ny;
  // cycle 4 the reciprocal; cycle 6 the u and v gradients; cycle 8 the u and v offsets.
  // The wide unit: cycles 6 and 7 the depth gradients, cycles 8 and 9 the depth offset.
  assign n_a[0] = pick_a(phase_hot, gux_7, 18'(a_0[1]), 18'(uv_edge_4[0]), 18'(a_0[1]));
  assign n_a[1] = pick_a(phase_hot, guy_7, 18'(a_0[2]), 18'(uv_edge_4[1]), 18'(b_0[1]));
  assign n_a[2] = pick_a(phase_hot, gvx_7, 18'(dz1_0), 18'(uv_edge_4[2]), 18'(a_0[2]));
  assign n_a[3] = pick_a(phase_hot, gvy_7, 18'(dz2_0), 18'(uv_edge_4[3]), 18'(b_0[2]));
  assign n_a[4] = pick_a(phase_hot, recip_a, {2'b00, zmin_0}, 18'(dz1_0), 18'(dz2_0));
  assign w_a = ({35{phase_hot[2]}} & nxz_2) | ({35{phase_hot[3]}} & nyz_4)
             | ({35{phase_hot[0]}} & 35'(gzx_7)) | ({35{phase_hot[1]}} & 35'(gzy_8));

  assign b_preload[0] = pick_b(phase_hot, {1'b0, 18'(c4.npx)}, {1'b0, 18'(b_next[2])},
                               {c4.half, 1'b0, recip_next}, {1'b0, 18'(npx_0)});
  assign b_preload[1] = pick_b(phase_hot, {1'b0, 18'(c4.npy)}, {1'b0, 18'(b_next[1])},
                               {c4.half, 1'b0, recip_next}, {1'b0, 18'(npy_0)});
  assign b_preload[2] = pick_b(phase_hot, {1'b0, 18'(c4.npx)}, {1'b0, 18'(a_next[1])},
                               {c4.half, 1'b0, recip_next}, {1'b0, 18'(npx_0)});
  assign b_preload[3] = pick_b(phase_hot, {1'b0, 18'(c4.npy)}, {1'b0, 18'(a_next[2])},
                               {c4.half, 1'b0, recip_next}, {1'b0, 18'(npy_0)});
  assign b_preload[4] = pick_b(phase_hot, {1'b0, recip_b_next}, {11'd0, ratio_now},
                               {1'b0, 18'(b_0[1])}, {1'b0, 18'(b_0[2])});
  assign b_preload[5] = pick_b(phase_hot, {1'b0, 18'(c4.npx)}, {1'b0, 18'(c4.npy)},
                               {c4.swap, 1'b0, recip_next}, {c4.swap, 1'b0, recip});

  logic operand_clk;

  rpu_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    b_loaded <= b_preload;
  end

  always_comb begin
    for (int unit = 0; unit < 5; unit++) begin
      n_b[unit] = b_loaded[unit][17:0];
      n_negate[unit] = b_loaded[unit][18];
    end
  end

  assign w_b = b_loaded[5][17:0];
  assign w_negate = b_loaded[5][18];

  // Plane register P0: flags, edges and most gradients in cycle 8, the depth gradient y in
  // cycle 9, the offsets in cycle 10, and the word goes out in cycle 11. A null triangle is
  // all zero but its first flag.
  logic [PLANE_W-1:0] early_next;
  logic [PLANE_W-1:0] late_next;

  always_comb begin
    early_next = '0;
    early_next[PB_FIRST] = c4.first;
    if (c4.valid) begin
      early_next[PB_VALID] = 1'b1;
      early_next[PB_STRETCHED] = c4.stretched;
      for (int e = 0; e < 3; e++) begin
        early_next[PB_EDGE0 + PB_EDGE_STRIDE * e + PB_EDGE_A +: EDGE_AB_W] = edge_a_4[e];
        early_next[PB_EDGE0 + PB_EDGE_STRIDE * e + PB_EDGE_B +: EDGE_AB_W] = edge_b_4[e];
      end
      early_next[PB_EDGE0 + PB_EDGE_E00 +: EDGE_E_W] = edge_e0_5;
      early_next[PB_EDGE0 + PB_EDGE_STRIDE + PB_EDGE_E00 +: EDGE_E_W] = edge_e_4[1][32:4];
      early_next[PB_EDGE0 + 2 * PB_EDGE_STRIDE + PB_EDGE_E00 +: EDGE_E_W] = edge_e_4[2][32:4];
      early_next[PB_Z_GX +: Z_G_W] = gzx_7;
      if (~c4.stretched) begin
        early_next[PB_U_GX +: UV_G_W] = gux_7;
        early_next[PB_U_GY +: UV_G_W] = guy_7;
        early_next[PB_V_GX +: UV_G_W] = gvx_7;
        early_next[PB_V_GY +: UV_G_W] = gvy_7;
      end
    end
  end

  // Cycle 9: u and v offsets before the clamp
  logic signed [35:0] u_offset_9;
  logic signed [35:0] v_offset_9;

  always_ff @(posedge phase_clk[1]) begin
    u_offset_9 <= 36'(n_sum[0] + n_carry[0] + n_sum[1] + n_carry[1]) + 36'($signed({c8.ru0, 14'd0}));
    v_offset_9 <= 36'(n_sum[2] + n_carry[2] + n_sum[3] + n_carry[3]) + 36'($signed({c8.rv0, 14'd0}));
  end

  always_comb begin
    logic signed [43:0] z_offset;

    z_offset = 44'(pzx_9) + 44'(w_sum + w_carry) + 44'({c8.zq0, 12'd0});
    late_next = '0;
    if (c8.valid) begin
      late_next[PB_Z_P00 +: Z_P_W] = saturate28(z_offset >>> 4);
      if (c8.stretched) begin
        late_next[PB_U_P00 +: UV_P_W] = 22'($signed({c8.ru_far, 10'd0}));
        late_next[PB_V_P00 +: UV_P_W] = 22'($signed({c8.rv_far, 10'd0}));
      end else begin
        late_next[PB_U_P00 +: UV_P_W] = saturate22(u_offset_9 >>> 4);
        late_next[PB_V_P00 +: UV_P_W] = saturate22(v_offset_9 >>> 4);
      end
    end
  end

  // P0 registers by the cycle they are written in
  localparam int LOW_W = PB_Z_GY;

  logic [LOW_W-1:0]      p0_low;
  logic [Z_G_W-1:0]      p0_z_gy;
  logic [Z_P_W-1:0]      p0_z_p00;
  logic [2*UV_G_W-1:0]   p0_u_gradient;
  logic [UV_P_W-1:0]     p0_u_p00;
  logic [2*UV_G_W-1:0]   p0_v_gradient;
  logic [UV_P_W-1:0]     p0_v_p00;

  always_ff @(posedge phase_clk[0]) begin
    p0_low <= early_next[LOW_W-1:0];
    p0_u_gradient <= early_next[PB_U_GX +: 2 * UV_G_W];
    p0_v_gradient <= early_next[PB_V_GX +: 2 * UV_G_W];
  end

  always_ff @(posedge phase_clk[1]) begin
    p0_z_gy <= c8.valid ? gzy_8 : '0;
  end

  always_ff @(posedge phase_clk[2]) begin
    p0_z_p00 <= late_next[PB_Z_P00 +: Z_P_W];
    p0_u_p00 <= late_next[PB_U_P00 +: UV_P_W];
    p0_v_p00 <= late_next[PB_V_P00 +: UV_P_W];
  end

  assign plane_data_p0 = {p0_v_p00, p0_v_gradient, p0_u_p00, p0_u_gradient, p0_z_p00, p0_z_gy,
                          p0_low};

  logic load_clk;

  rpu_clock_gate u_gate_load (
    .clk         (clk),
    .enable      (phase_enable[2] | phase_enable[3] | rst),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (rst) begin
      plane_load_p0 <= 1'b0;
    end else begin
      plane_load_p0 <= phase_enable[2] & c8.load;
    end
  end

  // Assertions start after the first reset, since the state before it is arbitrary
  logic reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
  end

endmodule
