// Proof wrapper: no SRAM write or counter take depends on work in a cycle that loads it.
module tile_work_sample_check #(
  parameter bit BYPASS = 1'b1           // let the written position take the bypass
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          head_valid,
  input  logic [2:0]    head_op,
  input  logic [5:0]    head_bucket,
  input  logic [1:0]    head_slot,
  input  logic [127:0]  head_data,
  input  logic [1:0]    bucket_free,
  input  logic [1:0]    bitmap_free,
  input  logic [511:0]  bucket_a_read_data,
  input  logic [511:0]  bucket_b_read_data,
  input  logic [127:0]  counter_read_data,
  input  logic          response_busy
);

  // The values follow the order of tile_command's state_t.
  localparam logic [3:0] COUNT_SELECT = 4'd7;
  localparam logic [3:0] COUNT_UPDATE = 4'd8;

  logic [1:0]   bucket_write;
  logic [1:0]   bitmap_write;
  logic         counter_write;
  logic [3:0]   state;
  logic         work_load;
  logic [255:0] work;
  logic [255:0] work_next;
  logic [5:0]   written;               // update_positions[0]
  logic [5:0]   selected;              // update_positions[1]

  tile_command u_command (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .head_valid         (head_valid),
    .head_op            (head_op),
    .head_bucket        (head_bucket),
    .head_slot          (head_slot),
    .head_data          (head_data),
    .pop                (),
    .bucket_free        (bucket_free),
    .bitmap_free        (bitmap_free),
    .bucket_enable_a    (),
    .bucket_enable_b    (),
    .bucket_write       (bucket_write),
    .bucket_address     (),
    .bucket_write_data  (),
    .bucket_a_read_data (bucket_a_read_data),
    .bucket_b_read_data (bucket_b_read_data),
    .bitmap_write       (bitmap_write),
    .bitmap_address     (),
    .bitmap_write_data  (),
    .counter_enable     (),
    .counter_write      (counter_write),
    .counter_address    (),
    .counter_write_data (),
    .counter_read_data  (counter_read_data),
    .response_busy      (response_busy),
    .response_load      (),
    .response_data      (),
    .state              (state),
    .work_load          (work_load),
    .work               (work),
    .work_next          (work_next),
    .\update_positions[0] (written),
    .\update_positions[1] (selected)
  );

  logic reset_done = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_done <= 1'b1;
  end

  initial assume (reset);

  // READERS OF work
  // The three write data buses are taken only under their SRAM's write. counter_old takes
  // the counter at position 1 in COUNT_SELECT and COUNT_UPDATE.
  always @(*) begin
    if (reset_done && !reset) begin
      if (work_load)
        assert (bucket_write == 2'b00 && bitmap_write == 2'b00 && !counter_write);
      if (work_load && (state == COUNT_SELECT || state == COUNT_UPDATE)
          && !(BYPASS && state == COUNT_UPDATE && selected == written))
        assert (work_next[{selected, 2'b00} +: 4] == work[{selected, 2'b00} +: 4]);
    end
  end

endmodule
