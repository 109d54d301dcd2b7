// Register of the scan capture reference, in place of the synthesized
// DFFHQN cells. The testbench deposits and reads state by name.
module capture_reference_flop (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  logic state;

  always @(posedge CLK) begin
    state <= D;
  end

  assign QN = ~state;

endmodule
