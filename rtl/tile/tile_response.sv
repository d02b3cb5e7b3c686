// Slotted response chain register and the tile's own held response.
module tile_response
  import ecmp_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic [TILE_W-1:0]  tile_id,

  input  logic               rsp_in_valid,
  input  logic [TILE_W-1:0]  rsp_in_tile,
  input  logic [SLOT_W-1:0]  rsp_in_data,
  output logic               rsp_out_valid,
  output logic [TILE_W-1:0]  rsp_out_tile,
  output logic [SLOT_W-1:0]  rsp_out_data,

  input  logic               load,
  input  logic [SLOT_W-1:0]  load_data,
  output logic               held_valid
);

  logic              held_clk;
  logic [SLOT_W-1:0] held_data;
  logic              send;

  // HELD RESPONSE
  // The response waits for a cycle in which no response arrives from the west.
  assign send = held_valid && !rsp_in_valid;

  always_ff @(posedge clk) begin
    if (reset)
      held_valid <= 1'b0;
    else if (load)
      held_valid <= 1'b1;
    else if (send)
      held_valid <= 1'b0;
  end

  clock_gate u_gate_held (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= load_data;
  end

  // CHAIN REGISTER
  always_ff @(posedge clk) begin
    if (reset)
      rsp_out_valid <= 1'b0;
    else
      rsp_out_valid <= rsp_in_valid || held_valid;
  end

  always_ff @(posedge clk) begin
    if (rsp_in_valid) begin
      rsp_out_tile <= rsp_in_tile;
      rsp_out_data <= rsp_in_data;
    end else if (held_valid) begin
      rsp_out_tile <= tile_id;
      rsp_out_data <= held_data;
    end else begin
      rsp_out_tile <= '0;
      rsp_out_data <= '0;
    end
  end

  held_overwrite: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(load && held_valid))
    else $error("held response of tile overwritten");

endmodule
