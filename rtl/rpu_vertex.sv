// Vertex unit: takes the grid store's entries in order, loads a frame header into the active
// pose and turns a tile's CY+1 rows of six depth samples into tile-relative positions and
// depths. One multiplier takes the five products of a vertex on a fixed five-cycle schedule,
// so vertices start only on a five-cycle grid, and results go into a ring of two vertex
// rows whose slots setup frees one by one. The next entry's header and preamble overlap the
// last vertices of a tile, so a tile's first vertex can start 15 cycles after the last vertex
// of the tile before.
module rpu_vertex #(
  parameter int LANES = 16
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  input  logic              entry_available,
  output logic              read,
  output logic              read_odd,
  output logic [2:0]        read_word,
  output logic              read_done,
  input  logic [63:0]       read_data,

  output logic [11:0][48:0] ring_vertex,
  output logic [11:0]       ring_full,
  output logic [11:0]       ring_fill,
  input  logic [11:0]       ring_release,

  output logic              tile_valid,
  output logic [7:0]        tile_ratio,
  output logic              tile_last,
  output logic [2:0]        tile_wx_low,
  output logic [2:0]        tile_wy_low,
  input  logic              tile_take
);

  localparam int CY = (2 * LANES + 6) / 8 + 1;

  typedef enum logic [1:0] {
    MODE_IDLE     = 2'd0,
    MODE_HEADER   = 2'd1,
    MODE_TILE     = 2'd2,
    MODE_VERTICES = 2'd3
  } mode_t;

  typedef enum logic [3:0] {
    ISSUE_NONE  = 4'd0,
    ISSUE_W     = 4'd1,
    ISSUE_X     = 4'd2,
    ISSUE_Y     = 4'd3,
    ISSUE_XR    = 4'd4,
    ISSUE_YR    = 4'd5,
    ISSUE_SX    = 4'd6,
    ISSUE_SY    = 4'd7
  } issue_t;

  typedef enum logic [2:0] {
    CAPTURE_NONE = 3'd0,
    CAPTURE_POSE = 3'd1,
    CAPTURE_DESC = 3'd2,
    CAPTURE_ROWA = 3'd3,
    CAPTURE_ROWB = 3'd4
  } capture_t;

  // Shift right and saturate: only the kept bits go through the shifter, and the value
  // overflows when a bit other than the sign lies at or above shift + 16
  function automatic logic signed [16:0] shift_saturate17(logic signed [51:0] value,
                                                          logic [5:0] shift);
    logic signed [51:0] shifted;
    logic [5:0]         position;
    shifted = value >>> shift;
    position = '0;
    for (int bit_index = 0; bit_index < 51; bit_index++) begin
      if (value[bit_index] != value[51]) begin
        position = 6'(bit_index + 1);
      end
    end
    if (7'(position) > 7'(shift) + 7'd16) begin
      return value[51] ? -17'sd65536 : 17'sd65535;
    end
    return shifted[16:0];
  endfunction

  function automatic logic signed [15:0] saturate16(logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end
    if (value < -18'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // Control state
  mode_t      mode;
  logic [3:0] step;
  logic       header_expected;
  logic [2:0] vertex_phase;
  logic [2:0] column_next;
  logic [2:0] row_next;
  logic       parity_next;
  logic [2:0] column_current;
  logic [11:1] in_flight;
  logic       preamble_clear;
  logic       start;
  logic [3:0] target;
  logic       last_start;

  // A preamble may start five cycles after the last vertex, so that its products come after
  // that vertex's last use of the multiplier and product register
  assign preamble_clear = in_flight[4:1] == '0;
  assign target = parity_next ? 4'(column_next) + 4'd6 : 4'(column_next);
  assign start = (mode == MODE_VERTICES) & (vertex_phase == 3'd0) & ~ring_full[target];
  assign last_start = start & (column_next == 3'd5) & (row_next == 3'(CY));

  always_ff @(posedge clk) begin
    if (rst) begin
      vertex_phase <= '0;
      in_flight <= '0;
    end else begin
      vertex_phase <= (vertex_phase == 3'd4) ? 3'd0 : vertex_phase + 3'd1;
      in_flight <= {in_flight[10:1], start};
    end
  end

  logic header_end;
  logic preamble_end;
  logic counter_clk;

  assign header_end = (mode == MODE_HEADER) & (step == 4'd5);
  assign preamble_end = (mode == MODE_TILE) & (step == 4'd7);

  rpu_clock_gate u_gate_counter (
    .clk         (clk),
    .enable      (start | preamble_end | rst),
    .test_enable (test_enable),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (rst) begin
      column_next <= '0;
      row_next <= '0;
      parity_next <= 1'b0;
      column_current <= '0;
    end else if (preamble_end) begin
      column_next <= '0;
      row_next <= '0;
    end else begin
      column_current <= column_next;
      if (column_next == 3'd5) begin
        column_next <= '0;
        row_next <= row_next + 3'd1;
        parity_next <= ~parity_next;
      end else begin
        column_next <= column_next + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_IDLE;
      step <= '0;
      header_expected <= 1'b1;
    end else begin
      case (mode)
        MODE_IDLE: begin
          step <= '0;
          if (entry_available) begin
            if (header_expected) begin
              mode <= MODE_HEADER;
            end else if (~tile_valid & preamble_clear) begin
              mode <= MODE_TILE;
            end
          end
        end
        MODE_HEADER: begin
          if (header_end) begin
            step <= '0;
            header_expected <= 1'b0;
            if (entry_available & ~tile_valid) begin
              mode <= MODE_TILE;
            end else begin
              mode <= MODE_IDLE;
            end
          end else begin
            step <= step + 4'd1;
          end
        end
        MODE_TILE: begin
          step <= step + 4'd1;
          if (preamble_end) begin
            mode <= MODE_VERTICES;
          end
        end
        default: begin
          if (last_start) begin
            step <= '0;
            header_expected <= tile_last;
            if (tile_last & entry_available) begin
              mode <= MODE_HEADER;
            end else begin
              mode <= MODE_IDLE;
            end
          end
        end
      endcase
    end
  end

  assign read_done = header_end | last_start;

  // Grid store reads
  capture_t   capture;
  capture_t   capture_q;
  logic [2:0] capture_group;
  logic [2:0] row_following;
  logic [2:0] header_word;

  assign row_following = row_next + 3'd1;

  // A header can start in the cycle after a tile's last vertex starts, while that vertex
  // still needs m[0][3], m[1][3] and NEAR. The words that carry them (1, 3 and 5) are
  // therefore read last, and each lands just after its last use.
  always_comb begin
    case (step)
      4'd0: header_word = 3'd0;
      4'd1: header_word = 3'd2;
      4'd2: header_word = 3'd4;
      4'd3: header_word = 3'd1;
      4'd4: header_word = 3'd3;
      default: header_word = 3'd5;
    endcase
  end

  always_comb begin
    read = 1'b0;
    read_odd = 1'b0;
    read_word = '0;
    capture = CAPTURE_NONE;
    if (mode == MODE_HEADER) begin
      read = 1'b1;
      read_word = header_word;
      capture = CAPTURE_POSE;
    end
    if ((mode == MODE_TILE) & (step == 4'd0)) begin
      read = 1'b1;
      read_word = 3'd6;
      capture = CAPTURE_DESC;
    end
    if ((mode == MODE_TILE) & (step == 4'd1)) begin
      read = 1'b1;
      capture = CAPTURE_ROWA;
    end
    // Word B of a row is read as its first vertex starts, word A of the next row as the
    // fifth starts, each after the last vertex that needs the old word
    if (start & (column_next == 3'd0)) begin
      read = 1'b1;
      read_odd = row_next[0];
      read_word = {row_next[2:1], 1'b1};
      capture = CAPTURE_ROWB;
    end
    if (start & (column_next == 3'd4) & (row_next != 3'(CY))) begin
      read = 1'b1;
      read_odd = row_following[0];
      read_word = {row_following[2:1], 1'b0};
      capture = CAPTURE_ROWA;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_q <= CAPTURE_NONE;
    end else begin
      capture_q <= capture;
    end
  end

  always_ff @(posedge clk) begin
    capture_group <= read_word;
  end

  // Active pose and frame configuration
  logic signed [23:0] pose [12];
  logic        [7:0]  ratio;
  logic        [15:0] near;

  for (genvar group = 0; group < 6; group++) begin : g_pose
    logic pose_clk;

    rpu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((capture_q == CAPTURE_POSE) & (capture_group == 3'(group))),
      .test_enable (test_enable),
      .gated_clk   (pose_clk)
    );

    logic signed [23:0] entry_even;
    logic signed [23:0] entry_odd;

    always_ff @(posedge pose_clk) begin
      entry_even <= read_data[23:0];
      entry_odd <= read_data[55:32];
    end

    assign pose[2*group] = entry_even;
    assign pose[2*group+1] = entry_odd;

    if (group == 4) begin : g_ratio
      always_ff @(posedge pose_clk) begin
        ratio <= read_data[31:24];
      end
    end

    if (group == 5) begin : g_near
      always_ff @(posedge pose_clk) begin
        near <= {read_data[63:56], read_data[31:24]};
      end
    end
  end

  // Tile descriptor
  logic        desc_clk;
  logic [11:0] tile_x;
  logic [11:0] tile_y;
  logic [8:0]  window_column;
  logic [8:0]  window_row;

  rpu_clock_gate u_gate_desc (
    .clk         (clk),
    .enable      (capture_q == CAPTURE_DESC),
    .test_enable (test_enable),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    tile_x <= read_data[11:0];
    tile_y <= read_data[23:12];
    window_column <= read_data[35:27];
    window_row <= read_data[47:39];
    tile_ratio <= ratio;
    tile_last <= read_data[48];
    tile_wx_low <= read_data[26:24];
    tile_wy_low <= read_data[38:36];
  end

  // Tile position of the vertices in flight. The next descriptor arrives while the last
  // vertices of a tile still move to it, so they keep their own copy until the preamble ends.
  logic        vertex_tile_clk;
  logic [11:0] vertex_tile_x;
  logic [11:0] vertex_tile_y;

  rpu_clock_gate u_gate_vertex_tile (
    .clk         (clk),
    .enable      (preamble_end),
    .test_enable (test_enable),
    .gated_clk   (vertex_tile_clk)
  );

  always_ff @(posedge vertex_tile_clk) begin
    vertex_tile_x <= tile_x;
    vertex_tile_y <= tile_y;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_valid <= 1'b0;
    end else if (capture_q == CAPTURE_DESC) begin
      tile_valid <= 1'b1;
    end else if (tile_take) begin
      tile_valid <= 1'b0;
    end
  end

  // Depth samples of the current row
  logic        row_a_clk;
  logic        row_b_clk;
  logic [63:0] row_a;
  logic [31:0] row_b;

  rpu_clock_gate u_gate_row_a (
    .clk         (clk),
    .enable      (capture_q == CAPTURE_ROWA),
    .test_enable (test_enable),
    .gated_clk   (row_a_clk)
  );

  rpu_clock_gate u_gate_row_b (
    .clk         (clk),
    .enable      (capture_q == CAPTURE_ROWB),
    .test_enable (test_enable),
    .gated_clk   (row_b_clk)
  );

  always_ff @(posedge row_a_clk) begin
    row_a <= read_data;
  end

  always_ff @(posedge row_b_clk) begin
    row_b <= read_data[31:0];
  end

  logic [2:0]  sample_column;
  logic [15:0] sample;

  assign sample_column = start ? column_next : column_current;

  always_comb begin
    case (sample_column)
      3'd0: sample = row_a[15:0];
      3'd1: sample = row_a[31:16];
      3'd2: sample = row_a[47:32];
      3'd3: sample = row_a[63:48];
      3'd4: sample = row_b[15:0];
      default: sample = row_b[31:16];
    endcase
  end

  // Multiplier schedule. Operands are registered, so a product selected in cycle v is
  // completed in cycle v+2.
  issue_t     issue;
  issue_t     issue_q;
  issue_t     issue_qq;
  logic [1:0] origin_row;
  logic [1:0] origin_row_q;
  logic [1:0] origin_row_qq;
  logic [1:0] origin_row_qqq;
  logic       origin_sx_qqq;
  logic       origin_sy_qqq;

  // Origin terms of the W row first: a vertex issues W three cycles ahead of X and four
  // ahead of Y, so the first vertex can start right after the preamble's last issue
  always_comb begin
    case (step)
      4'd2, 4'd3: origin_row = 2'd2;
      4'd4, 4'd5: origin_row = 2'd0;
      default: origin_row = 2'd1;
    endcase
  end

  always_comb begin
    issue = ISSUE_NONE;
    if ((mode == MODE_TILE) & (step >= 4'd2) & (step <= 4'd7)) begin
      issue = step[0] ? ISSUE_SY : ISSUE_SX;
    end
    if (start) begin
      issue = ISSUE_W;
    end
    if (in_flight[3]) begin
      issue = ISSUE_X;
    end
    if (in_flight[4]) begin
      issue = ISSUE_Y;
    end
    if (in_flight[6]) begin
      issue = ISSUE_XR;
    end
    if (in_flight[7]) begin
      issue = ISSUE_YR;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_q <= ISSUE_NONE;
      issue_qq <= ISSUE_NONE;
      origin_sx_qqq <= 1'b0;
      origin_sy_qqq <= 1'b0;
    end else begin
      issue_q <= issue;
      issue_qq <= issue_q;
      origin_sx_qqq <= issue_qq == ISSUE_SX;
      origin_sy_qqq <= issue_qq == ISSUE_SY;
    end
  end

  always_ff @(posedge clk) begin
    origin_row_q <= origin_row;
    origin_row_qq <= origin_row_q;
    origin_row_qqq <= origin_row_qq;
  end

  // Coordinates and products
  logic signed [37:0] c_row [3];
  logic signed [37:0] c_now [3];
  logic signed [34:0] value_w;
  logic signed [34:0] value_x;
  logic signed [34:0] value_y;
  logic        [16:0] recip;
  logic        [5:0]  recip_length;
  logic signed [37:0] operand_a_next;
  logic signed [17:0] operand_b_next;
  logic signed [37:0] operand_a;
  logic signed [17:0] operand_b;
  logic        [55:0] mul_sum;
  logic        [55:0] mul_carry;
  logic               operand_clk;

  always_comb begin
    operand_a_next = '0;
    operand_b_next = '0;
    case (issue)
      ISSUE_W: begin
        operand_a_next = c_now[2];
        operand_b_next = {2'b00, sample};
      end
      ISSUE_X: begin
        operand_a_next = c_now[0];
        operand_b_next = {2'b00, sample};
      end
      ISSUE_Y: begin
        operand_a_next = c_now[1];
        operand_b_next = {2'b00, sample};
      end
      ISSUE_XR: begin
        operand_a_next = 38'(value_x);
        operand_b_next = {1'b0, recip};
      end
      ISSUE_YR: begin
        operand_a_next = 38'(value_y);
        operand_b_next = {1'b0, recip};
      end
      ISSUE_SX: begin
        operand_a_next = 38'(pose[4*origin_row]);
        operand_b_next = {6'd0, window_column, 3'd0};
      end
      ISSUE_SY: begin
        operand_a_next = 38'(pose[4*origin_row+1]);
        operand_b_next = {6'd0, window_row, 3'd0};
      end
      default: begin
      end
    endcase
  end

  rpu_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (issue != ISSUE_NONE),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= operand_a_next;
    operand_b <= operand_b_next;
  end

  rpu_multiplier #(
    .A_W (38),
    .B_W (18)
  ) u_multiplier (
    .clk         (clk),
    .enable      (issue_q != ISSUE_NONE),
    .test_enable (test_enable),
    .a           (operand_a),
    .b           (operand_b),
    .negate      (1'b0),
    .sum         (mul_sum),
    .carry       (mul_carry)
  );

  // Product completion: the term added depends on what was issued
  logic [55:0] addend;
  logic [55:0] total;

  always_comb begin
    addend = '0;
    case (issue_qq)
      ISSUE_W: addend = 56'($signed({pose[11], 16'd0}));
      ISSUE_X: addend = 56'($signed({pose[3], 16'd0}));
      ISSUE_Y: addend = 56'($signed({pose[7], 16'd0}));
      ISSUE_SX: addend = 56'(pose[4*origin_row_qq+2]);
      default: begin
      end
    endcase
  end

  assign total = mul_sum + mul_carry + addend;

  // Product register: screen products, and the origin terms of the preamble
  logic               product_clk;
  logic signed [51:0] product;

  rpu_clock_gate u_gate_product (
    .clk         (clk),
    .enable      ((issue_qq == ISSUE_XR) | (issue_qq == ISSUE_YR) | (issue_qq == ISSUE_SX)
                  | (issue_qq == ISSUE_SY)),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= total[51:0];
  end

  // Coordinate registers: the origin from the preamble, then a step of 8 m[r][0] a vertex
  // and 8 m[r][1] a row
  for (genvar r = 0; r < 3; r++) begin : g_coordinate
    localparam issue_t USE = (r == 0) ? ISSUE_X : ((r == 1) ? ISSUE_Y : ISSUE_W);

    logic               step_now;
    logic               row_end;
    logic               origin_sx;
    logic               origin_sy;
    logic signed [37:0] row_step;
    logic signed [37:0] column_step;
    logic signed [37:0] next_row;
    logic               row_clk;
    logic               now_clk;
    logic signed [37:0] row_value;
    logic signed [37:0] now_value;

    assign step_now = issue == USE;
    assign row_end = ((r == 2) ? column_next : column_current) == 3'd5;
    assign origin_sx = origin_sx_qqq & (origin_row_qqq == 2'(r));
    assign origin_sy = origin_sy_qqq & (origin_row_qqq == 2'(r));
    assign row_step = origin_sy ? product[37:0] : 38'($signed({pose[4*r+1], 3'd0}));
    assign column_step = 38'($signed({pose[4*r], 3'd0}));
    assign next_row = c_row[r] + row_step;

    rpu_clock_gate u_gate_row (
      .clk         (clk),
      .enable      (origin_sx | origin_sy | (step_now & row_end)),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    rpu_clock_gate u_gate_now (
      .clk         (clk),
      .enable      (origin_sy | step_now),
      .test_enable (test_enable),
      .gated_clk   (now_clk)
    );

    always_ff @(posedge row_clk) begin
      row_value <= origin_sx ? product[37:0] : next_row;
    end

    always_ff @(posedge now_clk) begin
      now_value <= (origin_sy | row_end) ? next_row : now_value + column_step;
    end

    assign c_row[r] = row_value;
    assign c_now[r] = now_value;
  end

  // Depth term, then the reciprocal of W
  logic        w_clk;
  logic        x_clk;
  logic        y_clk;
  logic [15:0] near_limit;

  assign near_limit = (near == 16'd0) ? 16'd1 : near;

  rpu_clock_gate u_gate_w (
    .clk         (clk),
    .enable      (issue_qq == ISSUE_W),
    .test_enable (test_enable),
    .gated_clk   (w_clk)
  );

  rpu_clock_gate u_gate_x (
    .clk         (clk),
    .enable      (issue_qq == ISSUE_X),
    .test_enable (test_enable),
    .gated_clk   (x_clk)
  );

  rpu_clock_gate u_gate_y (
    .clk         (clk),
    .enable      (issue_qq == ISSUE_Y),
    .test_enable (test_enable),
    .gated_clk   (y_clk)
  );

  always_ff @(posedge w_clk) begin
    value_w <= total[54:20];
  end

  always_ff @(posedge x_clk) begin
    value_x <= total[54:20];
  end

  always_ff @(posedge y_clk) begin
    value_y <= total[54:20];
  end

  logic [17:0] recip_mul_a;
  logic [17:0] recip_mul_b;
  logic [35:0] recip_mul_sum;
  logic [35:0] recip_mul_carry;

  rpu_recip u_recip (
    .clk              (clk),
    .test_enable      (test_enable),
    .enable_normalize (in_flight[3]),
    .enable_product   (in_flight[4]),
    .enable_final     (in_flight[5]),
    .value            (value_w[33:0]),
    .mul_a            (recip_mul_a),
    .mul_b            (recip_mul_b),
    .mul_b_next       (),
    .mul_sum          (recip_mul_sum),
    .mul_carry        (recip_mul_carry),
    .recip            (recip),
    .recip_next       (),
    .length           (recip_length)
  );

  rpu_multiplier #(
    .A_W (18),
    .B_W (18)
  ) u_recip_multiplier (
    .clk         (clk),
    .enable      (in_flight[4]),
    .test_enable (test_enable),
    .a           (recip_mul_a),
    .b           (recip_mul_b),
    .negate      (1'b0),
    .sum         (recip_mul_sum),
    .carry       (recip_mul_carry)
  );

  // Depth and validity, kept to the ring write
  logic        depth_clk;
  logic [15:0] depth;
  logic        depth_valid;

  rpu_clock_gate u_gate_depth (
    .clk         (clk),
    .enable      (in_flight[7]),
    .test_enable (test_enable),
    .gated_clk   (depth_clk)
  );

  always_ff @(posedge depth_clk) begin
    depth_valid <= value_w >= 35'($signed({1'b0, near_limit}));
    depth <= (value_w > 35'sd65535) ? 16'hFFFF : value_w[15:0];
  end

  // Screen position: shift and clamp, then move to the tile
  logic               screen_clk;
  logic signed [16:0] screen;
  logic signed [15:0] relative;
  logic               relative_clk;
  logic signed [15:0] relative_x;

  rpu_clock_gate u_gate_screen (
    .clk         (clk),
    .enable      (in_flight[9] | in_flight[10]),
    .test_enable (test_enable),
    .gated_clk   (screen_clk)
  );

  always_ff @(posedge screen_clk) begin
    screen <= shift_saturate17(product, recip_length + 6'd11);
  end

  // The tile coordinate is picked a cycle ahead, x then y, to keep the select off the path
  // into the ring
  logic        tile_term_clk;
  logic [11:0] tile_term;

  rpu_clock_gate u_gate_tile_term (
    .clk         (clk),
    .enable      (in_flight[9] | in_flight[10]),
    .test_enable (test_enable),
    .gated_clk   (tile_term_clk)
  );

  always_ff @(posedge tile_term_clk) begin
    tile_term <= in_flight[9] ? vertex_tile_x : vertex_tile_y;
  end

  assign relative = saturate16(18'(screen) - 18'($signed({2'b00, tile_term, 4'd0})));

  rpu_clock_gate u_gate_relative (
    .clk         (clk),
    .enable      (in_flight[10]),
    .test_enable (test_enable),
    .gated_clk   (relative_clk)
  );

  always_ff @(posedge relative_clk) begin
    relative_x <= relative;
  end

  // Ring of two vertex rows, written in production order
  logic [2:0]  write_column;
  logic        write_parity;
  logic [3:0]  write_slot;
  logic        write_clk;

  assign write_slot = write_parity ? 4'(write_column) + 4'd6 : 4'(write_column);

  rpu_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (in_flight[11] | rst),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_column <= '0;
      write_parity <= 1'b0;
    end else if (write_column == 3'd5) begin
      write_column <= '0;
      write_parity <= ~write_parity;
    end else begin
      write_column <= write_column + 3'd1;
    end
  end

  for (genvar slot = 0; slot < 12; slot++) begin : g_ring
    logic        slot_clk;
    logic [48:0] stored;

    assign ring_fill[slot] = in_flight[11] & (write_slot == 4'(slot));

    rpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (ring_fill[slot]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= {depth_valid, depth, relative, relative_x};
    end

    assign ring_vertex[slot] = stored;

    always_ff @(posedge clk) begin
      if (rst) begin
        ring_full[slot] <= 1'b0;
      end else begin
        ring_full[slot] <= (ring_full[slot] | ring_fill[slot]) & ~ring_release[slot];
      end
    end
  end

  // Starts keep to the five-cycle grid that the multiplier schedule relies on
  a_start_grid: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
    !(start && (|in_flight[4:1])));

  // The next entry never changes what a vertex in flight still uses: the multiplier and
  // product register, the pose words of its offsets and NEAR, and its tile position
  a_preamble_products: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
    !((mode == MODE_TILE) && (step >= 4'd2) && (start || (|in_flight[7:1]))));

  a_pose_in_use: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
    !((capture_q == CAPTURE_POSE)
      && (((capture_group == 3'd1) && (start || (|in_flight[4:1])))
          || ((capture_group == 3'd3) && (start || (|in_flight[5:1])))
          || ((capture_group == 3'd5) && (start || (|in_flight[6:1]))))));

  a_tile_in_use: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
    !(preamble_end && (start || (|in_flight[9:1]))));

  // Assertions start after the first reset, since the state before it is arbitrary
  logic reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
  end

endmodule
