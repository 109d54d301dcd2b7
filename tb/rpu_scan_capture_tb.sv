// Scan capture of a gate netlist (rpu_lane, or rpu_top with SCAN_TOP) against its synthesized netlist
`timescale 1ns / 1ps

module rpu_scan_capture_tb;

  import rpu_scan_capture_cells::*;

  localparam real HALF_PERIOD_NS = 2.5;
  localparam int SHOWN_MISMATCHES = 8;
  localparam int LISTED_CELLS = 200;

`ifdef SCAN_TOP
  localparam string BENCH_LEVEL = "rpu_top";
  localparam int PORT_CHAINS = 40;
  localparam int INPUT_BITS = 213;
  localparam int INPUT_PORTS = 8;
  localparam string INPUT_NAMES [INPUT_PORTS] = '{"depth_valid", "depth_data", "texel_valid", "texel_data",
                                                  "pixel_ready", "ring_in_valid", "ring_in_data", "ring_out_ready"};
  localparam int INPUT_WIDTHS [INPUT_PORTS] = '{1, 64, 1, 128, 1, 1, 16, 1};
  localparam int OUTPUT_BITS = 53;
  localparam int OUTPUT_PORTS = 7;
  localparam string OUTPUT_NAMES [OUTPUT_PORTS] = '{"depth_ready", "texel_ready", "pixel_valid", "pixel_data",
                                                    "ring_in_ready", "ring_out_valid", "ring_out_data"};
  localparam int OUTPUT_WIDTHS [OUTPUT_PORTS] = '{1, 1, 1, 32, 1, 1, 16};
`else
  localparam string BENCH_LEVEL = "rpu_lane";
  localparam int PORT_CHAINS = 2;
  localparam int INPUT_BITS = 394;
  localparam int INPUT_PORTS = 5;
  localparam string INPUT_NAMES [INPUT_PORTS] = '{"lane_row", "stall", "plane_load", "plane_data", "read_col"};
  localparam int INPUT_WIDTHS [INPUT_PORTS] = '{4, 1, 1, 384, 4};
  localparam int OUTPUT_BITS = 24;
  localparam int OUTPUT_PORTS = 3;
  localparam string OUTPUT_NAMES [OUTPUT_PORTS] = '{"read_u", "read_v", "read_state"};
  localparam int OUTPUT_WIDTHS [OUTPUT_PORTS] = '{11, 11, 2};
`endif

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic reference_core_clk = 1'b0;
  logic reference_ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [PORT_CHAINS-1:0] scan_in = '0;
  wire  [PORT_CHAINS-1:0] scan_out;
  logic [INPUT_BITS-1:0] inputs = '0;
  wire  [OUTPUT_BITS-1:0] dut_outputs;
  wire  [OUTPUT_BITS-1:0] reference_outputs;

  // Netlist under test, and the reference, whose clocks run at capture only
