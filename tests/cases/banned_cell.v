module banned_block (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire n1;
  AO211x2_ASAP7_75t_R u_ao211 (.A1(a), .A2(b), .B(c), .C(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n1), .QN(y));
endmodule
