// Texel port at the west edge. Beats are registered at the pin and carried
// east to the texel store's FIFO, and the FIFO returns one credit for every
// quad the loader takes. texel_ready is a register that rises only while a
// credit is left after every beat that may already be on its way.
module rpu_texel_in #(
  parameter int FIFO_DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         cfg_loaded,

  input  logic         texel_valid,
  output logic         texel_ready,
  input  logic [127:0] texel_data,

  output logic         quad_valid,
  output logic [119:0] quad_data,
  input  logic         quad_taken
);

  localparam int CREDIT_W = $clog2(FIFO_DEPTH + 1);

  // Input register
  logic         input_valid;
  logic [119:0] input_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= texel_valid & texel_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= {texel_data[125:96], texel_data[93:64], texel_data[61:32], texel_data[29:0]};
  end

  // On the way east
  logic carry_clk;

  rpu_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (test_enable),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= input_valid;
    end
  end

  always_ff @(posedge carry_clk) begin
    quad_data <= input_data;
  end

  // Credits
  logic                taken_returned;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_returned <= 1'b0;
    end else begin
      taken_returned <= quad_taken;
    end
  end

  assign credits_next = credits - CREDIT_W'(input_valid) + CREDIT_W'(taken_returned);

  // A beat taken in this cycle shows in input_valid only in the next one.
  // Keep one more credit back while ready is high to cover it.
  always_ff @(posedge clk) begin
    if (rst) begin
      credits     <= CREDIT_W'(FIFO_DEPTH);
      texel_ready <= 1'b0;
    end else begin
      credits     <= credits_next;
      texel_ready <= cfg_loaded & (credits_next > CREDIT_W'(texel_ready));
    end
  end

endmodule
