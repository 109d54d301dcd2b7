// Reciprocal of a vertex depth or a triangle area. The input is normalised to 16 bits, the
// next stage reads the 64-entry seed table, and the Newton step s * (2^24 - m * s) is taken
// as s * 2^24 - s^2 * m, which needs one product, from a multiplier outside (mul_* ports,
// carry-save). The *_next outputs give what the next enabled stage loads, for users that
// register multiplier operands a cycle early.
module rpu_recip (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable_normalize,
  input  logic        enable_product,
  input  logic        enable_final,
  input  logic [33:0] value,
  output logic [17:0] mul_a,
  output logic [17:0] mul_b,
  output logic [17:0] mul_b_next,
  input  logic [35:0] mul_sum,
  input  logic [35:0] mul_carry,
  output logic [16:0] recip,
  output logic [16:0] recip_next,
  output logic [5:0]  length
);

  // Normalise
  logic [5:0]  leading_zeros;
  logic [33:0] shifted;
  logic [15:0] mantissa_next;
  logic [5:0]  index;
  logic [7:0]  seed;
  logic [15:0] seed_square;

  always_comb begin
    leading_zeros = 6'd34;
    for (int bit_index = 0; bit_index < 34; bit_index++) begin
      if (value[bit_index]) begin
        leading_zeros = 6'(33 - bit_index);
      end
    end
  end

  assign shifted = value << leading_zeros;
  assign mantissa_next = shifted[33:18];

  logic        normalize_clk;
  logic [15:0] mantissa;
  logic [5:0]  length_normalized;

  rpu_clock_gate u_gate_normalize (
    .clk         (clk),
    .enable      (enable_normalize),
    .test_enable (test_enable),
    .gated_clk   (normalize_clk)
  );

  always_ff @(posedge normalize_clk) begin
    mantissa <= mantissa_next;
    length_normalized <= 6'd34 - leading_zeros;
  end

  // Seed table, read in the product stage
  always_comb begin
    index = mantissa[14:9];
    seed = '0;
    seed_square = '0;
    for (int entry = 0; entry < 64; entry++) begin
      if (index == 6'(entry)) begin
        seed = 8'(32768 / (129 + 2 * entry));
        seed_square = 16'((32768 / (129 + 2 * entry)) * (32768 / (129 + 2 * entry)));
      end
    end
  end

  assign mul_a = {2'b00, seed_square};
  assign mul_b = {2'b00, mantissa};
  assign mul_b_next = {2'b00, mantissa_next};

  // Product stage
  logic       product_clk;
  logic [7:0] seed_product;
  logic [5:0] length_product;

  rpu_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (enable_product),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    seed_product <= seed;
    length_product <= length_normalized;
  end

  // Newton step
  logic [35:0] difference;
  logic        final_clk;

  assign difference = {4'b0000, seed_product, 24'd0} + ~mul_sum + ~mul_carry + 36'd2;

  rpu_clock_gate u_gate_final (
    .clk         (clk),
    .enable      (enable_final),
    .test_enable (test_enable),
    .gated_clk   (final_clk)
  );

  assign recip_next = difference[31:15];

  always_ff @(posedge final_clk) begin
    recip <= recip_next;
    length <= length_product;
  end

endmodule
