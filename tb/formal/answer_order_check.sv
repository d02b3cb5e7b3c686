// Proof wrapper: the acknowledgement watch and the credits never take a write as answered early.
module engine_answer_order_check #(
  parameter bit EARLY = 1'b0            // also claim no hit on the tile before the write's answer
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [7:0]  issue,
  input  logic [1:0]  row_valid,
  input  logic [2:0]  row_tile_0,
  input  logic [2:0]  row_tile_1,
  input  logic        arm,
  input  logic [2:0]  arm_tile
);

  // The unpacked arrays of the units are flattened with element 0 in the upper bits.
  logic [23:0] outstanding;
  logic [7:0]  has_credit;
  logic        idle;
  logic [7:0]  returned;
  logic        hit;

  always @(*) begin
    for (int t = 0; t < 8; t++)
      returned[t] = row_valid[t / 4] && (t < 4 ? row_tile_0 : row_tile_1) == 3'(t);
  end

  // DESIGN
  engine_credits u_credits (
    .clk         (clk),
    .reset       (reset),
    .issue       (issue),
    .returned    (returned),
    .outstanding (outstanding),
    .has_credit  (has_credit),
    .idle        (idle)
  );

  engine_watch u_watch (
    .clk         (clk),
    .reset       (reset),
    .arm         (arm),
    .arm_tile    (arm_tile),
    .outstanding (outstanding),
    .row_valid   (row_valid),
    .row_tile    ({row_tile_0, row_tile_1}),
    .hit         (hit),
    .seen        (),
    .tile        ()
  );

  // ISSUE
  // The engine issues only to a tile with credit, and arms the watch with the issue of the
  // watched command.
  always @(*) begin
    for (int t = 0; t < 8; t++)
      if (!reset && issue[t])
        assume (has_credit[t]);
    if (!reset && arm)
      assume (issue[arm_tile]);
  end

  // ANSWERS OWED
  // A command leaves through the row's output register one cycle after its issue. A tile
  // answers every command exactly once and in order, and only after the command has left.
  logic [7:0] sent;
  logic [2:0] owed [8];

  always @(posedge clk) begin
    sent <= reset ? 8'd0 : issue;
    for (int t = 0; t < 8; t++) begin
      if (reset)
        owed[t] <= '0;
      else
        owed[t] <= owed[t] + 3'(sent[t]) - 3'(returned[t]);
    end
  end

  always @(*) begin
    for (int t = 0; t < 8; t++)
      if (!reset && returned[t])
        assume (owed[t] != 3'd0);
  end

  // WATCHED COMMAND
  logic       watching = 1'b0;
  logic       fresh;                    // the cycle after the arm
  logic [2:0] watched_tile;
  logic [2:0] ahead;                    // answers of the tile still due before the command's own
  logic       answer;

  assign answer = watching && returned[watched_tile] && ahead == '0;

  always @(posedge clk) begin
    fresh <= 1'b0;
    if (reset) begin
      watching <= 1'b0;
    end else if (arm) begin
      watching <= 1'b1;
      fresh <= 1'b1;
      watched_tile <= arm_tile;
      ahead <= owed[arm_tile] + 3'(sent[arm_tile]) - 3'(returned[arm_tile]);
    end else if (answer) begin
      watching <= 1'b0;
    end else if (watching && returned[watched_tile]) begin
      ahead <= ahead - 3'd1;
    end
  end

  // RESET
  logic reset_done = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_done <= 1'b1;
  end

  initial assume (reset);

  // NO EARLY ANSWER
  always @(*) begin
    if (reset_done && !reset && watching && !answer) begin
      assert (!hit);
      assert (!idle);
    end
    if (EARLY && reset_done && !reset && watching && returned[watched_tile])
      assert (!hit);
  end

endmodule
