module clean_block (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  AO21x1_ASAP7_75t_L u_ao (.A1(n1), .A2(b), .B(a), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n2), .QN(y));
  FILLERxp5_ASAP7_75t_R u_fill ();
endmodule
