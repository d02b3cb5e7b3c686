// Proof wrapper: every command word that the move engine sends has a known tile operation.
module engine_ops_check #(
  parameter logic [2:0] LAST_OP = 3'd5  // highest operation of the tile commands
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          cmd_start,
  input  logic [1:0]    cmd_op,
  input  logic [23:0]   cmd_key,
  input  logic [47:0]   cmd_tail0,
  input  logic [47:0]   cmd_tail1,
  input  logic          lookup_enable,
  input  logic [263:0]  row_rsp,
  input  logic [1535:0] stash_entries
);

  logic [289:0] row_cmd;

  move_engine u_engine (
    .clk            (clk),
    .reset          (reset),
    .cmd_start      (cmd_start),
    .cmd_op         (cmd_op),
    .cmd_key        (cmd_key),
    .cmd_tail0      (cmd_tail0),
    .cmd_tail1      (cmd_tail1),
    .lookup_enable  (lookup_enable),
    .busy           (),
    .done           (),
    .outcome        (),
    .moves          (),
    .location       (),
    .occupancy      (),
    .stash_count    (),
    .row_cmd        (row_cmd),
    .row_rsp        (row_rsp),
    .stash_entries  (stash_entries),
    .stash_we       (),
    .stash_index    (),
    .stash_wdata    ()
  );

  // Row 0 sits in the upper half of the flattened pair, and both rows share the op.
  logic [1:0] command_valid;
  logic [2:0] command_op;

  assign command_valid = {row_cmd[144], row_cmd[289]};
  assign command_op = row_cmd[143:141];

  logic reset_done = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_done <= 1'b1;
  end

  initial assume (reset);

  always @(*) begin
    if (reset_done && command_valid != 2'b00)
      assert (command_op <= LAST_OP);
  end

endmodule
