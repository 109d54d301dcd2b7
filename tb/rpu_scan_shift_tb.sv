// Scan shift through every chain of a gate netlist (rpu_lane, or rpu_top with SCAN_TOP)
`timescale 1ns / 1ps

module rpu_scan_shift_tb;

  import rpu_scan_chains::*;

  localparam int FLUSH_BITS = 16;
  localparam int MARGIN_BITS = 16;
  localparam real SHIFT_PERIOD_NS = 5.0;

`ifdef SCAN_TOP
  localparam int PORT_CHAINS = 40;
  localparam string LEVEL = "rpu_top";
`else
  localparam int PORT_CHAINS = 2;
  localparam string LEVEL = "rpu_lane";
`endif

  logic clk = 1'b0;
  logic scan_en;
  logic [PORT_CHAINS-1:0] scan_in;
  wire  [PORT_CHAINS-1:0] scan_out;

  // Both clocks shift together, and every functional input is idle
`ifdef SCAN_TOP
  rpu_top dut (
    .core_clk       (clk),
    .core_rst_n     (1'b1),
    .depth_valid    (1'b0),
    .depth_ready    (),
    .depth_data     (64'd0),
    .texel_valid    (1'b0),
    .texel_ready    (),
    .texel_data     (128'd0),
    .pixel_valid    (),
    .pixel_ready    (1'b1),
    .pixel_data     (),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (),
    .ring_in_data   (16'd0),
    .ring_out_valid (),
    .ring_out_ready (1'b1),
    .ring_out_data  (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  rpu_lane dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .lane_row   (4'd0),
    .stall      (1'b0),
    .plane_load (1'b0),
    .plane_data ('0),
    .read_col   (4'd0),
    .read_u     (),
    .read_v     (),
    .read_state (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  always #(SHIFT_PERIOD_NS / 2.0 * 1ns) clk = ~clk;

  // Stimulus and response
  int longest;
  int random_bits;
  int cycles;
  bit   stimulus [PORT_CHAINS][];
  logic response [PORT_CHAINS][];

  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic build_stimulus();
    longest = 0;
    foreach (LENGTHS[chain]) longest = (LENGTHS[chain] > longest) ? LENGTHS[chain] : longest;
    random_bits = longest + 64;
    cycles = FLUSH_BITS + random_bits + longest + MARGIN_BITS;
    for (int chain = 0; chain < PORT_CHAINS; chain++) begin
      bit [31:0] state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0F0F);
      stimulus[chain] = new[cycles];
      response[chain] = new[cycles];
      for (int t = 0; t < cycles; t++) begin
        if (t >= FLUSH_BITS && t < FLUSH_BITS + random_bits) begin
          state = next_state(state);
          stimulus[chain][t] = state[31];
        end else begin
          stimulus[chain][t] = 1'b0;
        end
      end
    end
  endtask

  // First cycle at which the response differs from the stimulus delayed and
  // inverted as given, or -1 if the whole response repeats it
  function automatic int first_mismatch(int chain, int delay, bit inverted);
    for (int t = delay; t < cycles; t++) begin
      if (response[chain][t] !== (stimulus[chain][t - delay] ^ inverted)) return t;
    end
    return -1;
  endfunction

  initial begin
    int failures;
    int measured;
    bit inverted;
    bit expected_inverted;

    if (CHAINS != PORT_CHAINS) begin
      $display("FAIL scan shift %s: %0d expected lengths for %0d chains", LEVEL, CHAINS, PORT_CHAINS);
      $error("chain count");
      $finish;
    end
    build_stimulus();

    // Each shift cycle reads scan_out, then offers the next bit
    scan_en = 1'b1;
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < PORT_CHAINS; chain++) begin
        response[chain][t] = scan_out[chain];
        scan_in[chain] = stimulus[chain][t];
      end
      @(negedge clk);
    end

    // Judge every chain
    $display("%s scan shift: %0d chains, %0d shift cycles, %0d random bits after %0d zeros",
             LEVEL, PORT_CHAINS, cycles, random_bits, FLUSH_BITS);
    $display("chain  expected  measured  polarity  result");
    failures = 0;
    for (int chain = 0; chain < PORT_CHAINS; chain++) begin
      measured = -1;
      for (int delay = 1; delay <= longest + MARGIN_BITS && measured < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && measured < 0; polarity++) begin
          if (first_mismatch(chain, delay, bit'(polarity)) < 0) begin
            measured = delay;
            inverted = bit'(polarity);
          end
        end
      end
      expected_inverted = LENGTHS[chain][0];
      if (measured == LENGTHS[chain] && inverted == expected_inverted) begin
        $display("%5d  %8d  %8d  %8s  PASS", chain, LENGTHS[chain], measured,
                 inverted ? "inverted" : "true");
      end else begin
        failures++;
        if (measured < 0) begin
          $display("%5d  %8d  %8s  %8s  FAIL (at the expected length the first mismatch is at cycle %0d)",
                   chain, LENGTHS[chain], "none", "-",
                   first_mismatch(chain, LENGTHS[chain], expected_inverted));
        end else begin
          $display("%5d  %8d  %8d  %8s  FAIL (expected %s)", chain, LENGTHS[chain], measured,
                   inverted ? "inverted" : "true", expected_inverted ? "inverted" : "true");
        end
      end
    end

    if (failures == 0) begin
      $display("PASS scan shift %s: %0d of %0d chains", LEVEL, PORT_CHAINS, PORT_CHAINS);
    end else begin
      $display("FAIL scan shift %s: %0d of %0d chains wrong", LEVEL, failures, PORT_CHAINS);
      $error("scan shift");
    end
    $finish;
  end

endmodule