`ifdef SCAN_TOP
  rpu_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .depth_valid    (inputs[212]),
    .depth_ready    (dut_outputs[52]),
    .depth_data     (inputs[211:148]),
    .texel_valid    (inputs[147]),
    .texel_ready    (dut_outputs[51]),
    .texel_data     (inputs[146:19]),
    .pixel_valid    (dut_outputs[50]),
    .pixel_ready    (inputs[18]),
    .pixel_data     (dut_outputs[49:18]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (inputs[17]),
    .ring_in_ready  (dut_outputs[17]),
    .ring_in_data   (inputs[16:1]),
    .ring_out_valid (dut_outputs[16]),
    .ring_out_ready (inputs[0]),
    .ring_out_data  (dut_outputs[15:0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  capture_reference_rpu_top reference (
    .core_clk       (reference_core_clk),
    .core_rst_n     (1'b1),
    .depth_valid    (inputs[212]),
    .depth_ready    (reference_outputs[52]),
    .depth_data     (inputs[211:148]),
    .texel_valid    (inputs[147]),
    .texel_ready    (reference_outputs[51]),
    .texel_data     (inputs[146:19]),
    .pixel_valid    (reference_outputs[50]),
    .pixel_ready    (inputs[18]),
    .pixel_data     (reference_outputs[49:18]),
    .ring_clk       (reference_ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (inputs[17]),
    .ring_in_ready  (reference_outputs[17]),
    .ring_in_data   (inputs[16:1]),
    .ring_out_valid (reference_outputs[16]),
    .ring_out_ready (inputs[0]),
    .ring_out_data  (reference_outputs[15:0]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       ()
  );
`else
  rpu_lane dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .lane_row   (inputs[393:390]),
    .stall      (inputs[389]),
    .plane_load (inputs[388]),
    .plane_data (inputs[387:4]),
    .read_col   (inputs[3:0]),
    .read_u     (dut_outputs[23:13]),
    .read_v     (dut_outputs[12:2]),
    .read_state (dut_outputs[1:0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  capture_reference_rpu_lane reference (
    .core_clk   (reference_core_clk),
    .core_rst_n (1'b1),
    .lane_row   (inputs[393:390]),
    .stall      (inputs[389]),
    .plane_load (inputs[388]),
    .plane_data (inputs[387:4]),
    .read_col   (inputs[3:0]),
    .read_u     (reference_outputs[23:13]),
    .read_v     (reference_outputs[12:2]),
    .read_state (reference_outputs[1:0]),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );
`endif

  rpu_scan_capture_access access ();

  // Pattern state
  bit [31:0] random_state;
  int patterns;
  int seed;
  int longest;
  int response_clock;
  bit   load [CELLS];
  logic captured [CELLS];
  bit   masked [CELLS];
  bit [63:0] memory_words [MEMORY_SLOTS][MEMORY_WORDS];
  bit [63:0] memory_outputs [MEMORY_SLOTS];
  int   input_weight [INPUT_BITS];
  int   weighted_bits [WEIGHTED_INPUT_SLOTS];
  real watchdog_ns = 0.0;

  // Results
  int     patterns_run [CLOCKS];
  longint cells_compared [CLOCKS];
  longint cells_changed [CLOCKS];
  longint own_compared [CLOCKS];
  longint cell_mismatches [CLOCKS];
  longint outputs_compared [CLOCKS];
  longint output_mismatches [CLOCKS];
  longint masked_cells [GROUPS][2];
  longint masked_outputs [OUTPUT_PORTS][2];
  int     differing_patterns [CELLS];
  int     patterns_differing;
  int     last_differing;
  int     changed_patterns [CELLS][CLOCKS];
  int     clock_errors;
  int     active_loads [int];
  int     active_inputs [WEIGHTED_INPUT_SLOTS];
  bit     clock_wrong [CELLS];
  string  mismatch_lines [$];
  string  clock_lines [$];

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic string padded(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  // Patterns come in order, so each is counted once
  function automatic void mark_differing(int pattern);
    if (pattern == last_differing) return;
    patterns_differing++;
    last_differing = pattern;
  endfunction

  // Lowest bit of an output port in the packed outputs
  function automatic int output_base(int port);
    int base = OUTPUT_BITS;
    for (int other = 0; other <= port; other++) base -= OUTPUT_WIDTHS[other];
    return base;
  endfunction

  function automatic int output_port(int index);
    for (int port = 0; port < OUTPUT_PORTS; port++) begin
      if (index >= output_base(port)) return port;
    end
    return OUTPUT_PORTS - 1;
  endfunction

  // Lowest bit of an input port in the packed inputs, or -1 for no such port
  function automatic int input_base(string name, output int width);
    int base = INPUT_BITS;
    for (int port = 0; port < INPUT_PORTS; port++) begin
      base -= INPUT_WIDTHS[port];
      if (INPUT_NAMES[port] == name) begin
        width = INPUT_WIDTHS[port];
        return base;
      end
    end
    width = 0;
    return -1;
  endfunction

  // A bit at even odds, or, for a weighted one, at its active value in 1
  // draw of WEIGHT_ODDS. Either takes one number, so the weights leave the
  // other draws of a seed as they were.
  function automatic bit draw(int active);
    bit [31:0] value = next_random();
    if (active < 0) return value[0];
    return (value % WEIGHT_ODDS == 0) ? active[0] : !active[0];
  endfunction

  function automatic string output_bit(int index);
    int port = output_port(index);
    if (OUTPUT_WIDTHS[port] == 1) return OUTPUT_NAMES[port];
    return $sformatf("%s[%0d]", OUTPUT_NAMES[port], index - output_base(port));
  endfunction

  task automatic pulse(bit core, bit ring);
    #(HALF_PERIOD_NS * 1ns);
    core_clk = core;
    ring_clk = ring;
    #(HALF_PERIOD_NS * 1ns);
    core_clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  function automatic void new_load();
    foreach (load[index]) load[index] = draw(WEIGHTED_LOAD[index]);
  endfunction

  function automatic void check_cell(int index, logic got, int pattern);
    logic expected;
    if (masked[index]) return;
    expected = captured[index] ^ OUT_INVERSION[index];
    cells_compared[response_clock]++;
    if (CLOCK[index] == response_clock) own_compared[response_clock]++;
    if (got !== expected) begin
      cell_mismatches[response_clock]++;
      differing_patterns[index]++;
      mark_differing(pattern);
      if (mismatch_lines.size() < SHOWN_MISMATCHES) begin
        mismatch_lines.push_back($sformatf("%7d  %s  %5d  %8d  %8d  %3d  %s", pattern, padded(CLOCK_NAMES[response_clock], 8),
                                           chain_of(index), index - FIRST[chain_of(index)], expected, got, NAMES[index]));
      end
    end
  endfunction

  function automatic int chain_of(int index);
    for (int chain = CHAINS - 1; chain >= 0; chain--) begin
      if (index >= FIRST[chain]) return chain;
    end
    return 0;
  endfunction

  // Shift the load in and, if asked, the last response out: every clock
  // pulses, and scan_out is read before each edge
  task automatic shift(bit compare, int pattern);
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int unloaded = LENGTHS[chain] - 1 - cycle;
        int loaded = longest - 1 - cycle;
        if (compare && unloaded >= 0) check_cell(FIRST[chain] + unloaded, scan_out[chain], pattern);
        scan_in[chain] = (loaded < LENGTHS[chain]) ? load[FIRST[chain] + loaded] ^ IN_INVERSION[FIRST[chain] + loaded]
                                                   : 1'b0;
      end
      pulse(1'b1, CLOCKS > 1);
    end
  endtask

  // One capture edge of one clock, with the reference loaded alike
  task automatic capture(int clock, int pattern);
    access.deposit(load);
    if (MEMORIES > 0) begin
      foreach (memory_words[memory, address]) memory_words[memory][address] = {next_random(), next_random()};
      foreach (memory_outputs[memory]) memory_outputs[memory] = {next_random(), next_random()};
      access.deposit_memories(memory_words, memory_outputs);
    end

    // Functional mode with the clocks still
    scan_en = 1'b0;
    for (int index = 0; index < INPUT_BITS; index++) inputs[index] = draw(input_weight[index]);
    foreach (active_loads[index]) active_loads[index] += (CLOCK[index] == clock && load[index] == WEIGHTED_LOAD[index][0]);
    for (int weighted = 0; weighted < WEIGHTED_INPUTS; weighted++) begin
      active_inputs[weighted] += (inputs[weighted_bits[weighted]] == WEIGHTED_INPUT_ACTIVE[weighted][0]);
    end
    #(HALF_PERIOD_NS * 1ns);
    for (int index = 0; index < OUTPUT_BITS; index++) begin
      if ($isunknown(reference_outputs[index])) begin
        masked_outputs[output_port(index)][reference_outputs[index] === 1'bz]++;
        continue;
      end
      outputs_compared[clock]++;
      if (dut_outputs[index] !== reference_outputs[index]) begin
        output_mismatches[clock]++;
        mark_differing(pattern);
        if (mismatch_lines.size() < SHOWN_MISMATCHES) begin
          mismatch_lines.push_back($sformatf("%7d  %s  %5s  %8s  %8d  %3d  output %s", pattern, padded(CLOCK_NAMES[clock], 8),
                                             "-", "-", reference_outputs[index], dut_outputs[index], output_bit(index)));
        end
      end
    end

    if (clock == 0) begin
      core_clk = 1'b1;
      reference_core_clk = 1'b1;
    end else begin
      ring_clk = 1'b1;
      reference_ring_clk = 1'b1;
    end
    #(HALF_PERIOD_NS * 1ns);
    {core_clk, ring_clk, reference_core_clk, reference_ring_clk} = '0;
    #(HALF_PERIOD_NS * 1ns);

    // The reference's response, and the cells that this clock must not move
    access.sample(captured);
    foreach (captured[index]) begin
      masked[index] = $isunknown(captured[index]);
      if (masked[index]) begin
        masked_cells[GROUP[index]][captured[index] === 1'bz]++;
      end else if (captured[index] != load[index]) begin
        cells_changed[clock]++;
        changed_patterns[index][clock]++;
      end
      if (CLOCK[index] != clock && captured[index] !== load[index]) begin
        clock_errors++;
        clock_wrong[index] = 1'b1;
        mark_differing(pattern);
        if (clock_lines.size() < SHOWN_MISMATCHES) begin
          clock_lines.push_back($sformatf("  %s described on %s, changed by a %s capture (pattern %0d)",
                                          NAMES[index], CLOCK_NAMES[CLOCK[index]], CLOCK_NAMES[clock], pattern));
        end
      end
    end
    patterns_run[clock]++;
    response_clock = clock;

    scan_en = 1'b1;
    #(HALF_PERIOD_NS * 1ns);
  endtask

  function automatic void report(output bit passed, output string verdict);
    longint compared;
    longint mismatches;
    longint output_total;
    longint output_differ;
    longint masked_total;
    int listed;
    int wrong_clocks;

    $display("%s scan capture: %0d chains, %0d cells, %0d output bits, %0d patterns per clock, seed %0d",
             LEVEL, CHAINS, CELLS, OUTPUT_BITS, patterns, seed);
    $display("clock     patterns  cell bits  own bits  changed  share  differ  output bits  differ");
    for (int clock = 0; clock < CLOCKS; clock++) begin
      $display("%s  %8d  %9d  %8d  %7d  %4.1f%%  %6d  %11d  %6d", padded(CLOCK_NAMES[clock], 8), patterns_run[clock],
               cells_compared[clock], own_compared[clock], cells_changed[clock],
               own_compared[clock] ? 100.0 * cells_changed[clock] / own_compared[clock] : 0.0, cell_mismatches[clock],
               outputs_compared[clock], output_mismatches[clock]);
      compared += cells_compared[clock];
      mismatches += cell_mismatches[clock];
      output_total += outputs_compared[clock];
      output_differ += output_mismatches[clock];
    end

    // Masked bits, by group and reason
    for (int group = 0; group < GROUPS; group++) begin
      for (int reason = 0; reason < 2; reason++) begin
        if (masked_cells[group][reason] > 0) begin
          if (masked_total == 0) $display("masked bits   group or port                       reason");
          $display("%11d   %s  reference captured %s", masked_cells[group][reason], padded(GROUP_NAMES[group], 34),
                   reason ? "Z" : "X");
          masked_total += masked_cells[group][reason];
        end
      end
    end
    for (int port = 0; port < OUTPUT_PORTS; port++) begin
      for (int reason = 0; reason < 2; reason++) begin
        if (masked_outputs[port][reason] > 0) begin
          if (masked_total == 0) $display("masked bits   group or port                       reason");
          $display("%11d   %s  reference output %s", masked_outputs[port][reason], padded(OUTPUT_NAMES[port], 34),
                   reason ? "Z" : "X");
          masked_total += masked_outputs[port][reason];
        end
      end
    end
    if (masked_total == 0) $display("masked bits: none (no reference register or output was X or Z)");

    // A load counts in the patterns of its own clock only
    $display("weighted, active in 1 pattern of %0d  value  patterns active", WEIGHT_ODDS);
    for (int weighted = 0; weighted < WEIGHTED_INPUTS; weighted++) begin
      $display("  input %s  %5d  %0d of %0d", padded(WEIGHTED_INPUT_NAMES[weighted], 30),
               WEIGHTED_INPUT_ACTIVE[weighted], active_inputs[weighted], patterns * CLOCKS);
    end
    foreach (active_loads[index]) begin
      $display("  load  %s  %5d  %0d of %0d %s", padded(NAMES[index], 30), WEIGHTED_LOAD[index], active_loads[index],
               patterns_run[CLOCK[index]], CLOCK_NAMES[CLOCK[index]]);
    end

    if (mismatch_lines.size() > 0) begin
      $display("first mismatches");
      $display("pattern  clock     chain  position  expected  got  cell");
      foreach (mismatch_lines[line]) $display("%s", mismatch_lines[line]);
    end
    foreach (differing_patterns[index]) begin
      if (differing_patterns[index] == 0) continue;
      if (listed == LISTED_CELLS) begin
        $display("and more cells that differ");
        break;
      end
      if (listed == 0) $display("cells that differ");
      $display("  differs at chain %0d position %0d: %s, in %0d of %0d patterns", chain_of(index),
               index - FIRST[chain_of(index)], NAMES[index], differing_patterns[index], patterns * CLOCKS);
      listed++;
    end
    if (clock_errors > 0) begin
      $display("cells changed by a clock that the description does not give them");
      foreach (clock_lines[line]) $display("%s", clock_lines[line]);
    end
    $display("patterns with a difference: %0d of %0d", patterns_differing, patterns * CLOCKS);

    foreach (clock_wrong[index]) wrong_clocks += clock_wrong[index];
    passed = (mismatches == 0 && output_differ == 0 && clock_errors == 0 && compared > 0);
    if (passed) begin
      verdict = $sformatf("PASS scan capture %s: %0d patterns, %0d cell bits and %0d output bits compared, none differ, %0d masked",
                          LEVEL, patterns * CLOCKS, compared, output_total, masked_total);
    end else if (compared == 0) begin
      verdict = $sformatf("FAIL scan capture %s: no cell bit compared", LEVEL);
    end else begin
      verdict = $sformatf({"FAIL scan capture %s: %0d of %0d cell bits and %0d of %0d output bits differ, ",
                           "%0d cells changed by a clock that the description does not give them (%0d captures), ",
                           "in %0d of %0d patterns"},
                          LEVEL, mismatches, compared, output_differ, output_total, wrong_clocks, clock_errors,
                          patterns_differing, patterns * CLOCKS);
    end
  endfunction

  // Cells that the reference changed, for the choice of faulty inputs
  function automatic bit write_changes(string path);
    int file = $fopen(path, "w");
    if (file == 0) return 1'b0;
    $fdisplay(file, "# %s cells whose reference value changed at capture, seed %0d, %0d patterns per clock", LEVEL,
              seed, patterns);
    $fdisplay(file, "# chain position instance clock patterns");
    foreach (changed_patterns[index, clock]) begin
      if (changed_patterns[index][clock] > 0) begin
        $fdisplay(file, "%0d %0d %s %s %0d", chain_of(index), index - FIRST[chain_of(index)], NAMES[index],
                  CLOCK_NAMES[clock], changed_patterns[index][clock]);
      end
    end
    $fclose(file);
    return 1'b1;
  endfunction

  initial begin
    bit passed;
    string verdict;
    string changes;
    int input_total;

    if (!$value$plusargs("patterns=%d", patterns)) patterns = 32;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0F0F);
    if (random_state == 0) random_state = 32'h1;

    if (LEVEL != BENCH_LEVEL || CHAINS != PORT_CHAINS) begin
      $error("scan description");
      $display("FAIL scan capture %s: the description is of %s with %0d chains, the ports have %0d",
               BENCH_LEVEL, LEVEL, CHAINS, PORT_CHAINS);
      $finish;
    end
    if (patterns <= 0) begin
      $error("no pattern");
      $display("FAIL scan capture %s: %0d patterns asked for", LEVEL, patterns);
      $finish;
    end

    // Weighted inputs, by name, and the weighted loads
    foreach (INPUT_WIDTHS[port]) input_total += INPUT_WIDTHS[port];
    if (input_total != INPUT_BITS) begin
      $error("input ports");
      $display("FAIL scan capture %s: the input ports add up to %0d bits, not %0d", LEVEL, input_total, INPUT_BITS);
      $finish;
    end
    foreach (input_weight[index]) input_weight[index] = -1;
    for (int weighted = 0; weighted < WEIGHTED_INPUTS; weighted++) begin
      int width;
      weighted_bits[weighted] = input_base(WEIGHTED_INPUT_NAMES[weighted], width);
      if (width != 1) begin
        $error("weighted input");
        $display("FAIL scan capture %s: weighted input %s is no 1-bit input of the bench", LEVEL,
                 WEIGHTED_INPUT_NAMES[weighted]);
        $finish;
      end
      input_weight[weighted_bits[weighted]] = WEIGHTED_INPUT_ACTIVE[weighted];
    end
    foreach (WEIGHTED_LOAD[index]) begin
      if (WEIGHTED_LOAD[index] >= 0) active_loads[index] = 0;
    end
    longest = 0;
    foreach (LENGTHS[chain]) longest = (LENGTHS[chain] > longest) ? LENGTHS[chain] : longest;
    watchdog_ns = 4.0 * (patterns * CLOCKS + 1) * (longest + 8) * 2.0 * HALF_PERIOD_NS;

    new_load();
    shift(1'b0, 0);
    for (int pattern = 1; pattern <= patterns * CLOCKS; pattern++) begin
      capture((pattern - 1) % CLOCKS, pattern);
      new_load();
      shift(1'b1, pattern);
    end

    report(passed, verdict);
    if ($value$plusargs("changes=%s", changes) && !write_changes(changes)) begin
      passed = 1'b0;
      verdict = $sformatf("FAIL scan capture %s: can't write %s", LEVEL, changes);
    end
    if (!passed) $error("scan capture");
    $display("%s", verdict);
    $finish;
  end

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns * 1ns);
    $error("scan capture time-out");
    $display("FAIL scan capture %s: time-out after %0.0f ns", LEVEL, watchdog_ns);
    $finish;
  end

endmodule
