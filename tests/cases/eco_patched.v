module counter (clk, enable, count);
 input clk;
 input enable;
 output [1:0] count;
 wire q0;
 wire q1;
 wire d0;
 wire d1;
 DFFHQNx1_ASAP7_75t_R \count_reg[0]  (.CLK(clk), .D(d0), .QN(q0));
 DFFHQNx1_ASAP7_75t_R \count_reg[1]  (.CLK(clk), .D(d1), .QN(q1));
 XNOR2xp5_ASAP7_75t_R _1_ (.A(q0), .B(enable), .Y(d0));
 XOR2xp5_ASAP7_75t_R _2_ (.A(q0), .B(q1), .Y(d1));
 INVx1_ASAP7_75t_R _3_ (.A(q0), .Y(count[0]));
 INVx1_ASAP7_75t_R _4_ (.A(q1), .Y(count[1]));
endmodule
