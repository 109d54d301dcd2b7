// Self-checking testbench of rpu_top, one run for each +test
`timescale 1ns / 1ps

`ifdef RPU_LANES
`define RPU_LANE_COUNT `RPU_LANES
`else
`define RPU_LANE_COUNT 16
`endif

module rpu_tb;

  // The core clock delays follow +period_ns and are known only at run time
  /* verilator lint_off ZERODLY */

  // Lane count of the top, 16 unless the build defines RPU_LANES
  localparam int LANES           = `RPU_LANE_COUNT;
  localparam int CELL_ROWS       = (2 * LANES + 6) / 8 + 1;

  localparam int MAX_DEPTH_BEATS = 4096;
  localparam int MAX_TEXEL_BEATS = 32768;
  localparam int MAX_PIXELS      = 32768;
  localparam int MAX_FRAMES      = 512;
  localparam int TILE_PIXELS     = 16 * LANES;
  localparam int HEADER_BEATS    = 6;
  localparam int TILE_BEATS      = 1 + 2 * (CELL_ROWS + 1);
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int CYCLE_LIMIT     = 600000;
  localparam int STATUS_POLLS    = 200;
  localparam int FRAMES_POLLS    = 50;
  localparam int RESET_OFFSETS   = 12;
  localparam int START_OFFSETS   = 20;
  localparam int IDLE_START      = 600;
  localparam int START_SLACK     = 8;
  localparam int WORKLOAD_TILES  = 32;
  localparam int TEXEL_DROP_REPORTS = 8;
  localparam int GAP_REPORTS     = 200;

  // Frame A of the frame tail runs is one tile that ends its frame and reaches an idle block,
  // so its first pixel is due 16 L + 100 cycles after its last depth beat (interface, Pixel
  // stream): one tile period for the raster (specification, Pipeline) and TAIL_FRONT_CYCLES
  // for the grid store, vertex unit, setup, readout and blend. Its 16 L pixels then leave at
  // one a cycle, and TAIL_SLACK_CYCLES are allowed on top.
  localparam int TAIL_FRONT_CYCLES = 100;
  localparam int TAIL_SLACK_CYCLES = 32;
  localparam int TAIL_BOUND = 16 * LANES + TAIL_FRONT_CYCLES + TILE_PIXELS + TAIL_SLACK_CYCLES;

  // The n-th packet of a group queued at once must be answered or forwarded within n times
  // RING_PACKET_CYCLES, in a core reset as at any other time. The node itself adds two
  // cycles (interface, Configuration ring), and a packet is two words each way.
  localparam int RING_PACKET_CYCLES = 16;
  localparam int CORE_RESET_RING_CYCLES = 200;
  localparam logic [15:0] UNCOMMITTED_RATIO = 16'h0030;

  localparam real RING_HALF_NS  = 5.0;
  localparam real RING_PHASE_NS = 2.345;
  localparam real RING_SAMPLE_NS = 2.5;

  // Ring packets and registers
  localparam logic [1:0] CMD_NOP      = 2'd0;
  localparam logic [1:0] CMD_WRITE    = 2'd1;
  localparam logic [1:0] CMD_READ     = 2'd2;
  localparam logic [1:0] CMD_RESPONSE = 2'd3;
  localparam logic [5:0] OWN_NODE     = 6'd5;
  localparam logic [5:0] OTHER_NODE   = 6'd3;
  localparam logic [5:0] NEXT_NODE    = 6'd9;

  localparam logic [7:0] REG_ID     = 8'h00;
  localparam logic [7:0] REG_RATIO  = 8'h01;
  localparam logic [7:0] REG_NEAR   = 8'h02;
  localparam logic [7:0] REG_COMMIT = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_FRAMES = 8'h05;
  localparam logic [7:0] REG_SPARE  = 8'h06;

  localparam logic [15:0] ID_VALUE    = 16'hA7E0;
  localparam logic [15:0] RATIO_RESET = 16'h0020;
  localparam logic [15:0] NEAR_RESET  = 16'h0100;

  // Pixel sink modes and ring word tags
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_DROPS  = 2;

  localparam int TAG_NONE  = 0;
  localparam int TAG_HOLD  = 1;
  localparam int TAG_RESET = 2;

  localparam int RING_RESET_IDLE     = 0;
  localparam int RING_RESET_ARMED    = 1;
  localparam int RING_RESET_COUNTING = 2;
  localparam int RING_RESET_HOLDING  = 3;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         depth_valid = 1'b0;
  logic         depth_ready;
  logic [63:0]  depth_data = '0;
  logic         texel_valid = 1'b0;
  logic         texel_ready;
  logic [127:0] texel_data = '0;
  logic         pixel_valid;
  logic         pixel_ready = 1'b0;
  logic [31:0]  pixel_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b0;
  logic [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  // Sign-off builds the top at its own lane count, without an override
`ifdef RPU_LANES
  rpu_top #(
    .LANES (LANES)
  ) dut (
`else
  rpu_top dut (
`endif
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .depth_valid    (depth_valid),
    .depth_ready    (depth_ready),
    .depth_data     (depth_data),
    .texel_valid    (texel_valid),
    .texel_ready    (texel_ready),
    .texel_data     (texel_data),
    .pixel_valid    (pixel_valid),
    .pixel_ready    (pixel_ready),
    .pixel_data     (pixel_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Vectors of the reference model
  logic [63:0]  depth_beats [MAX_DEPTH_BEATS];
  logic [127:0] texel_beats [MAX_TEXEL_BEATS];
  logic [31:0]  pixels_a    [MAX_PIXELS];
  logic [31:0]  pixels_b    [MAX_PIXELS];
  logic [63:0]  other_depth [MAX_DEPTH_BEATS];
  logic [127:0] other_texel [MAX_TEXEL_BEATS];
  logic [31:0]  case_counts [3];
  logic [15:0]  case_config [2];

  string case_name = "";
  int depth_count = 0;
  int texel_count = 0;
  int pixel_count = 0;
  logic [15:0] ratio_a = '0;
  logic [15:0] near_a = '0;
  logic [15:0] ratio_b = '0;
  logic [15:0] near_b = '0;

  int frame_count = 0;
  int frame_depth_start [MAX_FRAMES + 1];
  int frame_pixel_start [MAX_FRAMES + 1];

  // Timing
  real core_period_ns = 0.909;
  real core_high_ns = 0.454;
  real core_low_ns = 0.455;
  real core_sample_ns = 0.227;
  int  seed = 1;
  logic [31:0] core_random = 32'h2545_F491;
  logic [31:0] ring_random = 32'h9E37_79B9;

  // Core-side sources and sink
  int depth_next = 0;
  int depth_stop = 0;
  int depth_wrap = 0;
  int depth_rate = 100;
  int texel_next = 0;
  int texel_stop = 0;
  int texel_wrap = 0;
  int texel_rate = 100;
  bit depth_fire = 1'b0;
  bit texel_fire = 1'b0;
  bit pixel_fire = 1'b0;
  bit streams_halted = 1'b0;

  int ready_mode = READY_ALWAYS;
  int ready_duty = 100;
  int drop_left = 0;
  int drop_started_at = -1;
  int drop_spacing = 1;

  int pix_next = 0;
  int pix_stop = 0;
  int pix_wrap = 0;
  bit pix_use_b = 1'b0;
  bit pix_either = 1'b0;
  int pix_bad_a = 0;
  int pix_bad_b = 0;
  bit pix_discard = 1'b0;
  int pix_discarded = 0;
  longint first_pixel_cycle = -1;
  longint last_pixel_cycle = -1;
  longint first_depth_cycle = -1;
  int start_latency [START_OFFSETS + 1];

  bit pixel_waiting = 1'b0;
  logic [31:0] pixel_waiting_data = '0;

  bit restart_pending = 1'b0;
  int restart_depth = 0;
  int restart_texel = 0;
  int restart_pixel = 0;
  bit check_readies_low = 1'b0;
  bit texel_watch = 1'b0;
  int texel_start_hold = 0;
  int texel_drops = 0;
  bit readies_held_low = 1'b0;

  int mark_depth_beat = -1;
  longint mark_depth_cycle = -1;

  bit gap_watch = 1'b0;
  int gap_reports = 0;
  int gap_cycles_tile = 0;
  int gap_cycles_frame = 0;
  int gap_cycles_inside = 0;

  longint core_cycle = 0;
  int idle_cycles = 0;
  bit core_checks_on = 1'b0;
  bit ring_activity = 1'b0;

  // Ring side
  logic [15:0] tx_words [$];
  int          tx_tags [$];
  logic [15:0] rx_words [$];
  int ring_out_duty = 100;
  bit ring_in_fire = 1'b0;
  bit ring_out_fire = 1'b0;
  bit ring_out_waiting = 1'b0;
  logic [15:0] ring_out_waiting_data = '0;
  bit ring_checks_on = 1'b0;
  bit ring_check_not_taken = 1'b0;
  int ring_hold_samples = 0;
  longint ring_cycle = 0;

  int ring_reset_state = RING_RESET_IDLE;
  int ring_reset_offset = 0;
  int ring_reset_countdown = 0;
  int ring_reset_hold = 0;

  // Failure and success
  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  task automatic pass();
    $display("BENCH PASS");
    $finish;
  endtask

  // Random numbers, one generator for each clock domain
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic bit core_chance(input int percent);
    core_random = xorshift(core_random);
    return (core_random % 100) < percent;
  endfunction

  function automatic bit ring_chance(input int percent);
    ring_random = xorshift(ring_random);
    return (ring_random % 100) < percent;
  endfunction

  function automatic logic [31:0] core_noise();
    core_random = xorshift(core_random);
    return core_random;
  endfunction

  // Vector loading; a file shorter than counts.hex leaves its last entry unknown
  task automatic read_case(input string name, input bit other);
    string path;
    int depth_last;
    int texel_last;
    int pixel_last;
    path = {"tests/cases/", name, "/"};
    case_counts[0] = '0;
    case_counts[1] = '0;
    case_counts[2] = '0;
    case_config[0] = 'x;
    case_config[1] = 'x;
    $readmemh({path, "counts.hex"}, case_counts);
    $readmemh({path, "config.hex"}, case_config);
    if (case_counts[0] == 0 || case_counts[0] > MAX_DEPTH_BEATS ||
        case_counts[1] == 0 || case_counts[1] > MAX_TEXEL_BEATS ||
        case_counts[2] == 0 || case_counts[2] > MAX_PIXELS) begin
      fail($sformatf("case %s has no usable counts.hex (%0d %0d %0d)", name,
                     case_counts[0], case_counts[1], case_counts[2]));
    end
    if ($isunknown({case_config[0], case_config[1]})) fail($sformatf("case %s has no usable config.hex", name));
    depth_last = case_counts[0] - 1;
    texel_last = case_counts[1] - 1;
    pixel_last = case_counts[2] - 1;
    if (!other) begin
      depth_beats[depth_last] = 'x;
      texel_beats[texel_last] = 'x;
      pixels_a[pixel_last] = 'x;
      $readmemh({path, "depth.hex"}, depth_beats, 0, depth_last);
      $readmemh({path, "texel.hex"}, texel_beats, 0, texel_last);
      $readmemh({path, "pixels.hex"}, pixels_a, 0, pixel_last);
      if ($isunknown({depth_beats[depth_last], texel_beats[texel_last], pixels_a[pixel_last]})) begin
        fail($sformatf("case %s: a stream file is shorter than counts.hex", name));
      end
    end else begin
      other_depth[depth_last] = 'x;
      other_texel[texel_last] = 'x;
      pixels_b[pixel_last] = 'x;
      $readmemh({path, "depth.hex"}, other_depth, 0, depth_last);
      $readmemh({path, "texel.hex"}, other_texel, 0, texel_last);
      $readmemh({path, "pixels.hex"}, pixels_b, 0, pixel_last);
      if ($isunknown({other_depth[depth_last], other_texel[texel_last], pixels_b[pixel_last]})) begin
        fail($sformatf("case %s: a stream file is shorter than counts.hex", name));
      end
    end
  endtask

  task automatic load_case(input string name);
    read_case(name, 1'b0);
    case_name = name;
    depth_count = case_counts[0];
    texel_count = case_counts[1];
    pixel_count = case_counts[2];
    ratio_a = case_config[0];
    near_a = case_config[1];
    parse_frames();
    $display("case %s: %0d frames, %0d tiles, RATIO %h, NEAR %h", name, frame_count,
             pixel_count / TILE_PIXELS, ratio_a, near_a);
  endtask

  // The second configuration of the same streams
  task automatic load_other_case(input string name);
    int differing;
    read_case(name, 1'b1);
    if (case_counts[0] != depth_count || case_counts[1] != texel_count ||
        case_counts[2] != pixel_count) begin
      fail($sformatf("case %s does not carry the streams of %s", name, case_name));
    end
    for (int i = 0; i < depth_count; i++) begin
      if (other_depth[i] !== depth_beats[i]) begin
        fail($sformatf("depth beat %0d of %s differs from %s", i, name, case_name));
      end
    end
    for (int i = 0; i < texel_count; i++) begin
      if (other_texel[i] !== texel_beats[i]) begin
        fail($sformatf("texel beat %0d of %s differs from %s", i, name, case_name));
      end
    end
    differing = 0;
    for (int i = 0; i < pixel_count; i++) begin
      if (pixels_b[i] !== pixels_a[i]) differing++;
    end
    if (differing == 0) begin
      fail($sformatf("%s and %s expect the same pixels", case_name, name));
    end
    ratio_b = case_config[0];
    near_b = case_config[1];
    $display("case %s: RATIO %h, NEAR %h, %0d pixels differ from %s", name, ratio_b, near_b,
             differing, case_name);
  endtask

  // Frame boundaries from the depth stream, 16 L pixels and texel beats a tile
  task automatic parse_frames();
    int beat;
    int tiles;
    bit last;
    beat = 0;
    tiles = 0;
    frame_count = 0;
    while (beat < depth_count) begin
      if (frame_count >= MAX_FRAMES) fail("too many frames in the depth stream");
      frame_depth_start[frame_count] = beat;
      frame_pixel_start[frame_count] = tiles * TILE_PIXELS;
      beat += HEADER_BEATS;
      last = 1'b0;
      while (!last) begin
        if (beat >= depth_count) fail($sformatf("depth stream of %s ends inside a frame", case_name));
        last = depth_beats[beat][48];
        beat += TILE_BEATS;
        tiles++;
      end
      frame_count++;
    end
    frame_depth_start[frame_count] = depth_count;
    frame_pixel_start[frame_count] = tiles * TILE_PIXELS;
    if (beat != depth_count) fail($sformatf("depth stream of %s ends inside a tile", case_name));
    if (tiles * TILE_PIXELS != pixel_count || tiles * TILE_PIXELS != texel_count) begin
      fail($sformatf("case %s: %0d tiles, but %0d texel beats and %0d pixels", case_name, tiles,
                     texel_count, pixel_count));
    end
  endtask

  // Core cycle: drive at the falling edge, sample a quarter period before the rising edge
  task automatic core_drive();
    if (depth_fire) depth_next++;
    if (texel_fire) texel_next++;

    if (restart_pending) begin
      restart_pending = 1'b0;
      core_rst_n = 1'b1;
      streams_halted = 1'b0;
      depth_next = restart_depth;
      texel_next = restart_texel;
      pix_next = restart_pixel;
      pix_discard = 1'b0;
      depth_valid = 1'b0;
      texel_valid = 1'b0;
      check_readies_low = 1'b1;
    end

    // Depth source
    if (streams_halted) begin
      depth_valid = 1'b0;
    end else if (!depth_valid || depth_fire) begin
      if (depth_next < depth_stop && core_chance(depth_rate)) begin
        depth_valid = 1'b1;
        depth_data = depth_beats[depth_wrap != 0 ? depth_next % depth_wrap : depth_next];
      end else begin
        depth_valid = 1'b0;
        depth_data = {core_noise(), core_noise()};
      end
    end

    // Texel source
    if (streams_halted) begin
      texel_valid = 1'b0;
    end else if (!texel_valid || texel_fire) begin
      if (texel_next < texel_stop && core_chance(texel_rate)) begin
        texel_valid = 1'b1;
        texel_data = texel_beats[texel_wrap != 0 ? texel_next % texel_wrap : texel_next];
      end else begin
        texel_valid = 1'b0;
        texel_data = {core_noise(), core_noise(), core_noise(), core_noise()};
      end
    end

    // Composer
    case (ready_mode)
      READY_RANDOM: pixel_ready = core_chance(ready_duty);
      READY_DROPS: begin
        if (drop_left > 0) begin
          pixel_ready = 1'b0;
          drop_left--;
        end else if (pix_next != drop_started_at && drop_length(pix_next) > 0) begin
          pixel_ready = 1'b0;
          drop_started_at = pix_next;
          drop_left = drop_length(pix_next) - 1;
        end else begin
          pixel_ready = 1'b1;
        end
      end
      default: pixel_ready = 1'b1;
    endcase
  endtask

  // Empty cycles of the pixel stream, by where the pixel after them stands
  function automatic void note_gap(input int pixel, input int cycles);
    bit frame_start;
    string place;
    frame_start = 1'b0;
    for (int frame = 1; frame < frame_count; frame++) begin
      if (frame_pixel_start[frame] == pixel) frame_start = 1'b1;
    end
    if (pixel % TILE_PIXELS != 0) begin
      place = $sformatf("inside the tile, at its pixel %0d", pixel % TILE_PIXELS);
      gap_cycles_inside += cycles;
    end else if (frame_start) begin
      place = "frame boundary";
      gap_cycles_frame += cycles;
    end else begin
      place = "tile boundary";
      gap_cycles_tile += cycles;
    end
    if (gap_reports < GAP_REPORTS) begin
      $display("%0d empty cycles before pixel %0d (tile %0d, %s)", cycles, pixel, pixel / TILE_PIXELS, place);
    end
    gap_reports++;
  endfunction

  task automatic core_sample();
    logic [31:0] expected;
    int index;

    core_cycle++;
    if (core_checks_on && $isunknown({depth_ready, texel_ready, pixel_valid})) begin
      fail($sformatf("unknown control output after reset: depth_ready %b texel_ready %b pixel_valid %b",
                     depth_ready, texel_ready, pixel_valid));
    end

    depth_fire = depth_valid && (depth_ready === 1'b1);
    texel_fire = texel_valid && (texel_ready === 1'b1);
    pixel_fire = core_checks_on && pixel_ready && (pixel_valid === 1'b1);
    if (depth_fire && first_depth_cycle < 0) first_depth_cycle = core_cycle;
    if (depth_fire && depth_next == mark_depth_beat) mark_depth_cycle = core_cycle;

    // First cycle after a core reset
    if (check_readies_low) begin
      check_readies_low = 1'b0;
      if (depth_ready !== 1'b0 || texel_ready !== 1'b0) begin
        fail($sformatf("beats offered in the first cycle after core reset met depth_ready %b texel_ready %b",
                       depth_ready, texel_ready));
      end
      if (pixel_valid !== 1'b0) fail("pixel_valid high in the first cycle after core reset");
    end

    if (readies_held_low && (depth_ready !== 1'b0 || texel_ready !== 1'b0)) begin
      fail($sformatf("depth_ready %b texel_ready %b before any configuration load", depth_ready, texel_ready));
    end

    // Sustained texel stream: once the first window has been taken, texel_ready stays high
    // until the last beat is taken
    if (texel_watch && texel_next < texel_stop && texel_ready !== 1'b1) begin
      if (texel_next < TILE_PIXELS) begin
        texel_start_hold++;
      end else begin
        if (texel_drops < TEXEL_DROP_REPORTS) begin
          $display("texel_ready low in cycle %0d at texel beat %0d, pixel %0d", core_cycle, texel_next, pix_next);
        end
        texel_drops++;
      end
    end

    // Pixel stream holds while the composer is not ready
    if (pixel_waiting && core_rst_n) begin
      if (pixel_valid !== 1'b1 || pixel_data !== pixel_waiting_data) begin
        fail($sformatf("pixel changed while not taken: valid %b data %h, was %h", pixel_valid,
                       pixel_data, pixel_waiting_data));
      end
    end
    pixel_waiting = core_rst_n && (pixel_valid === 1'b1) && !pixel_ready;
    pixel_waiting_data = pixel_data;

    // Pixel check
    if (pixel_fire) begin
      if (pix_discard) begin
        pix_discarded++;
      end else if (pix_next >= pix_stop) begin
        fail($sformatf("unexpected pixel %h after the last expected one (%0d)", pixel_data, pix_stop));
      end else begin
        index = pix_wrap != 0 ? pix_next % pix_wrap : pix_next;
        expected = pix_use_b ? pixels_b[index] : pixels_a[index];
        if (pix_either) begin
          if (pixel_data !== pixels_a[index]) pix_bad_a++;
          if (pixel_data !== pixels_b[index]) pix_bad_b++;
          if (pix_bad_a > 0 && pix_bad_b > 0) begin
            fail($sformatf("pixel %0d matches neither configuration: got %h, A %h, B %h", pix_next,
                           pixel_data, pixels_a[index], pixels_b[index]));
          end
        end else if (pixel_data !== expected) begin
          fail($sformatf("pixel %0d (tile %0d, row %0d, column %0d): got %h, expected %h", pix_next,
                         index / TILE_PIXELS, (index % TILE_PIXELS) / 16, index % 16, pixel_data,
                         expected));
        end
        if (gap_watch && last_pixel_cycle >= 0 && core_cycle > last_pixel_cycle + 1) begin
          note_gap(pix_next, int'(core_cycle - last_pixel_cycle - 1));
        end
        if (first_pixel_cycle < 0) first_pixel_cycle = core_cycle;
        last_pixel_cycle = core_cycle;
        pix_next++;
      end
    end

    // Watchdog
    if (depth_fire || texel_fire || pixel_fire || ring_activity) begin
      idle_cycles = 0;
      ring_activity = 1'b0;
    end else begin
      idle_cycles++;
      if (idle_cycles > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: no transfer for %0d core cycles (depth %0d/%0d, texel %0d/%0d, pixels %0d/%0d)",
                       WATCHDOG_CYCLES, depth_next, depth_stop, texel_next, texel_stop, pix_next,
                       pix_stop));
      end
    end
    if (core_cycle > longint'(CYCLE_LIMIT)) fail($sformatf("run longer than %0d core cycles", CYCLE_LIMIT));
  endtask

  task automatic core_loop();
    forever begin
      @(negedge core_clk);
      core_drive();
      #(core_sample_ns);
      core_sample();
    end
  endtask

  // Ring cycle, the same scheme on ring_clk
  task automatic ring_drive();
    if (ring_in_fire) begin
      tx_words.delete(0);
      tx_tags.delete(0);
    end

    case (ring_reset_state)
      RING_RESET_COUNTING: begin
        if (ring_reset_countdown == 0) begin
          ring_rst_n = 1'b0;
          ring_reset_hold = 4;
          ring_reset_state = RING_RESET_HOLDING;
          tx_words.delete();
          tx_tags.delete();
        end else begin
          ring_reset_countdown--;
        end
      end
      RING_RESET_HOLDING: begin
        ring_reset_hold--;
        if (ring_reset_hold == 0) begin
          ring_rst_n = 1'b1;
          rx_words.delete();
          tx_words.push_back({CMD_READ, OWN_NODE, REG_RATIO});
          tx_tags.push_back(TAG_NONE);
          tx_words.push_back(16'h0000);
          tx_tags.push_back(TAG_NONE);
          ring_check_not_taken = 1'b1;
          ring_reset_state = RING_RESET_IDLE;
        end
      end
      default: ;
    endcase

    ring_in_valid = ring_rst_n && tx_words.size() > 0;
    ring_in_data = ring_in_valid ? tx_words[0] : 16'h0000;
    ring_out_ready = ring_chance(ring_out_duty);
  endtask

  task automatic ring_sample();
    ring_cycle++;
    if (ring_checks_on && $isunknown({ring_in_ready, ring_out_valid})) begin
      fail($sformatf("unknown ring output after reset: ring_in_ready %b ring_out_valid %b",
                     ring_in_ready, ring_out_valid));
    end

    ring_in_fire = ring_in_valid && (ring_in_ready === 1'b1);
    ring_out_fire = ring_out_ready && (ring_out_valid === 1'b1);

    if (ring_check_not_taken) begin
      ring_check_not_taken = 1'b0;
      if (ring_in_ready !== 1'b0) fail("ring word offered in the first ring cycle after ring reset met ring_in_ready high");
    end

    if (ring_in_valid && tx_tags[0] == TAG_HOLD && ring_in_ready !== 1'b1) ring_hold_samples++;
    if (ring_in_fire && tx_tags[0] == TAG_RESET && ring_reset_state == RING_RESET_ARMED) begin
      ring_reset_countdown = ring_reset_offset;
      ring_reset_state = RING_RESET_COUNTING;
    end

    // Ring output holds while the next node is not ready
    if (ring_out_waiting && ring_rst_n) begin
      if (ring_out_valid !== 1'b1 || ring_out_data !== ring_out_waiting_data) begin
        fail($sformatf("ring word changed while not taken: valid %b data %h, was %h", ring_out_valid,
                       ring_out_data, ring_out_waiting_data));
      end
    end
    ring_out_waiting = ring_rst_n && (ring_out_valid === 1'b1) && !ring_out_ready;
    ring_out_waiting_data = ring_out_data;

    if (ring_out_fire) rx_words.push_back(ring_out_data);
    if (ring_in_fire || ring_out_fire) ring_activity = 1'b1;
  endtask

  task automatic ring_loop();
    forever begin
      @(negedge ring_clk);
      ring_drive();
      #(RING_SAMPLE_NS);
      ring_sample();
    end
  endtask

  // Waits, always resumed at rising edges where nothing is driven or sampled
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Ring packets
  task automatic ring_send(input logic [1:0] command, input logic [5:0] node, input logic [7:0] address,
                           input logic [15:0] data, input int header_tag = TAG_NONE,
                           input int data_tag = TAG_NONE);
    tx_words.push_back({command, node, address});
    tx_tags.push_back(header_tag);
    tx_words.push_back(data);
    tx_tags.push_back(data_tag);
  endtask

  task automatic ring_take(output logic [15:0] word);
    while (rx_words.size() == 0) @(posedge ring_clk);
    word = rx_words.pop_front();
  endtask

  task automatic ring_response(input logic [7:0] address, output logic [15:0] data);
    logic [15:0] header;
    ring_take(header);
    ring_take(data);
    if (header !== {CMD_RESPONSE, OWN_NODE, address}) begin
      fail($sformatf("ring response header %h, expected %h", header, {CMD_RESPONSE, OWN_NODE, address}));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] echo;
    ring_send(CMD_WRITE, OWN_NODE, address, value);
    ring_response(address, echo);
    if (echo !== value) fail($sformatf("write response of register %h carries %h, expected %h", address, echo, value));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    ring_send(CMD_READ, OWN_NODE, address, 16'h0000);
    ring_response(address, value);
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] read_value;
    ring_read(address, read_value);
    if (read_value !== value) fail($sformatf("register %h reads %h, expected %h", address, read_value, value));
  endtask

  task automatic ring_forward(input logic [1:0] command, input logic [5:0] node, input logic [7:0] address,
                              input logic [15:0] data);
    logic [15:0] header;
    logic [15:0] payload;
    ring_send(command, node, address, data);
    ring_take(header);
    ring_take(payload);
    if (header !== {command, node, address} || payload !== data) begin
      fail($sformatf("packet %h %h came out as %h %h, expected it forwarded unchanged",
                     {command, node, address}, data, header, payload));
    end
  endtask

  // The next packet out of the ring, due within `packets` times RING_PACKET_CYCLES of ring
  // cycle `sent`
  task automatic ring_packet_by(input longint sent, input int packets, input string what,
                                output logic [15:0] header, output logic [15:0] data);
    longint deadline;
    deadline = sent + packets * RING_PACKET_CYCLES;
    for (int word = 0; word < 2; word++) begin
      while (rx_words.size() == 0) begin
        if (ring_cycle >= deadline) begin
          fail($sformatf("%s: not out within %0d ring cycles (%0d words out, ring_in_ready %b, %0d words not taken)",
                         what, packets * RING_PACKET_CYCLES, word, ring_in_ready, tx_words.size()));
        end
        @(posedge ring_clk);
      end
      if (word == 0) header = rx_words.pop_front();
      else data = rx_words.pop_front();
    end
  endtask

  task automatic ring_expect_by(input longint sent, input int packets, input string what,
                                input logic [15:0] header, input logic [15:0] data);
    logic [15:0] got_header;
    logic [15:0] got_data;
    ring_packet_by(sent, packets, what, got_header, got_data);
    if (got_header !== header || got_data !== data) begin
      fail($sformatf("%s: came out as %h %h, expected %h %h", what, got_header, got_data, header, data));
    end
  endtask

  task automatic ring_write_by(input logic [7:0] address, input logic [15:0] value, input string what);
    longint sent;
    sent = ring_cycle;
    ring_send(CMD_WRITE, OWN_NODE, address, value);
    ring_expect_by(sent, 1, what, {CMD_RESPONSE, OWN_NODE, address}, value);
  endtask

  task automatic ring_read_by(input logic [7:0] address, output logic [15:0] value, input string what);
    longint sent;
    logic [15:0] header;
    sent = ring_cycle;
    ring_send(CMD_READ, OWN_NODE, address, 16'h0000);
    ring_packet_by(sent, 1, what, header, value);
    if (header !== {CMD_RESPONSE, OWN_NODE, address}) fail($sformatf("%s: response header %h", what, header));
  endtask

  task automatic wait_commit_closed();
    logic [15:0] status;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      ring_read(REG_STATUS, status);
      if (status[1:0] == 2'b10) return;
    end
    fail($sformatf("STATUS stays %h: commit not closed or core not configured", status));
  endtask

  task automatic commit_config(input logic [15:0] ratio, input logic [15:0] near);
    ring_write(REG_RATIO, ratio);
    ring_write(REG_NEAR, near);
    ring_write(REG_COMMIT, 16'h0001);
    wait_commit_closed();
  endtask

  task automatic commit_set(input bit use_b);
    if (use_b) commit_config(ratio_b, near_b);
    else commit_config(ratio_a, near_a);
  endtask

  task automatic check_frames(input int frames);
    logic [15:0] counted;
    for (int poll = 0; poll < FRAMES_POLLS; poll++) begin
      ring_read(REG_FRAMES, counted);
      if (counted == frames[15:0]) return;
    end
    fail($sformatf("FRAMES reads %0d, expected %0d", counted, frames));
  endtask

  // Resets
  task automatic bring_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(8);
    release_ring_reset();
    @(posedge core_clk);
    #(core_sample_ns);
    core_rst_n = 1'b1;
    core_checks_on = 1'b1;
  endtask

  // An ID read is offered in the first ring cycle after the release and must wait
  task automatic release_ring_reset();
    logic [15:0] id;
    @(posedge ring_clk);
    #(3.0);
    ring_rst_n = 1'b1;
    ring_checks_on = 1'b1;
    ring_check_not_taken = 1'b1;
    rx_words.delete();
    ring_send(CMD_READ, OWN_NODE, REG_ID, 16'h0000);
    ring_response(REG_ID, id);
    if (id !== ID_VALUE) fail($sformatf("ID reads %h", id));
  endtask

  // Core reset between rising and falling edge, with the streams stopped
  task automatic assert_core_reset(input bit discard);
    @(posedge core_clk);
    #(core_sample_ns);
    streams_halted = 1'b1;
    pix_discard = discard;
    core_rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #(core_sample_ns);
    core_rst_n = 1'b1;
    streams_halted = 1'b0;
    pix_discard = 1'b0;
  endtask

  // Streams
  task automatic wait_sources_idle();
    while (depth_next < depth_stop || texel_next < texel_stop || depth_valid || texel_valid ||
           depth_fire || texel_fire) begin
      @(posedge core_clk);
    end
  endtask

  task automatic expect_pixels(input int from, input int to, input bit use_b, input bit either);
    pix_next = from;
    pix_stop = to;
    pix_use_b = use_b;
    pix_either = either;
    pix_bad_a = 0;
    pix_bad_b = 0;
    first_pixel_cycle = -1;
    last_pixel_cycle = -1;
    first_depth_cycle = -1;
  endtask

  task automatic offer(input int depth_from, input int depth_to, input int texel_from, input int texel_to);
    wait_sources_idle();
    depth_next = depth_from;
    texel_next = texel_from;
    texel_stop = texel_to;
    depth_stop = depth_to;
  endtask

  // Only while the streams are halted and no beat is in transfer
  task automatic stop_sources();
    depth_next = 0;
    depth_stop = 0;
    texel_next = 0;
    texel_stop = 0;
  endtask

  task automatic wait_pixels();
    while (pix_next < pix_stop) @(posedge core_clk);
  endtask

  // Frames first to last of the loaded case, compared against set A or B or either
  task automatic run_frames(input int first, input int last, input bit use_b, input bit either);
    expect_pixels(frame_pixel_start[first], frame_pixel_start[last + 1], use_b, either);
    offer(frame_depth_start[first], frame_depth_start[last + 1], frame_pixel_start[first],
          frame_pixel_start[last + 1]);
    wait_pixels();
  endtask

  task automatic run_case(input bit use_b);
    run_frames(0, frame_count - 1, use_b, 1'b0);
  endtask

  // Extra pixels after the last expected one fail in core_sample
  task automatic quiet_tail();
    core_cycles(300);
  endtask

  // Repetition r drops pixel_ready at tile offsets r + i * drop_spacing, two in each tile, for 1 to 4 cycles
  function automatic int drop_length(input int pixel);
    int repetition;
    int offset;
    int tile;
    int slot;
    if (pix_wrap == 0) return 0;
    repetition = pixel / pix_wrap;
    offset = pixel % pix_wrap;
    tile = offset / TILE_PIXELS;
    offset = offset % TILE_PIXELS;
    for (int half = 0; half < 2; half++) begin
      slot = 2 * tile + half;
      if (offset == (repetition + slot * drop_spacing) % TILE_PIXELS) return 1 + (repetition + slot) % 4;
    end
    return 0;
  endfunction

  // Runs
  task automatic test_workload();
    longint cycles;
    longint figure;
    load_case("workload");
    if (pixel_count / TILE_PIXELS < WORKLOAD_TILES) begin
      fail($sformatf("workload has %0d tiles, fewer than %0d", pixel_count / TILE_PIXELS, WORKLOAD_TILES));
    end
    bring_up();
    commit_config(ratio_a, near_a);
    texel_watch = 1'b1;
    run_case(1'b0);
    texel_watch = 1'b0;
    cycles = last_pixel_cycle - first_pixel_cycle + 1;
    figure = (1000 * longint'(pixel_count)) / cycles;
    $display("%0d pixels in %0d cycles, texel_ready low for %0d cycles within the first window and %0d after it",
             pixel_count, cycles, texel_start_hold, texel_drops);
    $display("FIGURE pixels_per_kilocycle %0d", figure);
    if (texel_drops > 0) fail($sformatf("texel_ready fell in %0d cycles after the first window was taken", texel_drops));
    if (figure < 1000) fail($sformatf("%0d pixels per kilocycle, below 1000", figure));
    quiet_tail();
    check_frames(frame_count);
  endtask

  task automatic test_backpressure();
    string name;
    if (!$value$plusargs("case=%s", name)) name = "workload";
    load_case(name);
    bring_up();
    ring_out_duty = 70;
    commit_config(ratio_a, near_a);
    depth_rate = 70;
    texel_rate = 85;
    ready_mode = READY_RANDOM;
    ready_duty = 76;
    run_case(1'b0);
    quiet_tail();
    check_frames(frame_count);
  endtask

  task automatic test_ready_offsets();
    int tiles;
    int repetitions;
    load_case("small");
    bring_up();
    commit_config(ratio_a, near_a);
    tiles = pixel_count / TILE_PIXELS;
    repetitions = (TILE_PIXELS + 2 * tiles - 1) / (2 * tiles);
    drop_spacing = repetitions;
    depth_wrap = depth_count;
    texel_wrap = texel_count;
    pix_wrap = pixel_count;
    ready_mode = READY_DROPS;
    $display("%0d repetitions of %s, %0d pixel_ready drops", repetitions, case_name, 2 * tiles * repetitions);
    expect_pixels(0, repetitions * pixel_count, 1'b0, 1'b0);
    offer(0, repetitions * depth_count, 0, repetitions * texel_count);
    wait_pixels();
    ready_mode = READY_ALWAYS;
    quiet_tail();
    check_frames(repetitions * frame_count);
  endtask

  task automatic test_core_reset();
    int target;
    load_case("two_frames");
    if (frame_count < 2) fail("two_frames holds fewer than two frames");
    bring_up();
    commit_config(ratio_a, near_a);

    // Interrupt the first frame halfway
    expect_pixels(0, pixel_count, 1'b0, 1'b0);
    offer(0, depth_count, 0, texel_count);
    target = frame_pixel_start[1] / 2 + 37;
    while (pix_next < target) @(posedge core_clk);
    assert_core_reset(1'b1);
    $display("core reset at pixel %0d, depth beat %0d, texel beat %0d", pix_next, depth_next, texel_next);

    // The ring keeps running
    ring_expect(REG_ID, ID_VALUE);
    core_cycles(20);
    if (depth_ready !== 1'b0 || texel_ready !== 1'b0 || pixel_valid !== 1'b0) begin
      fail($sformatf("in core reset: depth_ready %b texel_ready %b pixel_valid %b", depth_ready,
                     texel_ready, pixel_valid));
    end

    // Restart with the second frame in the first cycle after the reset
    restart_depth = frame_depth_start[1];
    restart_texel = frame_pixel_start[1];
    restart_pixel = frame_pixel_start[1];
    restart_pending = 1'b1;
    wait_pixels();
    $display("%0d pixels of the partial frame discarded", pix_discarded);
    quiet_tail();
    wait_commit_closed();

    // The first tile after a restart must not depend on the cycle in which the streams
    // start, so we restart with them starting 0 to START_OFFSETS - 1 cycles after the readies
    // rise and check that tile each time. The pipeline is empty after a reset, so the tile
    // must also start its period at once: the last restart leaves the streams idle for
    // IDLE_START cycles, well past any tile period, and every restart must reach the first
    // pixel as soon after the first depth beat as that one does, give or take two slots.
    load_case("workload");
    for (int restart = 0; restart <= START_OFFSETS; restart++) begin
      assert_core_reset(1'b1);
      core_cycles(20);
      stop_sources();
      release_core_reset();
      while (depth_ready !== 1'b1) @(posedge core_clk);
      core_cycles(restart < START_OFFSETS ? restart : IDLE_START);
      expect_pixels(0, TILE_PIXELS, 1'b0, 1'b0);
      offer(0, frame_depth_start[1], 0, texel_count);
      wait_pixels();
      start_latency[restart] = int'(first_pixel_cycle - first_depth_cycle);
      pix_discard = 1'b1;
    end
    assert_core_reset(1'b1);
    core_cycles(20);
    stop_sources();
    release_core_reset();
    for (int restart = 0; restart < START_OFFSETS; restart++) begin
      if (start_latency[restart] > start_latency[START_OFFSETS] + START_SLACK ||
          start_latency[restart] < start_latency[START_OFFSETS] - START_SLACK) begin
        fail($sformatf("first tile after a reset, streams %0d cycles late: first pixel %0d cycles after the first depth beat, %0d when idle",
                       restart, start_latency[restart], start_latency[START_OFFSETS]));
      end
    end
    $display("first tile correct with the streams starting at %0d offsets, first pixel %0d cycles after the first depth beat when idle",
             START_OFFSETS + 1, start_latency[START_OFFSETS]);
    wait_commit_closed();
  endtask

  task automatic test_ring_reset();
    int outcome_a;
    int outcome_b;
    logic [15:0] value;
    load_case("cfg_a");
    load_other_case("cfg_b");
    bring_up();
    outcome_a = 0;
    outcome_b = 0;
    for (int offset = 0; offset < RESET_OFFSETS; offset++) begin
      commit_config(ratio_a, near_a);
      ring_write(REG_RATIO, ratio_b);
      ring_write(REG_NEAR, near_b);

      // Commit B with a ring reset offset ring cycles after its header is taken
      ring_reset_offset = offset;
      ring_reset_state = RING_RESET_ARMED;
      ring_send(CMD_WRITE, OWN_NODE, REG_COMMIT, 16'h0001, TAG_RESET);
      while (ring_reset_state != RING_RESET_IDLE) @(posedge ring_clk);

      // The ring itself offers a RATIO read at the release
      ring_response(REG_RATIO, value);
      if (value !== RATIO_RESET) fail($sformatf("RATIO reads %h after ring reset", value));
      ring_expect(REG_NEAR, NEAR_RESET);
      ring_read(REG_STATUS, value);
      if (value[0] !== 1'b0) fail($sformatf("STATUS %h: commit still open after ring reset", value));

      run_frames(0, frame_count - 1, 1'b0, 1'b1);
      if (pix_bad_a == 0) outcome_a++;
      else outcome_b++;
      $display("ring reset %0d ring cycles after the COMMIT header: configuration %s", offset, pix_bad_a == 0 ? "A" : "B");
    end
    $display("%0d runs kept A, %0d took B", outcome_a, outcome_b);

    // Clean commits still work
    commit_config(ratio_a, near_a);
    run_case(1'b0);
    commit_config(ratio_b, near_b);
    run_case(1'b1);
    quiet_tail();
  endtask

  // Words on ring_out at full rate. The node takes a word every cycle and adds two cycles
  // of latency, and the bench's drive and sample take two more, so anything later has
  // been held off.
  task automatic ring_await(input int words, input string what);
    int limit;
    limit = words + 4;
    for (int cycle = 0; rx_words.size() < words; cycle++) begin
      if (cycle == limit) begin
        fail($sformatf("%s: %0d of %0d ring words out after %0d ring cycles", what, rx_words.size(),
                       words, limit));
      end
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_echo(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] echo;
    ring_response(address, echo);
    if (echo !== value) fail($sformatf("write response of register %h carries %h, expected %h", address, echo, value));
  endtask

  task automatic test_ring_hold();
    logic [15:0] value;
    load_case("cfg_a");
    load_other_case("cfg_b");
    bring_up();
    ring_out_duty = 60;

    // Registers at reset and address decoding
    ring_expect(REG_RATIO, RATIO_RESET);
    ring_expect(REG_NEAR, NEAR_RESET);
    ring_expect(REG_FRAMES, 16'h0000);
    ring_expect(REG_SPARE, 16'h0000);
    ring_write(REG_SPARE, 16'h5A5A);
    ring_expect(REG_SPARE, 16'h0000);
    ring_send(CMD_WRITE, OWN_NODE, REG_RATIO, 16'h01A5);
    ring_response(REG_RATIO, value);
    ring_expect(REG_RATIO, 16'h00A5);

    // Packets that are not ours pass unchanged
    ring_forward(CMD_READ, OTHER_NODE, REG_RATIO, 16'h1234);
    ring_forward(CMD_WRITE, OTHER_NODE, REG_COMMIT, 16'hFFFF);
    ring_forward(CMD_RESPONSE, OWN_NODE, REG_NEAR, 16'hBEEF);
    ring_forward(CMD_NOP, OWN_NODE, REG_RATIO, 16'h7777);
    wait_commit_closed();

    // The core starts from B, so that the commit of A below shows in the pixels
    commit_config(ratio_b, near_b);

    // RATIO written right behind COMMIT, while the handshake is open. Every packet is
    // answered at once, and the commit keeps the A it copied at its write. The STATUS
    // read behind may come before or after the handshake closes, so either bit 0 passes.
    ring_out_duty = 100;
    ring_send(CMD_WRITE, OWN_NODE, REG_RATIO, ratio_a);
    ring_send(CMD_WRITE, OWN_NODE, REG_NEAR, near_a);
    ring_send(CMD_WRITE, OWN_NODE, REG_COMMIT, 16'h0001);
    ring_send(CMD_WRITE, OWN_NODE, REG_RATIO, ratio_b);
    ring_send(CMD_READ, OWN_NODE, REG_STATUS, 16'h0000);
    ring_await(10, "five packets around a COMMIT");
    ring_echo(REG_RATIO, ratio_a);
    ring_echo(REG_NEAR, near_a);
    ring_echo(REG_COMMIT, 16'h0001);
    ring_echo(REG_RATIO, ratio_b);
    ring_response(REG_STATUS, value);
    if (value[1] !== 1'b1 || $isunknown(value[0])) begin
      fail($sformatf("STATUS %h right behind the RATIO write, expected the core configured", value));
    end
    $display("STATUS read right behind the RATIO write found the commit %s", value[0] ? "open" : "closed");
    ring_expect(REG_RATIO, ratio_b);
    ring_expect(REG_NEAR, near_a);
    wait_commit_closed();

    // Pixels follow A until the next commit, then B
    run_case(1'b0);
    commit_config(ratio_b, near_b);
    run_case(1'b1);
    quiet_tail();
    check_frames(2 * frame_count);

    // Two commits behind an open handshake. The core is held in reset, so the handshake
    // opened by the COMMIT of A stays open while a second COMMIT of A and then a COMMIT of
    // B are written. The last one replaces the waiting A and keeps its own copy of B
    // against the RATIO write behind it, so the core must end with B.
    assert_core_reset(1'b0);
    core_cycles(20);
    ring_send(CMD_WRITE, OWN_NODE, REG_RATIO, ratio_a);
    ring_send(CMD_WRITE, OWN_NODE, REG_NEAR, near_a);
    ring_send(CMD_WRITE, OWN_NODE, REG_COMMIT, 16'h0001);
    ring_send(CMD_WRITE, OWN_NODE, REG_COMMIT, 16'h0002);
    ring_send(CMD_WRITE, OWN_NODE, REG_RATIO, ratio_b);
    ring_send(CMD_WRITE, OWN_NODE, REG_NEAR, near_b);
    ring_send(CMD_WRITE, OWN_NODE, REG_COMMIT, 16'h0003);
    ring_send(CMD_WRITE, OWN_NODE, REG_RATIO, ratio_a);
    ring_send(CMD_READ, OWN_NODE, REG_STATUS, 16'h0000);
    ring_await(18, "three COMMITs while the core is in reset");
    ring_echo(REG_RATIO, ratio_a);
    ring_echo(REG_NEAR, near_a);
    ring_echo(REG_COMMIT, 16'h0001);
    ring_echo(REG_COMMIT, 16'h0002);
    ring_echo(REG_RATIO, ratio_b);
    ring_echo(REG_NEAR, near_b);
    ring_echo(REG_COMMIT, 16'h0003);
    ring_echo(REG_RATIO, ratio_a);
    ring_response(REG_STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("STATUS %h: commit not open while the core is in reset", value));
    release_core_reset();
    wait_commit_closed();
    run_case(1'b1);
    quiet_tail();
  endtask

  // The committed set is the one that differs from the register reset values, so that a
  // core falling back to reset values is told apart from one keeping the last commit.
  task automatic test_uncommitted_reset();
    logic [15:0] value;
    logic [15:0] late_near;
    logic [15:0] header;
    logic [15:0] payload;
    bit kept;
    load_case("cfg_a");
    load_other_case("cfg_b");
    kept = ratio_a == RATIO_RESET && near_a == NEAR_RESET;
    bring_up();
    commit_set(kept);
    run_case(kept);

    // The other set written but not committed, then a core reset
    ring_write(REG_RATIO, kept ? ratio_a : ratio_b);
    ring_write(REG_NEAR, kept ? near_a : near_b);
    ring_expect(REG_RATIO, kept ? ratio_a : ratio_b);
    assert_core_reset(1'b0);
    core_cycles(20);
    release_core_reset();
    run_case(kept);

    // COMMIT while the core is in reset stays open, and the ring keeps working
    assert_core_reset(1'b0);
    core_cycles(20);
    ring_write(REG_COMMIT, 16'h0001);
    ring_read(REG_STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("STATUS %h: commit not open while the core is in reset", value));
    ring_forward(CMD_READ, OTHER_NODE, REG_STATUS, 16'h0C0C);

    // A NEAR write now is answered at once and the packet behind it passes. The value
    // differs from the committed one, so that a commit picking it up shows in the pixels.
    late_near = kept ? near_b : near_a;
    ring_send(CMD_WRITE, OWN_NODE, REG_NEAR, late_near);
    ring_send(CMD_READ, OTHER_NODE, REG_FRAMES, 16'h3C3C);
    ring_await(4, "NEAR write and the packet behind it while a commit waits for the core");
    ring_echo(REG_NEAR, late_near);
    ring_take(header);
    ring_take(payload);
    if (header !== {CMD_READ, OTHER_NODE, REG_FRAMES} || payload !== 16'h3C3C) begin
      fail($sformatf("packet behind the NEAR write came out as %h %h", header, payload));
    end
    ring_expect(REG_NEAR, late_near);
    ring_read(REG_STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("STATUS %h: commit closed while the core is still in reset", value));

    // The core leaves reset with the committed bundle, not the later NEAR
    release_core_reset();
    wait_commit_closed();
    ring_expect(REG_NEAR, late_near);
    run_case(!kept);

    // With the ring node in reset the core gets no configuration, so its readies stay low
    @(posedge ring_clk);
    #(3.0);
    ring_rst_n = 1'b0;
    assert_core_reset(1'b0);
    core_cycles(20);
    release_core_reset();
    readies_held_low = 1'b1;
    core_cycles(200);
    readies_held_low = 1'b0;
    release_ring_reset();
    commit_set(kept);
    run_case(kept);
    quiet_tail();
  endtask

  task automatic test_single_case(input string name);
    load_case(name);
    bring_up();
    commit_config(ratio_a, near_a);
    run_case(1'b0);
    quiet_tail();
    check_frames(frame_count);
  endtask

  // The overlap case follows with its own configuration
  task automatic test_edges();
    int frames;
    test_single_case("edges");
    frames = frame_count;
    load_case("overlap");
    commit_config(ratio_a, near_a);
    run_case(1'b0);
    quiet_tail();
    check_frames(frames + frame_count);
  endtask

  task automatic test_frame_end();
    int frames;
    load_case("small");
    bring_up();
    commit_config(ratio_a, near_a);
    run_case(1'b0);
    frames = frame_count;

    // Two frames with a long pause between them
    load_case("two_frames");
    commit_config(ratio_a, near_a);
    run_frames(0, 0, 1'b0, 1'b0);
    quiet_tail();
    core_cycles(3000);
    run_frames(1, frame_count - 1, 1'b0, 1'b0);
    quiet_tail();
    check_frames(frames + frame_count);
  endtask

  task automatic test_grid_burst();
    load_case("two_frames");
    bring_up();
    commit_config(ratio_a, near_a);
    depth_rate = 100;
    texel_rate = 25;
    run_case(1'b0);
    quiet_tail();
    check_frames(frame_count);
  endtask

  // Frame A, one tile, with frame B's header and first tile right behind it on the depth
  // stream. A's window is offered, and B's inputs up to depth beat `depth_offered` and texel
  // beat `texel_offered`; the rest follows once A has left.
  task automatic frame_tail_run(input string variant, input int depth_offered, input int texel_offered);
    if (frame_count != 2 || frame_pixel_start[1] != TILE_PIXELS) fail($sformatf("%s: A must be a frame of one tile", variant));
    expect_pixels(0, pixel_count, 1'b0, 1'b0);
    mark_depth_beat = frame_depth_start[1] - 1;
    mark_depth_cycle = -1;
    offer(0, depth_offered, 0, texel_offered);
    while (pix_next < frame_pixel_start[1]) begin
      @(posedge core_clk);
      if (mark_depth_cycle >= 0 && core_cycle > mark_depth_cycle + TAIL_BOUND) begin
        fail($sformatf("%s: %0d of frame A's %0d pixels out %0d cycles after its last depth beat",
                       variant, pix_next, frame_pixel_start[1], TAIL_BOUND));
      end
    end
    $display("%s: frame A's last pixel %0d cycles after its last depth beat (bound %0d), %0d pixels of B out",
             variant, last_pixel_cycle - mark_depth_cycle, TAIL_BOUND, pix_next - frame_pixel_start[1]);
    mark_depth_beat = -1;
    depth_stop = depth_count;
    texel_stop = texel_count;
    wait_pixels();
  endtask

  // The edges case is a frame of one tile, A, and a frame B of two. For (a) B loses its
  // first tile, so that its one tile has last set. The model computes a tile from its
  // frame's pose, its grid and its window alone, so the tile kept has the same pixels.
  task automatic test_frame_tail_window_late();
    int first_b;
    load_case("edges");
    bring_up();
    commit_config(ratio_a, near_a);

    first_b = frame_depth_start[1] + HEADER_BEATS;
    for (int beat = first_b; beat + TILE_BEATS < depth_count; beat++) depth_beats[beat] = depth_beats[beat + TILE_BEATS];
    for (int beat = TILE_PIXELS; beat + TILE_PIXELS < pixel_count; beat++) begin
      texel_beats[beat] = texel_beats[beat + TILE_PIXELS];
      pixels_a[beat] = pixels_a[beat + TILE_PIXELS];
    end
    depth_count -= TILE_BEATS;
    texel_count -= TILE_PIXELS;
    pixel_count -= TILE_PIXELS;
    parse_frames();
    if (depth_beats[first_b][48] !== 1'b1) fail("frame B of variant a has no last tile");
    frame_tail_run("a: B of one tile, B's window withheld", depth_count, TILE_PIXELS);

    load_case("edges");
    first_b = frame_depth_start[1] + HEADER_BEATS;
    if (depth_beats[first_b][48] !== 1'b0) fail("frame B of variants b and c has its first tile last");
    frame_tail_run("b: B's second tile withheld", first_b + TILE_BEATS, 2 * TILE_PIXELS);
    frame_tail_run("c: B's second tile and window withheld", first_b + TILE_BEATS, TILE_PIXELS);
    quiet_tail();
    check_frames(6);
  endtask

  // The ring keeps running through a core reset. Set B is active and set A written when
  // the core goes into reset; A is committed there, and a RATIO write that is never
  // committed follows, so the core must come back with A. Then B is committed twice in
  // another core reset.
  task automatic test_ring_core_reset_hold();
    logic [15:0] value;
    longint held_from;
    longint sent;
    load_case("cfg_a");
    load_other_case("cfg_b");
    bring_up();
    commit_config(ratio_b, near_b);
    run_case(1'b1);
    ring_write(REG_RATIO, ratio_a);
    ring_write(REG_NEAR, near_a);

    // COMMIT, RATIO and a packet for node 9 in core reset
    assert_core_reset(1'b0);
    held_from = ring_cycle;
    core_cycles(5);
    ring_write_by(REG_COMMIT, 16'h0001, "COMMIT in core reset");
    sent = ring_cycle;
    ring_send(CMD_WRITE, OWN_NODE, REG_RATIO, UNCOMMITTED_RATIO);
    ring_send(CMD_WRITE, NEXT_NODE, 8'h10, 16'hBEEF);
    ring_expect_by(sent, 1, "RATIO write behind COMMIT in core reset", {CMD_RESPONSE, OWN_NODE, REG_RATIO},
                   UNCOMMITTED_RATIO);
    ring_expect_by(sent, 2, "node 9 write behind it", {CMD_WRITE, NEXT_NODE, 8'h10}, 16'hBEEF);
    ring_read_by(REG_RATIO, value, "RATIO read in core reset");
    if (value !== UNCOMMITTED_RATIO) fail($sformatf("RATIO reads %h in core reset, expected %h", value, UNCOMMITTED_RATIO));
    while (ring_cycle < held_from + CORE_RESET_RING_CYCLES) @(posedge ring_clk);
    ring_read_by(REG_STATUS, value, "STATUS read in core reset");
    if (value[1:0] !== 2'b01) fail($sformatf("STATUS %h in core reset, expected the commit open and the core not configured", value));

    release_core_reset();
    wait_commit_closed();
    run_case(1'b0);
    $display("core reset held %0d ring cycles: packets answered in it, the committed set loaded after it",
             CORE_RESET_RING_CYCLES);

    // Two COMMITs in core reset, the second while the first is open
    ring_write(REG_RATIO, ratio_b);
    ring_write(REG_NEAR, near_b);
    assert_core_reset(1'b0);
    held_from = ring_cycle;
    core_cycles(5);
    ring_write_by(REG_COMMIT, 16'h0001, "COMMIT in core reset");
    ring_read_by(REG_STATUS, value, "STATUS read in core reset");
    if (value[0] !== 1'b1) fail($sformatf("STATUS %h: commit not open while the core is in reset", value));
    ring_write_by(REG_COMMIT, 16'h0002, "second COMMIT while the first is open");
    while (ring_cycle < held_from + CORE_RESET_RING_CYCLES) @(posedge ring_clk);
    release_core_reset();
    wait_commit_closed();
    run_case(1'b1);
    quiet_tail();
  endtask

  // Both streams valid in every cycle and the composer always ready: from the first pixel
  // to the last, every cycle must carry one
  task automatic test_throughput();
    longint cycles;
    load_case($sformatf("lanes%0d/throughput", LANES));
    bring_up();
    commit_config(ratio_a, near_a);
    gap_watch = 1'b1;
    run_case(1'b0);
    gap_watch = 1'b0;
    cycles = last_pixel_cycle - first_pixel_cycle + 1;
    $display("%0d lanes: %0d pixels in %0d cycles, %0d pixels per kilocycle", LANES, pixel_count, cycles,
             (1000 * longint'(pixel_count)) / cycles);
    $display("%0d lanes: empty cycles %0d at tile boundaries, %0d at frame boundaries, %0d inside tiles", LANES,
             gap_cycles_tile, gap_cycles_frame, gap_cycles_inside);
    if (gap_cycles_tile + gap_cycles_frame + gap_cycles_inside > 0) begin
      fail($sformatf("%0d cycles without a pixel between the first pixel and the last",
                     gap_cycles_tile + gap_cycles_frame + gap_cycles_inside));
    end
    quiet_tail();
    check_frames(frame_count);
  endtask

  // +test names one test, or several after commas. They run in the order given in the one
  // simulation, each from its own bring-up; the first that fails ends the run, and so does
  // a name that is not a test.
  initial begin : main
    string test_list;
    string test_names [$];
    string test_name;
    int name_start;
    int period_ps;

    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
    name_start = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        test_names.push_back(test_list.substr(name_start, i - 1));
        name_start = i + 1;
      end
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.909;
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    if (period_ps < 4) fail($sformatf("core clock period %0f ns is too short", core_period_ns));
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = (period_ps - period_ps / 2) / 1000.0;
    core_sample_ns = (period_ps / 4) / 1000.0;
    core_random = xorshift(32'h2545_F491 ^ (seed * 32'h9E37_79B9));
    ring_random = xorshift(32'h6A09_E667 ^ (seed * 32'h85EB_CA6B));
    $display("test %s, seed %0d, core clock %0d ps, %0d lanes", test_list, seed, period_ps, LANES);

    fork
      forever begin
        #(core_low_ns) core_clk = 1'b1;
        #(core_high_ns) core_clk = 1'b0;
      end
      begin
        #(RING_PHASE_NS);
        forever begin
          #(RING_HALF_NS) ring_clk = 1'b1;
          #(RING_HALF_NS) ring_clk = 1'b0;
        end
      end
      core_loop();
      ring_loop();
    join_none

    foreach (test_names[t]) begin
      test_name = test_names[t];
      $display("test %s, %0d of %0d", test_name, t + 1, test_names.size());
      if (LANES != 16 && test_name != "v_clamp" && test_name != "throughput") begin
        fail($sformatf("test %s has cases for 16 lanes only", test_name));
      end
      case (test_name)
        "workload":          test_workload();
        "backpressure":      test_backpressure();
        "ready_offsets":     test_ready_offsets();
        "core_reset":        test_core_reset();
        "ring_reset":        test_ring_reset();
        "ring_hold":         test_ring_hold();
        "uncommitted_reset": test_uncommitted_reset();
        "edges":             test_edges();
        "window_reuse":      test_single_case("window_reuse");
        "frame_end":         test_frame_end();
        "grid_burst":        test_grid_burst();
        "frame_tail_window_late": test_frame_tail_window_late();
        "ring_core_reset_hold": test_ring_core_reset_hold();
        "v_clamp":           test_single_case($sformatf("lanes%0d/v_clamp", LANES));
        "throughput":        test_throughput();
        default:             fail($sformatf("unknown test \"%s\"", test_name));
      endcase
    end
    $display("%0d core cycles, %0d ring cycles", core_cycle, ring_cycle);
    pass();
  end

endmodule
