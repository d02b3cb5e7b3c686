module wires_only (a, y);
  input a;
  output y;
  assign y = a;
endmodule
