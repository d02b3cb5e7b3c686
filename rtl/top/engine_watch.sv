// Finds the response of one command among the in-order responses of its tile.
module engine_watch
  import ecmp_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // ARM WHEN THE COMMAND IS ISSUED
  input  logic                 arm,
  input  logic [TILE_W-1:0]    arm_tile,
  input  logic [2:0]           outstanding [NUM_TILES],
  input  logic [1:0]           row_valid,        // response words of the two rows
  input  logic [TILE_W-1:0]    row_tile [2],

  output logic                 hit,              // the watched response arrives this cycle
  output logic                 seen,             // held from the hit until the next arm
  output logic [TILE_W-1:0]    tile
);

  logic       starting;                          // the cycle after arm
  logic       armed;
  logic       due;                               // armed, with no response of the tile ahead
  logic [1:0] ahead;                             // responses of the tile still due before ours
  logic [2:0] start_ahead;
  logic       response_here;

  assign response_here = row_valid[tile[2]] && row_tile[tile[2]] == tile;
  assign hit = due && response_here;

  // The count is taken in the cycle after the issue, when it already holds our command. Our
  // response cannot arrive in that cycle, because the command still has to reach the tile.
  assign start_ahead = outstanding[tile] - 3'd1 - 3'(response_here);

  always_ff @(posedge clk) begin
    if (reset) begin
      starting <= 1'b0;
      armed <= 1'b0;
      due <= 1'b0;
      seen <= 1'b0;
    end else if (arm) begin
      starting <= 1'b1;
      armed <= 1'b0;
      due <= 1'b0;
      seen <= 1'b0;
    end else if (starting) begin
      starting <= 1'b0;
      armed <= 1'b1;
      due <= start_ahead == 3'd0;
    end else if (armed && response_here) begin
      armed <= !due;
      due <= ahead == 2'd1;
      seen <= due;
    end
  end

  always_ff @(posedge clk) begin
    if (arm) begin
      tile <= arm_tile;
    end
    if (starting) begin
      ahead <= start_ahead[1:0];
    end else if (armed && response_here) begin
      ahead <= ahead - 2'd1;
    end
  end

  // ASSERTIONS
  start_ahead_in_range: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    starting |-> start_ahead < 3'(TILE_QUEUE_DEPTH));

  arm_while_idle: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    arm |-> !armed && !starting);

endmodule
