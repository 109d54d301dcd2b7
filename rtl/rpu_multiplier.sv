// Shared multiplier: one signed product a * b per cycle, registered in carry-save form.
// Radix-4 Booth digits of b select multiples of a, and a tree of 3:2 compressors reduces the
// rows to two, so the user finishes the product (sum + carry, modulo 2^(A_W+B_W)) with its
// own adder in the next cycle, often together with other terms. negate flips every Booth
// digit and so returns -a * b exactly.
module rpu_multiplier #(
  parameter int A_W = 18,
  parameter int B_W = 18
) (
  input  logic                   clk,
  input  logic                   enable,
  input  logic                   test_enable,
  input  logic signed [A_W-1:0]  a,
  input  logic signed [B_W-1:0]  b,
  input  logic                   negate,
  output logic [A_W+B_W-1:0]     sum,
  output logic [A_W+B_W-1:0]     carry
);

  localparam int P      = A_W + B_W;
  localparam int DIGITS = B_W / 2;
  localparam int PP_W   = A_W + 1;
  localparam int ROWS   = DIGITS + 1;

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // Sign correction of the rows, whose top bits are stored inverted
  function automatic logic [P-1:0] sign_constant();
    logic [P-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (P'(1) << (PP_W - 1 + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [P-1:0] SIGN_CONSTANT = sign_constant();

  // Booth rows
  logic [P-1:0]      booth_rows [ROWS];
  logic [DIGITS-1:0] digit_negative;
  logic [B_W:0]      b_ext;

  assign b_ext = {b, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]      triple;
    logic            one;
    logic            two;
    logic [PP_W-1:0] magnitude;
    logic [PP_W-1:0] row_bits;
    logic [P-1:0]    row;

    assign triple = b_ext[2*digit +: 3];
    assign one = triple[1] ^ triple[0];
    assign two = (triple == 3'b011) | (triple == 3'b100);
    assign digit_negative[digit] = triple[2] ^ negate;

    always_comb begin
      magnitude = '0;
      if (one) begin
        magnitude = PP_W'(a);
      end
      if (two) begin
        magnitude = {a, 1'b0};
      end
      row_bits = digit_negative[digit] ? ~magnitude : magnitude;
      row_bits[PP_W-1] = ~row_bits[PP_W-1];
    end

    // The +1 of the previous row's negation fills a free bit below this row
    if (digit == 0) begin : g_first
      assign row = P'(row_bits);
    end else begin : g_next
      assign row = (P'(row_bits) << (2 * digit)) | (P'(digit_negative[digit-1]) << (2 * digit - 2));
    end

    assign booth_rows[digit] = row;
  end

  assign booth_rows[DIGITS] = SIGN_CONSTANT + (P'(digit_negative[DIGITS-1]) << (2 * DIGITS - 2));

  // Compressor tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_after(ROWS, level);
    localparam int GROUPS = COUNT / 3;
    localparam int REST   = COUNT % 3;

    logic [P-1:0] rows_in  [ROWS];
    logic [P-1:0] rows_out [ROWS];

    if (level == 0) begin : g_booth
      assign rows_in = booth_rows;
    end else begin : g_previous
      assign rows_in = g_level[level-1].rows_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [P-1:0] x;
      logic [P-1:0] y;
      logic [P-1:0] z;

      assign x = rows_in[3*group];
      assign y = rows_in[3*group+1];
      assign z = rows_in[3*group+2];
      assign rows_out[2*group] = x ^ y ^ z;
      assign rows_out[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar rest = 0; rest < REST; rest++) begin : g_rest
      assign rows_out[2*GROUPS+rest] = rows_in[3*GROUPS+rest];
    end

    for (genvar unused = 2 * GROUPS + REST; unused < ROWS; unused++) begin : g_unused
      assign rows_out[unused] = '0;
    end
  end

  // Carry-save register
  logic gated_clk;

  rpu_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    sum <= g_level[LEVELS-1].rows_out[0];
    carry <= g_level[LEVELS-1].rows_out[1];
  end

endmodule
