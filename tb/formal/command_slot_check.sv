// Proof wrapper: a running command's slot equals the slot at the queue head.
module tile_command_slot_check (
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
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] READ = 4'd1;
  localparam logic [3:0] CAPTURE = 4'd2;
  localparam logic [3:0] WRITE_BUCKET = 4'd3;

  logic         head_valid;
  logic [2:0]   head_op;
  logic [5:0]   head_bucket;
  logic [1:0]   head_slot;
  logic [127:0] head_data;
  logic         pop;
  logic [3:0]   state;
  logic [1:0]   command_slot;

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
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .push        (push),
    .push_op     (push_op),
    .push_bucket (push_bucket),
    .push_slot   (push_slot),
    .push_data   (push_data),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_op     (head_op),
    .head_bucket (head_bucket),
    .head_slot   (head_slot),
    .head_data   (head_data)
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
    .state              (state),
    .command_slot       (command_slot)
  );

  // RESET
  // The first step has the clock low, so the first edge samples this reset.
  logic reset_done = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_done <= 1'b1;
  end

  initial assume (reset);

  // SLOT OF THE RUNNING COMMAND
  logic reading;

  assign reading = state == READ || state == CAPTURE || state == WRITE_BUCKET;

  always @(*) begin
    if (reset_done && reading)
      assert (head_valid && command_slot == head_slot);
  end

endmodule
