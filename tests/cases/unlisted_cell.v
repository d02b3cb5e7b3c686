module sram_flavour_block (a, y);
  input a;
  output y;
  BUFx2_ASAP7_75t_SRAM u_buffer (.A(a), .Y(y));
endmodule
