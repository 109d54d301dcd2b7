// Four-state reset check of rpu_lane, or of rpu_top with RESET_TOP
`timescale 1ns / 100fs

module rpu_reset_x_tb;

  localparam real CORE_PERIOD_NS = 0.909;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 2.345;
  localparam int ACTING_EDGES = 4;
  localparam int RUN_CYCLES = 220;

  localparam int CORE = 0;
  localparam int RING = 1;

`ifdef RESET_TOP
  localparam string LEVEL = "rpu_top";
  localparam int CONTROLS = 5;
  localparam int BUSES = 2;
`else
  localparam string LEVEL = "rpu_lane";
  localparam int CONTROLS = 1;
  localparam int BUSES = 2;
`endif

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;

  // Outputs as the checker sees them
  string control_name [CONTROLS];
  int    control_domain [CONTROLS];
  logic [1:0] control_value [CONTROLS];
  string bus_name [BUSES];
  int    bus_width [BUSES];
  int    bus_domain [BUSES];
  logic [31:0] bus_value [BUSES];
  logic  bus_valid [BUSES];

`ifdef RESET_TOP
  logic        depth_ready;
  logic        texel_ready;
  logic        pixel_valid;
  logic [31:0] pixel_data;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [39:0] scan_out;

  rpu_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .depth_valid    (1'b0),
    .depth_ready    (depth_ready),
    .depth_data     (64'd0),
    .texel_valid    (1'b0),
    .texel_ready    (texel_ready),
    .texel_data     (128'd0),
    .pixel_valid    (pixel_valid),
    .pixel_ready    (1'b1),
    .pixel_data     (pixel_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (40'd0),
    .scan_out       (scan_out)
  );

  initial begin
    control_name = '{"depth_ready", "texel_ready", "pixel_valid", "ring_in_ready", "ring_out_valid"};
    control_domain = '{CORE, CORE, CORE, RING, RING};
    bus_name = '{"pixel_data", "ring_out_data"};
    bus_width = '{32, 16};
    bus_domain = '{CORE, RING};
  end

  always_comb begin
    control_value[0] = {1'b0, depth_ready};
    control_value[1] = {1'b0, texel_ready};
    control_value[2] = {1'b0, pixel_valid};
    control_value[3] = {1'b0, ring_in_ready};
    control_value[4] = {1'b0, ring_out_valid};
    bus_value[0] = pixel_data;
    bus_valid[0] = pixel_valid;
    bus_value[1] = {16'd0, ring_out_data};
    bus_valid[1] = ring_out_valid;
  end
`else
  logic [10:0] read_u;
  logic [10:0] read_v;
  logic [1:0]  read_state;
  logic [1:0]  scan_out;

  rpu_lane dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .lane_row   (4'd0),
    .stall      (1'b0),
    .plane_load (1'b0),
    .plane_data ('0),
    .read_col   (4'd0),
    .read_u     (read_u),
    .read_v     (read_v),
    .read_state (read_state),
    .scan_en    (1'b0),
    .scan_in    (2'd0),
    .scan_out   (scan_out)
  );

  // The pixel read is meaningful once read_state leaves 0 (empty)
  initial begin
    control_name = '{"read_state"};
    control_domain = '{CORE};
    bus_name = '{"read_u", "read_v"};
    bus_width = '{11, 11};
    bus_domain = '{CORE, CORE};
  end

  always_comb begin
    control_value[0] = read_state;
    bus_value[0] = {21'd0, read_u};
    bus_valid[0] = (read_state != 2'd0);
    bus_value[1] = {21'd0, read_v};
    bus_valid[1] = (read_state != 2'd0);
  end
`endif

  // Clocks
  always #(CORE_PERIOD_NS / 2.0 * 1ns) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE_NS * 1ns);
    forever #(RING_PERIOD_NS / 2.0 * 1ns) ring_clk = ~ring_clk;
  end

  // Resets, asserted from the start. +reset_pin=x holds both pins at X and
  // +reset_pin=never holds them high, for the check's failing cases.
  string reset_pin;
  logic asserted_level;
  int core_reset_cycles;
  int ring_reset_cycles;

  initial begin
    if (!$value$plusargs("reset_pin=%s", reset_pin)) reset_pin = "asserted";
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) core_reset_cycles = 20;
    if (!$value$plusargs("ring_reset_cycles=%d", ring_reset_cycles)) ring_reset_cycles = 4;
    case (reset_pin)
      "asserted": asserted_level = 1'b0;
      "x":        asserted_level = 1'bx;
      "never":    asserted_level = 1'b1;
      default: begin
        $display("FAIL reset check %s: unknown +reset_pin=%s", LEVEL, reset_pin);
        $error("reset_pin");
        $finish;
      end
    endcase
    core_rst_n = asserted_level;
    ring_rst_n = asserted_level;
  end

  bit core_released;
  bit ring_released;

  initial begin
    #1ps;
    repeat (core_reset_cycles) @(negedge core_clk);
    if (reset_pin == "asserted") core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    #1ps;
    repeat (ring_reset_cycles) @(negedge ring_clk);
    if (reset_pin == "asserted") ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  // Each domain is judged from its fourth rising edge after the pin falls
  bit   window [2];
  realtime window_start [2];

  initial begin
    repeat (ACTING_EDGES) @(posedge core_clk);
    window[CORE] = 1'b1;
    window_start[CORE] = $realtime;
  end

  initial begin
    repeat (ACTING_EDGES) @(posedge ring_clk);
    window[RING] = 1'b1;
    window_start[RING] = $realtime;
  end

  // Samples at every falling edge of core_clk
  int      samples [CONTROLS];
  int      unknown_samples [CONTROLS];
  realtime first_unknown [CONTROLS];
  realtime last_unknown [CONTROLS];
  realtime known_since [CONTROLS];
  logic [1:0] final_value [CONTROLS];
  int      bus_samples [BUSES];
  int      bus_most_unknown [BUSES];
  int      bus_unknown_at_end [BUSES];
  int      bus_unknown_while_valid [BUSES];

  function automatic int unknown_bits(logic [31:0] value, int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) count++;
    end
    return count;
  endfunction

  always @(negedge core_clk) begin
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(control_value[index])) known_since[index] = -1.0;
      else if (known_since[index] < 0.0) known_since[index] = $realtime;
      if (window[control_domain[index]]) begin
        samples[index]++;
        if ($isunknown(control_value[index])) begin
          if (unknown_samples[index] == 0) first_unknown[index] = $realtime;
          unknown_samples[index]++;
          last_unknown[index] = $realtime;
        end
      end
      final_value[index] = control_value[index];
    end
    for (int index = 0; index < BUSES; index++) begin
      int count;
      count = unknown_bits(bus_value[index], bus_width[index]);
      if (window[bus_domain[index]]) begin
        bus_samples[index]++;
        if (count > bus_most_unknown[index]) bus_most_unknown[index] = count;
        if (count > 0 && bus_valid[index] !== 1'b0) bus_unknown_while_valid[index]++;
      end
      bus_unknown_at_end[index] = count;
    end
  end

  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic string value_text(logic [1:0] value);
`ifdef RESET_TOP
    return $sformatf("%b", value[0]);
`else
    return $sformatf("%b", value);
`endif
  endfunction

  // Report
  initial begin
    int failures;
    foreach (known_since[index]) known_since[index] = -1.0;
    wait (core_released && ring_released);
    repeat (RUN_CYCLES) @(posedge core_clk);

    $display("%s four-state reset, reset pin %s: core %.3f ns, ring %.1f ns, resets held %0d core and %0d ring cycles, then %0d core cycles",
             LEVEL, reset_pin, CORE_PERIOD_NS, RING_PERIOD_NS, core_reset_cycles, ring_reset_cycles, RUN_CYCLES);
    $display("check window from %.3f ns (core) and %.3f ns (ring)", window_start[CORE], window_start[RING]);
    $display("output          domain  samples  X or Z  first X (ns)  last X (ns)  known since (ns)  end  result");
    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      string result;
      result = (unknown_samples[index] == 0 && samples[index] > 0) ? "PASS" : "FAIL";
      if (result == "FAIL") failures++;
      $display("%s %6s  %7d  %6d  %12s  %11s  %16s  %3s  %s",
               pad(control_name[index], 15), control_domain[index] == CORE ? "core" : "ring",
               samples[index], unknown_samples[index],
               unknown_samples[index] ? $sformatf("%.3f", first_unknown[index]) : "-",
               unknown_samples[index] ? $sformatf("%.3f", last_unknown[index]) : "-",
               known_since[index] >= 0.0 ? $sformatf("%.3f", known_since[index]) : "never",
               value_text(final_value[index]), result);
    end
    $display("bus             width  samples  most X bits  X bits at end  X while valid  result");
    for (int index = 0; index < BUSES; index++) begin
      string result;
      result = (bus_unknown_while_valid[index] == 0) ? "PASS" : "FAIL";
      if (result == "FAIL") failures++;
      $display("%s %5d  %7d  %11d  %13d  %13d  %s", pad(bus_name[index], 15), bus_width[index],
               bus_samples[index], bus_most_unknown[index], bus_unknown_at_end[index],
               bus_unknown_while_valid[index], result);
    end

    if (failures == 0) begin
      $display("PASS reset check %s: every control output known from the fourth edge after reset", LEVEL);
    end else begin
      $display("FAIL reset check %s: %0d outputs unknown after reset", LEVEL, failures);
      $error("reset check");
    end
    $finish;
  end

endmodule
