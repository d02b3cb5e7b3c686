// Command credits of the move engine, one outstanding-command count a tile.
module engine_credits
  import ecmp_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic [NUM_TILES-1:0] issue,           // a command leaves for the tile this cycle
  input  logic [NUM_TILES-1:0] returned,        // a response from the tile arrives this cycle
  output logic [2:0]           outstanding [NUM_TILES],
  output logic [NUM_TILES-1:0] has_credit,
  output logic                 idle             // no command outstanding at any tile
);

  localparam logic [2:0] DEPTH = 3'(TILE_QUEUE_DEPTH);

  // COUNTS
  for (genvar t = 0; t < NUM_TILES; t++) begin : gen_tile
    always_ff @(posedge clk) begin
      if (reset) begin
        outstanding[t] <= '0;
      end else if (issue[t] && !returned[t]) begin
        outstanding[t] <= outstanding[t] + 3'd1;
      end else if (returned[t] && !issue[t]) begin
        outstanding[t] <= outstanding[t] - 3'd1;
      end
    end

    assign has_credit[t] = outstanding[t] != DEPTH;

    // ASSERTIONS
    credit_not_below_zero: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      issue[t] |-> outstanding[t] < DEPTH);

    response_with_credit_spent: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      returned[t] |-> outstanding[t] != 3'd0);

    credit_not_above_depth: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      outstanding[t] <= DEPTH);
  end

  // IDLE
  always_comb begin
    idle = 1'b1;
    for (int t = 0; t < NUM_TILES; t++) begin
      idle = idle && outstanding[t] == 3'd0;
    end
  end

endmodule
