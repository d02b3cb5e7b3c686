// West-edge input register of one search port.
module key_input
  import ecmp_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              lookup_enable,

  // KEY FROM THE PARSER
  input  logic              key_valid,
  input  logic [KEY_W-1:0]  key_exact,
  input  logic [PORT_W-1:0] key_src_port,
  input  logic [PORT_W-1:0] key_dst_port,
  input  logic [TAG_W-1:0]  key_tag,

  // KEY TO COLUMN 0 OF BOTH ROWS
  output logic              out_valid,
  output logic              out_search,
  output logic [KEY_W-1:0]  out_exact,
  output logic [PORT_W-1:0] out_src_port,
  output logic [PORT_W-1:0] out_dst_port,
  output logic [TAG_W-1:0]  out_tag
);

  // The enable comes from the register block at the far end of the east strip, so it is
  // registered here. It changes only on a register write, so the extra cycles are not seen.
  logic enable_local;

  always_ff @(posedge clk) begin
    enable_local <= lookup_enable;
  end

  // VALID AND SEARCH FLAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_search <= 1'b0;
    end else begin
      out_valid <= key_valid;
      out_search <= key_valid && enable_local;
    end
  end

  // KEY FIELDS
  always_ff @(posedge clk) begin
    out_exact <= key_exact;
    out_src_port <= key_src_port;
    out_dst_port <= key_dst_port;
    out_tag <= key_tag;
  end

endmodule
