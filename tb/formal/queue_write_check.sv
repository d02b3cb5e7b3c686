// Proof wrapper: a slot write that waits in queue entry 3 is never met by a push into entry 2.
module tile_queue_write_check #(
  parameter int LIMIT = 2               // pushes allowed after a write before its answer
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          push,
  input  logic [2:0]    push_op,
  input  logic [5:0]    push_bucket,
  input  logic [1:0]    push_slot,
  input  logic [127:0]  push_data,
  input  logic [1:0]    bucket_free,
  input  logic [1:0]    bitmap_free,
  input  logic [511:0]  bucket_a_read_data,
  input  logic [511:0]  bucket_b_read_data,
  input  logic [127:0]  counter_read_data,
  input  logic          response_busy
);

  // The values follow the order of tile_command's state_t.
  localparam logic [3:0] CAPTURE = 4'd2;
  localparam logic [3:0] WRITE_BUCKET = 4'd3;
  localparam logic [2:0] CMD_WRITE_SLOT = 3'd2;

  logic         head_valid;
  logic [2:0]   head_op;
  logic [5:0]   head_bucket;
  logic [1:0]   head_slot;
  logic [127:0] head_data;
  logic         pop;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic         accept;
  logic [3:0]   state;

  // GLOBAL CLOCK
  // The clock toggles in every step and starts low, so the gated clocks of the queue
  // entries see real edges.
  logic clock_past = 1'b1;

  always @($global_clock)
    clock_past <= clk;

  always @(*)
    assume (clk != clock_past);

  // DESIGN
  tile_command_queue u_queue (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .push          (push),
    .push_op       (push_op),
    .push_bucket   (push_bucket),
    .push_slot     (push_slot),
    .push_data     (push_data),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_op       (head_op),
    .head_bucket   (head_bucket),
    .head_slot     (head_slot),
    .head_data     (head_data),
    .write_pointer (write_pointer),
    .read_pointer  (read_pointer),
    .count         (count),
    .accept        (accept)
  );

  tile_command u_command (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .head_valid         (head_valid),
    .head_op            (head_op),
    .head_bucket        (head_bucket),
    .head_slot          (head_slot),
    .head_data          (head_data),
    .pop                (pop),
    .bucket_free        (bucket_free),
    .bitmap_free        (bitmap_free),
    .bucket_enable_a    (),
    .bucket_enable_b    (),
    .bucket_write       (),
    .bucket_address     (),
    .bucket_write_data  (),
    .bucket_a_read_data (bucket_a_read_data),
    .bucket_b_read_data (bucket_b_read_data),
    .bitmap_write       (),
    .bitmap_address     (),
    .bitmap_write_data  (),
    .counter_enable     (),
    .counter_write      (),
    .counter_address    (),
    .counter_write_data (),
    .counter_read_data  (counter_read_data),
    .response_busy      (response_busy),
    .response_load      (),
    .response_data      (),
    .state              (state)
  );

  // RESET
  logic reset_done = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_done <= 1'b1;
  end

  initial assume (reset);

  // PUSHES AFTER EACH QUEUED WRITE
  // The move engine sends at most LIMIT commands to a tile after a slot write and before
  // the write's answer, and the tile answers the write only at its pop. Inputs are taken
  // in the low step, whose values the next edge samples.
  logic       write_queued [4];
  logic [2:0] followers [4];

  always @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (reset) begin
        write_queued[i] <= 1'b0;
      end else if (accept && write_pointer == 2'(i)) begin
        write_queued[i] <= push_op == CMD_WRITE_SLOT;
        followers[i] <= '0;
      end else begin
        if (pop && read_pointer == 2'(i))
          write_queued[i] <= 1'b0;
        if (push)
          followers[i] <= followers[i] + 3'd1;
      end
    end
  end

  always @(*) begin
    for (int i = 0; i < 4; i++)
      if (!clk && !reset && push && write_queued[i])
        assume (followers[i] < 3'(LIMIT));
  end

  // ENTRY 3 AGAINST A PUSH INTO ENTRY 2
  logic held_three;                     // entry 3 holds a queued command
  logic [1:0] offset;

  assign offset = 2'd3 - read_pointer;
  assign held_three = count > 3'(offset);

  always @(*) begin
    if (!clk && reset_done && !reset && accept && write_pointer == 2'd2 && held_three)
      assert (read_pointer == 2'd3 && (head_op != CMD_WRITE_SLOT || state == CAPTURE || state == WRITE_BUCKET));
  end

endmodule
