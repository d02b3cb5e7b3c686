// Integrated clock gate for register banks that load rarely.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,    // scan_en, so that every gated register shifts
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
