module leaf_stage (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  HB1xp67_ASAP7_75t_R hold_buffer (.A(d), .Y(n1));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n1), .QN(q));
endmodule

module parent_block (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  leaf_stage \u_stage[0]  (.clk(clk), .d(d[0]), .q(q[0]));
  leaf_stage \u_stage[1]  (.clk(clk), .d(d[1]), .q(q[1]));
endmodule
