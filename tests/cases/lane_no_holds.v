// A routed-netlist fragment with a register and a plain buffer but no hold
// buffer: the hold-buffer count must fail on it
module rpu_lane (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  BUFx2_ASAP7_75t_R buf1 (.A(d), .Y(n1));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(n1), .QN(q));
endmodule
