// Proof wrapper: every slot write that the move engine sends holds a valid slot or zeros.
module engine_slot_write_check #(
  parameter bit ZERO_ALLOWED = 1'b1    // a delete writes an all-zero slot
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

  localparam logic [2:0] WRITE_SLOT = 3'd2;   // CMD_WRITE_SLOT

  logic [289:0] row_cmd;
  logic         reset_done = 1'b0;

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

  always @(posedge clk) begin
    if (reset)
      reset_done <= 1'b1;
  end

  initial assume (reset);

  // COMMAND WORDS
  // Each row's word is valid, op, tile, address, slot and data, from the top bit down.
  genvar r;
  generate
    for (r = 0; r < 2; r = r + 1) begin : gen_row
      wire [144:0] word = row_cmd[145*r +: 145];
      wire [127:0] data = word[127:0];

      always @(*) begin
        if (reset_done && word[144] && word[143:141] == WRITE_SLOT)
          assert (data[127] || (ZERO_ALLOWED && data == 128'd0));
      end
    end
  endgenerate

endmodule
