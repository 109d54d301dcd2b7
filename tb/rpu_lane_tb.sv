// Self-checking testbench of one raster lane against the model's lane cases

timeunit 1ns;
timeprecision 1ps;

module rpu_lane_tb;

  import rpu_pkg::*;

  localparam int LANES = 16;
  localparam int SLOTS = 4 * LANES;
  localparam int TILE_CYCLES = 4 * SLOTS;
  localparam int MAX_TILES = 24;
  localparam int DIRECTED_TILES = 10;
  localparam int RESET_READS = 24;
  localparam int MAX_WORDS = MAX_TILES * SLOTS;
  localparam int NULL_TILE = -1;
  localparam int RESET_BANK = -2;
  localparam int STALL_PERCENT = 30;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int MAX_REPORTS = 10;

  logic             core_clk;
  logic             core_rst_n;
  logic [3:0]       lane_row;
  logic             stall;
  logic             plane_load;
  logic [PLANE_W-1:0] plane_data;
  logic [3:0]       read_col;
  logic [10:0]      read_u;
  logic [10:0]      read_v;
  logic [1:0]       read_state;
  logic             scan_en;
  logic [1:0]       scan_in;
  logic [1:0]       scan_out;

  rpu_lane dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .lane_row   (lane_row),
    .stall      (stall),
    .plane_load (plane_load),
    .plane_data (plane_data),
    .read_col   (read_col),
    .read_u     (read_u),
    .read_v     (read_v),
    .read_state (read_state),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clock
  real period_ns;

  // A forced timescale of 1ns/1ns would round the half period to zero.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    core_clk = 1'b0;
    forever begin
      /* verilator lint_off ZERODLY */
      #(period_ns / 2.0 * 1ns);
      /* verilator lint_on ZERODLY */
      if ($realtime == 0.0) begin
        $display("BENCH FAIL clock period %f ns rounds to zero at this time precision", period_ns);
        $error("time precision");
        $finish;
      end
      core_clk = ~core_clk;
    end
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    $display("BENCH FAIL watchdog after %0d cycles", WATCHDOG_CYCLES);
    $error("watchdog");
    $finish;
  end

  // Case data
  logic [PLANE_W-1:0] planes [MAX_WORDS];
  logic [23:0]        expected_pixels [MAX_TILES * 16];
  logic [31:0]        counts [2];
  string              case_name;
  int                 tile_count;
  int                 directed_first;
  int                 row;
  bit                 stall_enable;

  // What the lane should hold, in the lane's own cycles (stalled cycles not counted)
  int          virtual_cycle = 0;
  int          last_first = 0;
  int          raster_tile = RESET_BANK;
  int          pending_front = RESET_BANK;
  int          swap_cycle = -1;
  int          front_tile = RESET_BANK;
  logic [23:0] expected_read = '0;
  int          holdoff = 1000;
  int          errors = 0;
  int          compared = 0;
  int          stalled_cycles = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("BENCH FAIL %s", message);
      $error("%s", message);
    end
  endtask

  function automatic logic [PLANE_W-1:0] random_word();
    logic [32 * ((PLANE_W + 31) / 32) - 1:0] bits;
    for (int i = 0; i < (PLANE_W + 31) / 32; i++) begin
      bits[32 * i +: 32] = $urandom();
    end
    return bits[PLANE_W-1:0];
  endfunction

  function automatic logic [23:0] front_pixel(input int tile, input logic [3:0] column);
    logic [23:0] pixel;
    pixel = '0;
    if (tile >= 0) begin
      pixel = expected_pixels[16 * tile + int'(column)];
    end
    return pixel;
  endfunction

  task automatic check_read();
    if (holdoff == 0) begin
      compared++;
      if (expected_read[23:22] == 2'd0) begin
        if (read_state !== 2'd0) begin
          fail($sformatf("cycle %0d col %0d: state %0d, expected empty (front tile %0d)",
                         virtual_cycle, read_col, read_state, front_tile));
        end
      end else if ({read_state, read_u, read_v} !== expected_read) begin
        fail($sformatf("cycle %0d col %0d: state %0d u %0d v %0d, expected state %0d u %0d v %0d (front tile %0d)",
                       virtual_cycle, read_col, read_state, read_u, read_v,
                       expected_read[23:22], expected_read[21:11], expected_read[10:0], front_tile));
      end
    end
  endtask

  task automatic load_case();
    counts[0] = '0;
    counts[1] = '0;
    for (int i = 0; i < MAX_WORDS; i++) begin
      planes[i] = '1;
    end
    for (int i = 0; i < MAX_TILES * 16; i++) begin
      expected_pixels[i] = '1;
    end

    $readmemh($sformatf("tests/cases/%s/counts.hex", case_name), counts);
    $readmemh($sformatf("tests/cases/%s/planes.hex", case_name), planes);
    $readmemh($sformatf("tests/cases/%s/expect_row%0d.hex", case_name, row), expected_pixels);

    tile_count = int'(counts[1]);
    if (tile_count < 2 || tile_count > MAX_TILES || counts[0] != 32'(SLOTS * tile_count)) begin
      fail($sformatf("case %s: bad or missing counts (%0d words, %0d tiles)", case_name, counts[0], counts[1]));
    end else begin
      for (int i = 0; i < SLOTS * tile_count; i++) begin
        if ($isunknown(planes[i]) || planes[i][PB_FIRST] !== (i % SLOTS == 0)) begin
          fail($sformatf("case %s: plane word %0d missing or first flag misplaced", case_name, i));
        end
      end
      for (int i = 0; i < 16 * tile_count; i++) begin
        if ($isunknown(expected_pixels[i]) || expected_pixels[i][23:22] == 2'd3) begin
          fail($sformatf("case %s: expected pixel %0d of row %0d missing", case_name, i, row));
        end
      end
    end
  endtask

  // Directed tiles, built from the plane bus fields and appended after the case's own
  // tiles. Their expected pixels come from the lane's formulas and depth rule below.
  typedef struct {
    bit      valid;
    bit      first_slot;
    bit      stretched;
    int      edge_a [3];
    int      edge_b [3];
    int      edge_e [3];
    longint  z_gx;
    longint  z_gy;
    longint  z_p00;
    longint  u_gx;
    longint  u_gy;
    longint  u_p00;
    longint  v_gx;
    longint  v_gy;
    longint  v_p00;
  } triangle_t;

  function automatic logic [PLANE_W-1:0] plane_word(input triangle_t t);
    logic [PLANE_W-1:0] word;
    word = '0;
    word[PB_VALID] = t.valid;
    word[PB_FIRST] = t.first_slot;
    word[PB_STRETCHED] = t.stretched;
    for (int e = 0; e < 3; e++) begin
      word[PB_EDGE0 + PB_EDGE_STRIDE * e + PB_EDGE_A +: EDGE_AB_W] = EDGE_AB_W'(t.edge_a[e]);
      word[PB_EDGE0 + PB_EDGE_STRIDE * e + PB_EDGE_B +: EDGE_AB_W] = EDGE_AB_W'(t.edge_b[e]);
      word[PB_EDGE0 + PB_EDGE_STRIDE * e + PB_EDGE_E00 +: EDGE_E_W] = EDGE_E_W'(t.edge_e[e]);
    end
    word[PB_Z_GX +: Z_G_W] = Z_G_W'(t.z_gx);
    word[PB_Z_GY +: Z_G_W] = Z_G_W'(t.z_gy);
    word[PB_Z_P00 +: Z_P_W] = Z_P_W'(t.z_p00);
    word[PB_U_GX +: UV_G_W] = UV_G_W'(t.u_gx);
    word[PB_U_GY +: UV_G_W] = UV_G_W'(t.u_gy);
    word[PB_U_P00 +: UV_P_W] = UV_P_W'(t.u_p00);
    word[PB_V_GX +: UV_G_W] = UV_G_W'(t.v_gx);
    word[PB_V_GY +: UV_G_W] = UV_G_W'(t.v_gy);
    word[PB_V_P00 +: UV_P_W] = UV_P_W'(t.v_p00);
    return word;
  endfunction

  // Inside for columns first to last of every row, with depth z0 + 37 x + 53 y plus a fraction
  function automatic triangle_t span(input int first_column, input int last_column, input longint z0,
                                     input longint u0, input longint v0, input bit stretched);
    triangle_t t;
    t.valid = 1'b1;
    t.first_slot = 1'b0;
    t.stretched = stretched;
    t.edge_a[0] = 1;
    t.edge_b[0] = 0;
    t.edge_e[0] = -first_column;
    t.edge_a[1] = -1;
    t.edge_b[1] = 0;
    t.edge_e[1] = last_column;
    t.edge_a[2] = 0;
    t.edge_b[2] = -1;
    t.edge_e[2] = 15;
    t.z_gx = 37 * 256;
    t.z_gy = 53 * 256;
    t.z_p00 = z0 * 256 + 90;
    t.u_gx = 3 * 16;
    t.u_gy = 16;
    t.u_p00 = u0 * 16 + 5;
    t.v_gx = 0;
    t.v_gy = 2 * 16;
    t.v_p00 = v0 * 16;
    return t;
  endfunction

  function automatic triangle_t null_triangle(input bit first);
    triangle_t t;
    t = span(0, 15, 0, 0, 0, 1'b0);
    t.valid = 1'b0;
    t.first_slot = first;
    return t;
  endfunction

  function automatic longint field(input logic [PLANE_W-1:0] word, input int position, input int width);
    logic [63:0] bits;
    bits = 64'(word >> position);
    return longint'(bits << (64 - width)) >>> (64 - width);
  endfunction

  function automatic longint clamp(input longint value, input longint low, input longint high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  // Raster lanes: inside test, planes and depth rule for the bench's row
  function automatic void expect_tile(input int tile);
    logic [1:0]  state [16];
    longint      depth [16];
    logic [10:0] pixel_u [16];
    logic [10:0] pixel_v [16];
    logic [PLANE_W-1:0] word;
    bit covered;
    bit pass;
    longint z;

    for (int x = 0; x < 16; x++) begin
      state[x] = STATE_EMPTY;
      depth[x] = 0;
      pixel_u[x] = '0;
      pixel_v[x] = '0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      word = planes[SLOTS * tile + slot];
      for (int x = 0; x < 16; x++) begin
        if (word[PB_FIRST]) state[x] = STATE_EMPTY;
        covered = word[PB_VALID];
        for (int e = 0; e < 3; e++) begin
          if (field(word, PB_EDGE0 + PB_EDGE_STRIDE * e + PB_EDGE_E00, EDGE_E_W) +
              field(word, PB_EDGE0 + PB_EDGE_STRIDE * e + PB_EDGE_A, EDGE_AB_W) * x +
              field(word, PB_EDGE0 + PB_EDGE_STRIDE * e + PB_EDGE_B, EDGE_AB_W) * row < 0) begin
            covered = 1'b0;
          end
        end
        z = clamp((field(word, PB_Z_P00, Z_P_W) + field(word, PB_Z_GX, Z_G_W) * x +
                   field(word, PB_Z_GY, Z_G_W) * row) >>> 8, 0, 65535);
        if (state[x] == STATE_EMPTY) pass = covered;
        else if (word[PB_STRETCHED]) pass = 1'b0;
        else pass = covered && (state[x] == STATE_STRETCHED || z < depth[x]);
        if (pass) begin
          state[x] = word[PB_STRETCHED] ? STATE_STRETCHED : STATE_NORMAL;
          depth[x] = z;
          pixel_u[x] = 11'(clamp((field(word, PB_U_P00, UV_P_W) + field(word, PB_U_GX, UV_G_W) * x +
                                  field(word, PB_U_GY, UV_G_W) * row) >>> 4, 0, 2047));
          pixel_v[x] = 11'(clamp((field(word, PB_V_P00, UV_P_W) + field(word, PB_V_GX, UV_G_W) * x +
                                  field(word, PB_V_GY, UV_G_W) * row) >>> 4, 0, 128 * LANES - 1));
        end
      end
    end
    for (int x = 0; x < 16; x++) begin
      expected_pixels[16 * tile + x] = state[x] == STATE_EMPTY ? 24'd0 : {state[x], pixel_u[x], pixel_v[x]};
    end
  endfunction

  function automatic void put_tile(input int tile, input triangle_t first, input triangle_t second,
                                   input triangle_t third);
    planes[SLOTS * tile] = plane_word(first);
    planes[SLOTS * tile + 1] = plane_word(second);
    planes[SLOTS * tile + 2] = plane_word(third);
    for (int slot = 3; slot < SLOTS; slot++) begin
      planes[SLOTS * tile + slot] = plane_word(null_triangle(1'b0));
    end
    expect_tile(tile);
  endfunction

  // A second triangle at the same depth, 1 nearer, 8 farther and 8 nearer than the first, at
  // every pixel. A tie keeps the first triangle, so between them every bit of a stored depth
  // that reads back wrong flips a test. Each tile goes twice, once into each bank.
  // The last pair has a null first triangle and leaves columns 6 to 12 empty.
  function automatic void add_directed_tiles();
    longint offsets [4] = '{0, -1, 8, -8};
    int tile;
    triangle_t base;
    triangle_t test;
    triangle_t left;
    triangle_t right;

    directed_first = tile_count;
    tile = directed_first;
    for (int i = 0; i < 4; i++) begin
      base = span(0, 15, 20000 + 1000 * i, 100 + 40 * i, 30 + 10 * i, 1'b0);
      base.first_slot = 1'b1;
      test = span(0, 15, 20000 + 1000 * i + offsets[i], 900 + 40 * i, 600 + 10 * i, 1'b0);
      for (int bank = 0; bank < 2; bank++) begin
        put_tile(tile, base, test, null_triangle(1'b0));
        tile++;
      end
    end
    left = span(0, 5, 41000, 1200, 1000, 1'b0);
    right = span(13, 15, 40000, 1300, 1100, 1'b1);
    for (int bank = 0; bank < 2; bank++) begin
      put_tile(tile, null_triangle(1'b1), left, right);
      tile++;
    end
  endfunction

  // Schedule, one entry for each cycle of the lane's own time: a plane word index,
  // IDLE, NULL_SLOT, or RESET_BASE - n for a reset held n cycles.
  localparam int IDLE = -1;
  localparam int NULL_SLOT = -2;
  localparam int RESET_BASE = -100;

  int schedule [$];

  function automatic void plan_idle(input int cycles);
    repeat (cycles) begin
      schedule.push_back(IDLE);
    end
  endfunction

  function automatic void plan_tile(input int tile, input int slots);
    for (int slot = 0; slot < slots; slot++) begin
      schedule.push_back(SLOTS * tile + slot);
      plan_idle(3);
    end
  endfunction

  // A null tile sends only its first slot.
  function automatic void plan_null();
    schedule.push_back(NULL_SLOT);
    plan_idle(3);
  endfunction

  function automatic void plan_reset(input int cycles);
    schedule.push_back(RESET_BASE - cycles);
  endfunction

  function automatic void plan_case();
    int half;

    half = tile_count / 2;
    plan_reset(5);
    plan_reset_reads();
    for (int tile = 0; tile < half; tile++) begin
      plan_tile(tile, SLOTS);
    end

    // Idle between frames: the second null period is cut short by a new tile.
    plan_null();
    plan_idle(TILE_CYCLES - 4);
    plan_null();
    plan_idle(33);
    for (int tile = half; tile < tile_count; tile++) begin
      plan_tile(tile, SLOTS);
    end
    for (int tile = directed_first; tile < directed_first + DIRECTED_TILES; tile++) begin
      plan_tile(tile, SLOTS);
    end

    plan_null();
    plan_idle(TILE_CYCLES - 4 + 9);
    plan_null();
    plan_idle(40);
  endfunction

  // Every column of the front bank, then of the other bank once a null tile has swapped them
  function automatic void plan_reset_reads();
    plan_idle(RESET_READS);
    plan_null();
    plan_idle(TILE_CYCLES - 4);
  endfunction

  function automatic void plan_reset_test();
    plan_reset(5);
    plan_reset_reads();
    plan_tile(directed_first + DIRECTED_TILES - 2, SLOTS);
    plan_tile(directed_first + DIRECTED_TILES - 1, SLOTS);
    plan_tile(0, SLOTS);
    plan_tile(1, SLOTS);
    plan_tile(2, 25);
    plan_idle(2);
    plan_reset(3);

    // Both banks read empty until the first tile after reset has finished.
    plan_reset_reads();
    plan_tile(3, SLOTS);
    plan_tile(4, SLOTS);
    plan_null();
    plan_idle(TILE_CYCLES - 4);
    plan_null();
    plan_idle(21);
    plan_tile(5, SLOTS);
    plan_null();
    plan_idle(TILE_CYCLES);

    // again while tile 0 is read and tile 2 is half sent
    plan_tile(1, SLOTS);
    plan_tile(0, SLOTS);
    plan_tile(2, 40);
    plan_reset(4);
    plan_idle(3);
    plan_tile(6, SLOTS);
    plan_tile(7, SLOTS);
    plan_null();
    plan_idle(TILE_CYCLES);
  endfunction

  // Drive one scheduled cycle and note a first triangle.
  function automatic void start_cycle(input int command);
    logic [PLANE_W-1:0] word;

    word = random_word();
    plane_load = 1'b0;
    if (command >= 0) begin
      word = planes[command];
      plane_load = 1'b1;
    end else if (command == NULL_SLOT) begin
      word[PB_VALID] = 1'b0;
      word[PB_FIRST] = 1'b1;
      plane_load = 1'b1;
    end

    if (plane_load && word[PB_FIRST]) begin
      pending_front = raster_tile;
      raster_tile = command >= 0 ? command / SLOTS : NULL_TILE;
      swap_cycle = virtual_cycle + 3;
      last_first = virtual_cycle;
    end
    if (virtual_cycle == swap_cycle) begin
      front_tile = pending_front;
    end

    plane_data = word;
    read_col = 4'(virtual_cycle - last_first - 3);
    scan_in = 2'($urandom());
  endfunction

  // Cycle process. Inputs change at the falling edge; a stalled cycle keeps them, as the
  // top's plane and readout registers hold, and the read outputs must hold too.
  bit running = 0;
  bit finished = 0;
  bit cycle_open = 0;
  int position = 0;
  int reset_left = 0;

  always @(negedge core_clk) begin
    if (running) begin
      if (cycle_open) begin
        if (stall) begin
          stalled_cycles++;
        end else begin
          expected_read = front_pixel(front_tile, read_col);
          if (holdoff > 0) begin
            holdoff--;
          end
          virtual_cycle++;
          position++;
          cycle_open = 0;
        end
        check_read();
      end

      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0) begin
          core_rst_n = 1'b1;
          raster_tile = RESET_BANK;
          pending_front = RESET_BANK;
          front_tile = RESET_BANK;
          swap_cycle = -1;
          last_first = virtual_cycle;
          holdoff = 2;
        end
      end

      if (reset_left == 0 && !cycle_open) begin
        if (position >= schedule.size()) begin
          running = 0;
          finished = 1;
        end else if (schedule[position] <= RESET_BASE) begin
          core_rst_n = 1'b0;
          plane_load = 1'b0;
          reset_left = RESET_BASE - schedule[position];
          position++;
        end else begin
          start_cycle(schedule[position]);
          cycle_open = 1;
        end
      end

      stall = cycle_open && stall_enable && holdoff == 0 && $urandom_range(99) < STALL_PERCENT;
    end
  end

  initial begin
    string test;
    int seed;

    core_rst_n = 1'b0;
    stall = 1'b0;
    plane_load = 1'b0;
    plane_data = '0;
    read_col = '0;
    scan_en = 1'b0;
    scan_in = '0;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "case";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "lane_random";
    end
    if (!$value$plusargs("row=%d", row)) begin
      row = 0;
    end
    stall_enable = $test$plusargs("stall=1");
    lane_row = 4'(row);

    if (row < 0 || row > 15) begin
      fail($sformatf("row %0d out of range", row));
    end else begin
      load_case();
    end

    if (errors == 0) begin
      add_directed_tiles();
      if (test == "case") begin
        plan_case();
      end else if (test == "reset") begin
        if (tile_count < 8) begin
          fail($sformatf("case %s has %0d tiles, the reset test needs 8", case_name, tile_count));
        end else begin
          plan_reset_test();
        end
      end else begin
        fail($sformatf("unknown test %s", test));
      end
    end

    if (errors == 0) begin
      running = 1;
      wait (finished);
    end

    $display("case %s row %0d test %s: %0d reads compared, %0d stalled cycles, %0d mismatches",
             case_name, row, test, compared, stalled_cycles, errors);
    if (errors == 0 && compared > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule
