// Bad input of scripts/hold_buffers.py: hold2 drives a net that no pin
// loads, which the count must report as a failure
module rpu_top (clk, d, q);
 input clk;
 input d;
 output q;
 wire n1;
 wire n2;
 wire n3;
 HB1xp67_ASAP7_75t_L hold1 (.A(d),
    .Y(n1));
 DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk),
    .D(n1),
    .QN(q));
 HB1xp67_ASAP7_75t_L hold2 (.A(n2),
    .Y(n3));
endmodule
