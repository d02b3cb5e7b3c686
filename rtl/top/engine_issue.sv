// Command issue of the move engine: one command word a row a cycle, only to a tile with credit.
module engine_issue
  import ecmp_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic [NUM_TILES-1:0] has_credit,

  // ROUND OF COMMANDS, AT MOST ONE A TILE
  input  logic                 round_load,
  input  logic [NUM_TILES-1:0] round_mask,
  input  logic [2:0]           round_op,
  input  logic [BUCKET_W-1:0]  round_bucket [NUM_WAYS],   // the two tiles of a way share it
  input  logic                 round_enable,
  output logic                 round_empty,                // every command of the round has left

  // SINGLE COMMAND
  input  logic                 single_valid,
  input  logic [2:0]           single_op,
  input  logic [TILE_W-1:0]    single_tile,
  input  logic [BUCKET_W-1:0]  single_bucket,
  input  logic [1:0]           single_slot,
  input  logic [SLOT_W-1:0]    single_data,
  output logic                 single_fire,

  output logic [NUM_TILES-1:0] issue,
  output cmd_word_t            row_cmd [2]
);

  localparam int ROWS = 2;

  logic [NUM_TILES-1:0] pending;
  logic [NUM_TILES-1:0] single_issue;
  logic [NUM_TILES-1:0] round_issue;

  // SINGLE COMMAND
  assign single_fire = single_valid && has_credit[single_tile];

  always_comb begin
    single_issue = '0;
    single_issue[single_tile] = single_fire;
  end

  // ROUND PICK, LOWEST TILE OF EACH ROW
  logic [NUM_TILES-1:0] ready;

  assign ready = round_enable ? pending & has_credit : '0;

  always_comb begin
    round_issue = '0;
    for (int r = 0; r < ROWS; r++) begin
      for (int c = NUM_COLUMNS - 1; c >= 0; c--) begin
        if (ready[NUM_COLUMNS*r+c]) begin
          round_issue[NUM_COLUMNS*r+:NUM_COLUMNS] = NUM_COLUMNS'(1) << c;
        end
      end
    end
  end

  assign issue = round_issue | single_issue;
  assign round_empty = pending == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else if (round_load) begin
      pending <= round_mask;
    end else begin
      pending <= pending & ~round_issue;
    end
  end

  // OUTPUT REGISTERS
  logic [ROWS-1:0]   row_valid;
  logic [1:0]        row_column [ROWS];
  logic [BUCKET_W-1:0] row_bucket [ROWS];
  logic [2:0]        command_op;
  logic [1:0]        command_slot;
  logic [SLOT_W-1:0] command_data;

  for (genvar r = 0; r < ROWS; r++) begin : gen_row
    logic [NUM_COLUMNS-1:0] row_round;
    logic                   row_single;
    logic [1:0]             round_column;

    assign row_round = round_issue[NUM_COLUMNS*r+:NUM_COLUMNS];
    assign row_single = single_fire && single_tile[2] == 1'(r);
    assign round_column[0] = row_round[1] || row_round[3];
    assign round_column[1] = row_round[2] || row_round[3];

    always_ff @(posedge clk) begin
      if (reset) begin
        row_valid[r] <= 1'b0;
      end else begin
        row_valid[r] <= row_single || row_round != '0;
      end
    end

    // Fields other than valid load in every cycle, because tiles read them only under valid.
    always_ff @(posedge clk) begin
      if (reset) begin
        row_column[r] <= '0;
        row_bucket[r] <= '0;
      end else begin
        row_column[r] <= single_valid ? single_tile[1:0] : round_column;
        row_bucket[r] <= single_valid ? single_bucket : round_bucket[{1'(r), round_column[1]}];
      end
    end

    assign row_cmd[r].valid = row_valid[r];
    assign row_cmd[r].op = command_op;
    assign row_cmd[r].tile = {1'(r), row_column[r]};
    assign row_cmd[r].addr = CMD_ADDR_W'(row_bucket[r]);
    assign row_cmd[r].slot = command_slot;
    assign row_cmd[r].data = command_data;
  end

  // Op, slot and data are shared by the rows, because only a round sends two commands in one
  // cycle and its commands all have the same op and no data.
  always_ff @(posedge clk) begin
    if (reset) begin
      command_op <= '0;
      command_slot <= '0;
    end else begin
      command_op <= single_valid ? single_op : round_op;
      command_slot <= single_slot;
    end
  end

  // The data field is not reset. Tiles read it only under a valid write or counter command.
  always_ff @(posedge clk) begin
    command_data <= single_data;
  end

  // ASSERTIONS
  single_outside_round: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    single_valid |-> pending == '0 && !round_load);

endmodule
