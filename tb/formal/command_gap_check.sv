// Proof wrapper: the move engine accepts a command only after quiet idle cycles.
module engine_command_gap_check #(
  parameter int QUIET = 2               // idle cycles without reset or acceptance before every acceptance
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          request,
  input  logic          request_write,
  input  logic [7:0]    request_addr,
  input  logic [31:0]   request_wdata,
  input  logic [263:0]  row_rsp,
  input  logic [1535:0] stash_entries
);

  localparam logic [5:0] IDLE = 6'd0;   // first value of move_engine's state_t

  logic        cmd_start;
  logic [1:0]  cmd_op;
  logic [23:0] cmd_key;
  logic [47:0] cmd_tail0;
  logic [47:0] cmd_tail1;
  logic        lookup_enable;
  logic        busy;
  logic        done;
  logic [3:0]  outcome;
  logic [3:0]  moves;
  logic [15:0] location;
  logic [11:0] occupancy;
  logic [3:0]  stash_count;
  logic [5:0]  state;
  logic        accept;

  // DESIGN
  reg_file u_reg_file (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .acknowledge   (),
    .read_data     (),
    .lookup_enable (lookup_enable),
    .cmd_start     (cmd_start),
    .cmd_op        (cmd_op),
    .cmd_key       (cmd_key),
    .cmd_tail0     (cmd_tail0),
    .cmd_tail1     (cmd_tail1),
    .busy          (busy),
    .done          (done),
    .outcome       (outcome),
    .moves         (moves),
    .location      (location),
    .occupancy     (occupancy),
    .stash_count   (stash_count)
  );

  move_engine u_engine (
    .clk            (clk),
    .reset          (reset),
    .cmd_start      (cmd_start),
    .cmd_op         (cmd_op),
    .cmd_key        (cmd_key),
    .cmd_tail0      (cmd_tail0),
    .cmd_tail1      (cmd_tail1),
    .lookup_enable  (lookup_enable),
    .busy           (busy),
    .done           (done),
    .outcome        (outcome),
    .moves          (moves),
    .location       (location),
    .occupancy      (occupancy),
    .stash_count    (stash_count),
    .row_rsp        (row_rsp),
    .stash_entries  (stash_entries),
    .state          (state),
    .accept         (accept)
  );

  // QUIET CYCLES
  logic             reset_done = 1'b0;
  logic [QUIET-1:0] quiet = '0;

  always @(posedge clk) begin
    if (reset)
      reset_done <= 1'b1;
    quiet <= {quiet[QUIET-2:0], !reset && state == IDLE && !accept};
  end

  initial assume (reset);

  always @(*) begin
    if (reset_done && !reset && state == IDLE && accept)
      assert (&quiet);
  end

endmodule
