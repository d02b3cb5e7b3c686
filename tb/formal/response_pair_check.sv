// Proof wrapper: tile 1 never finishes a command while its held response still waits.
module tile_response_pair_check #(
  parameter logic [2:0] LAST_OP = 3'd5  // highest operation that the tiles are sent
) (
  input  logic              clk,
  input  logic              reset,
  input  logic [1:0]        push,
  input  logic [1:0][2:0]   push_op,
  input  logic [1:0][5:0]   push_bucket,
  input  logic [1:0][1:0]   push_slot,
  input  logic [1:0][127:0] push_data,
  input  logic [1:0][1:0]   bucket_free,
  input  logic [1:0][1:0]   bitmap_free,
  input  logic [1:0][511:0] bucket_a_read_data,
  input  logic [1:0][511:0] bucket_b_read_data,
  input  logic [1:0][127:0] counter_read_data
);

  // GLOBAL CLOCK
  // The clock toggles in every step and starts low, so the gated clocks of the queue
  // entries and the held responses see real edges.
  logic clock_past = 1'b1;

  always @($global_clock)
    clock_past <= clk;

  always @(*)
    assume (clk != clock_past);

  // KNOWN OPERATIONS
  // The move engine sends only the six tile commands, and the chain passes the op unchanged.
  always @(*) begin
    for (int t = 0; t < 2; t++)
      if (!clk && push[t])
        assume (push_op[t] <= LAST_OP);
  end

  // TILES 0 AND 1
  // Each tile has its own queue, command unit and response register. The SRAMs are left
  // out and their read data are free, and the search ports' free cycles are free too.
  logic [1:0]         finished;
  logic [1:0]         response_busy;
  logic [1:0]         rsp_valid;
  logic [1:0][2:0]    rsp_tile;
  logic [1:0][127:0]  rsp_data;

  for (genvar t = 0; t < 2; t++) begin : gen_tile
    logic         head_valid;
    logic [2:0]   head_op;
    logic [5:0]   head_bucket;
    logic [1:0]   head_slot;
    logic [127:0] head_data;
    logic         pop;
    logic         response_load;
    logic [127:0] response_data;

    tile_command_queue u_queue (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (1'b0),
      .push        (push[t]),
      .push_op     (push_op[t]),
      .push_bucket (push_bucket[t]),
      .push_slot   (push_slot[t]),
      .push_data   (push_data[t]),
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
      .bucket_free        (bucket_free[t]),
      .bitmap_free        (bitmap_free[t]),
      .bucket_enable_a    (),
      .bucket_enable_b    (),
      .bucket_write       (),
      .bucket_address     (),
      .bucket_write_data  (),
      .bucket_a_read_data (bucket_a_read_data[t]),
      .bucket_b_read_data (bucket_b_read_data[t]),
      .bitmap_write       (),
      .bitmap_address     (),
      .bitmap_write_data  (),
      .counter_enable     (),
      .counter_write      (),
      .counter_address    (),
      .counter_write_data (),
      .counter_read_data  (counter_read_data[t]),
      .response_busy      (response_busy[t]),
      .response_load      (response_load),
      .response_data      (response_data),
      .finished           (finished[t])
    );

    tile_response u_response (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (1'b0),
      .tile_id       (3'(t)),
      .rsp_in_valid  (t == 0 ? 1'b0 : rsp_valid[0]),
      .rsp_in_tile   (t == 0 ? 3'd0 : rsp_tile[0]),
      .rsp_in_data   (t == 0 ? 128'd0 : rsp_data[0]),
      .rsp_out_valid (rsp_valid[t]),
      .rsp_out_tile  (rsp_tile[t]),
      .rsp_out_data  (rsp_data[t]),
      .load          (response_load),
      .load_data     (response_data),
      .held_valid    (response_busy[t])
    );
  end

  // RESET
  logic reset_done = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_done <= 1'b1;
  end

  initial assume (reset);

  always @(*) begin
    if (reset_done)
      assert (!(finished[1] && response_busy[1]));
  end

endmodule
