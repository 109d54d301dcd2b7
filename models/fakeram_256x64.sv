// Project model of the fakeram_256x64 macro: a plain write, and a read on every enabled
// edge, so a write also changes rd_out to the old word at its address. The
// output holds while ce_in is low. The kit's own model ORs writes into the
// old word and drives X while disabled, and is never compiled here.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
