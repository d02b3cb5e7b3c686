// Proof wrapper: the move engine never reads a path position with index nine.
module engine_path_index_check #(
  parameter logic [3:0] NEVER = 4'd9    // index that no move state may hold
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

  // STATES THAT READ dest_position
  // The values follow the order of move_engine's state_t.
  localparam logic [5:0] MOVE_INCREMENT = 6'd27;
  localparam logic [5:0] MOVE_WRITE = 6'd28;
  localparam logic [5:0] MOVE_DECREMENT = 6'd29;
  localparam logic [5:0] MOVE_FINISH = 6'd30;

  logic [5:0] state;
  logic [3:0] dest_index;
  logic       reset_done = 1'b0;
  logic       reading;

  move_engine u_engine (
    .clk            (clk),
    .reset          (reset),
    .cmd_start      (cmd_start),
    .cmd_op         (cmd_op),
    .cmd_key        (cmd_key),
    .cmd_tail0      (cmd_tail0),
    .cmd_tail1      (cmd_tail1),
    .lookup_enable  (lookup_enable),
    .row_rsp        (row_rsp),
    .stash_entries  (stash_entries),
    .state          (state),
    .dest_index     (dest_index)
  );

  always @(posedge clk) begin
    if (reset)
      reset_done <= 1'b1;
  end

  initial assume (reset);

  assign reading = state == MOVE_INCREMENT || state == MOVE_WRITE || state == MOVE_DECREMENT || state == MOVE_FINISH;

  always @(*) begin
    if (reset_done && !reset && reading)
      assert (dest_index != NEVER);
  end

endmodule
