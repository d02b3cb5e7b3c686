// Bank tile: two search ports over their own SRAM copies, and the command side that updates them.
module bank_tile
  import ecmp_pkg::*;
(
  input  logic                clk_core,
  input  logic                core_reset,
  input  logic [TILE_W-1:0]   tile_id,

  // SEARCH PORT 0
  input  logic                key0_in_valid,
  input  logic                key0_in_search,
  input  logic [KEY_W-1:0]    key0_in_exact,
  input  logic [PORT_W-1:0]   key0_in_src_port,
  input  logic [PORT_W-1:0]   key0_in_dst_port,
  input  logic [TAG_W-1:0]    key0_in_tag,
  output logic                key0_out_valid,
  output logic                key0_out_search,
  output logic [KEY_W-1:0]    key0_out_exact,
  output logic [PORT_W-1:0]   key0_out_src_port,
  output logic [PORT_W-1:0]   key0_out_dst_port,
  output logic [TAG_W-1:0]    key0_out_tag,
  input  logic                res0_in_hit,
  input  logic [GROUP_W-1:0]  res0_in_group,
  output logic                res0_out_hit,
  output logic [GROUP_W-1:0]  res0_out_group,

  // SEARCH PORT 1
  input  logic                key1_in_valid,
  input  logic                key1_in_search,
  input  logic [KEY_W-1:0]    key1_in_exact,
  input  logic [PORT_W-1:0]   key1_in_src_port,
  input  logic [PORT_W-1:0]   key1_in_dst_port,
  input  logic [TAG_W-1:0]    key1_in_tag,
  output logic                key1_out_valid,
  output logic                key1_out_search,
  output logic [KEY_W-1:0]    key1_out_exact,
  output logic [PORT_W-1:0]   key1_out_src_port,
  output logic [PORT_W-1:0]   key1_out_dst_port,
  output logic [TAG_W-1:0]    key1_out_tag,
  input  logic                res1_in_hit,
  input  logic [GROUP_W-1:0]  res1_in_group,
  output logic                res1_out_hit,
  output logic [GROUP_W-1:0]  res1_out_group,

  // COMMAND CHAIN, EAST TO WEST
  input  logic                cmd_in_valid,
  input  logic [2:0]          cmd_in_op,
  input  logic [TILE_W-1:0]   cmd_in_tile,
  input  logic [CMD_ADDR_W-1:0] cmd_in_addr,
  input  logic [1:0]          cmd_in_slot,
  input  logic [SLOT_W-1:0]   cmd_in_data,
  output logic                cmd_out_valid,
  output logic [2:0]          cmd_out_op,
  output logic [TILE_W-1:0]   cmd_out_tile,
  output logic [CMD_ADDR_W-1:0] cmd_out_addr,
  output logic [1:0]          cmd_out_slot,
  output logic [SLOT_W-1:0]   cmd_out_data,

  // RESPONSE CHAIN, WEST TO EAST
  input  logic                rsp_in_valid,
  input  logic [TILE_W-1:0]   rsp_in_tile,
  input  logic [SLOT_W-1:0]   rsp_in_data,
  output logic                rsp_out_valid,
  output logic [TILE_W-1:0]   rsp_out_tile,
  output logic [SLOT_W-1:0]   rsp_out_data,

  // SCAN
  input  logic                scan_en,
  input  logic [3:0]          scan_in,     // chains are stitched in the layout
  output logic [3:0]          scan_out
);

  // PIN REGISTERS
  // Reset and tile number are registered once here, so that they load no other register
  // on the port paths.
  logic              reset;
  logic [TILE_W-1:0] own_tile;

  always_ff @(posedge clk_core) begin
    reset <= core_reset;
    own_tile <= tile_id;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out = '0;

  // SRAM SIGNALS
  logic                       bitmap0_enable;
  logic                       bitmap1_enable;
  logic [BLOCK_W-1:0]         bitmap0_address;
  logic [BLOCK_W-1:0]         bitmap1_address;
  logic [63:0]                bitmap0_read_data;
  logic [63:0]                bitmap1_read_data;
  logic                       bucket0_enable_a;
  logic                       bucket0_enable_b;
  logic                       bucket1_enable_a;
  logic                       bucket1_enable_b;
  logic [BUCKET_W-1:0]        bucket0_address;
  logic [BUCKET_W-1:0]        bucket1_address;
  logic [255:0]               bucket_a0_read_data;
  logic [255:0]               bucket_b0_read_data;
  logic [255:0]               bucket_a1_read_data;
  logic [255:0]               bucket_b1_read_data;
  logic [127:0]               counter_read_data;

  // SEARCH SIGNALS
  logic                       search0_bitmap_read;
  logic                       search1_bitmap_read;
  logic [BLOCK_W-1:0]         search0_bitmap_address;
  logic [BLOCK_W-1:0]         search1_bitmap_address;
  logic                       search0_bucket_read;
  logic                       search1_bucket_read;
  logic [BUCKET_W-1:0]        search0_bucket_address;
  logic [BUCKET_W-1:0]        search1_bucket_address;

  // COMMAND SIGNALS
  logic [1:0]                 command_bucket_enable_a;
  logic [1:0]                 command_bucket_enable_b;
  logic [1:0]                 command_bucket_write;
  logic [1:0][BUCKET_W-1:0]   command_bucket_address;
  logic [255:0]               command_bucket_write_data;
  logic [1:0]                 command_bitmap_write;
  logic [1:0][BLOCK_W-1:0]    command_bitmap_address;
  logic [63:0]                command_bitmap_write_data;
  logic                       command_counter_enable;
  logic                       command_counter_write;
  logic [7:0]                 command_counter_address;
  logic [127:0]               command_counter_write_data;

  // SEARCH PORTS
  tile_search u_search0 (
    .clk                (clk_core),
    .reset              (reset),
    .tile_id            (own_tile),
    .scan_en            (scan_en),
    .key_in_valid       (key0_in_valid),
    .key_in_search      (key0_in_search),
    .key_in_exact       (key0_in_exact),
    .key_in_src_port    (key0_in_src_port),
    .key_in_dst_port    (key0_in_dst_port),
    .key_in_tag         (key0_in_tag),
    .key_out_valid      (key0_out_valid),
    .key_out_search     (key0_out_search),
    .key_out_exact      (key0_out_exact),
    .key_out_src_port   (key0_out_src_port),
    .key_out_dst_port   (key0_out_dst_port),
    .key_out_tag        (key0_out_tag),
    .res_in_hit         (res0_in_hit),
    .res_in_group       (res0_in_group),
    .res_out_hit        (res0_out_hit),
    .res_out_group      (res0_out_group),
    .bitmap_read        (search0_bitmap_read),
    .bitmap_address     (search0_bitmap_address),
    .bitmap_read_data   (bitmap0_read_data),
    .bitmap_written     (command_bitmap_write[0]),
    .bucket_read        (search0_bucket_read),
    .bucket_address     (search0_bucket_address),
    .bucket_a_read_data (bucket_a0_read_data),
    .bucket_b_read_data (bucket_b0_read_data),
    .bucket_written     (command_bucket_write[0])
  );

  tile_search u_search1 (
    .clk                (clk_core),
    .reset              (reset),
    .tile_id            (own_tile),
    .scan_en            (scan_en),
    .key_in_valid       (key1_in_valid),
    .key_in_search      (key1_in_search),
    .key_in_exact       (key1_in_exact),
    .key_in_src_port    (key1_in_src_port),
    .key_in_dst_port    (key1_in_dst_port),
    .key_in_tag         (key1_in_tag),
    .key_out_valid      (key1_out_valid),
    .key_out_search     (key1_out_search),
    .key_out_exact      (key1_out_exact),
    .key_out_src_port   (key1_out_src_port),
    .key_out_dst_port   (key1_out_dst_port),
    .key_out_tag        (key1_out_tag),
    .res_in_hit         (res1_in_hit),
    .res_in_group       (res1_in_group),
    .res_out_hit        (res1_out_hit),
    .res_out_group      (res1_out_group),
    .bitmap_read        (search1_bitmap_read),
    .bitmap_address     (search1_bitmap_address),
    .bitmap_read_data   (bitmap1_read_data),
    .bitmap_written     (command_bitmap_write[1]),
    .bucket_read        (search1_bucket_read),
    .bucket_address     (search1_bucket_address),
    .bucket_a_read_data (bucket_a1_read_data),
    .bucket_b_read_data (bucket_b1_read_data),
    .bucket_written     (command_bucket_write[1])
  );

  // COMMAND CHAIN REGISTER
  // Every command passes west through this register, and the addressed tile also takes it.
  logic command_take;

  always_ff @(posedge clk_core) begin
    if (reset)
      cmd_out_valid <= 1'b0;
    else
      cmd_out_valid <= cmd_in_valid;
  end

  always_ff @(posedge clk_core) begin
    cmd_out_op <= cmd_in_op;
    cmd_out_tile <= cmd_in_tile;
    cmd_out_addr <= cmd_in_addr;
    cmd_out_slot <= cmd_in_slot;
    cmd_out_data <= cmd_in_data;
  end

  assign command_take = cmd_out_valid && (cmd_out_tile == own_tile);

  // COMMAND QUEUE AND SEQUENCER
  logic                head_valid;
  logic [2:0]          head_op;
  logic [BUCKET_W-1:0] head_bucket;
  logic [1:0]          head_slot;
  logic [SLOT_W-1:0]   head_data;
  logic                command_pop;
  logic                response_busy;
  logic                response_load;
  logic [SLOT_W-1:0]   response_data;

  tile_command_queue u_queue (
    .clk         (clk_core),
    .reset       (reset),
    .scan_en     (scan_en),
    .push        (command_take),
    .push_op     (cmd_out_op),
    .push_bucket (cmd_out_addr[BUCKET_W-1:0]),
    .push_slot   (cmd_out_slot),
    .push_data   (cmd_out_data),
    .pop         (command_pop),
    .head_valid  (head_valid),
    .head_op     (head_op),
    .head_bucket (head_bucket),
    .head_slot   (head_slot),
    .head_data   (head_data)
  );

  tile_command u_command (
    .clk                (clk_core),
    .reset              (reset),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_op            (head_op),
    .head_bucket        (head_bucket),
    .head_slot          (head_slot),
    .head_data          (head_data),
    .pop                (command_pop),
    .bucket_free        ({!search1_bucket_read, !search0_bucket_read}),
    .bitmap_free        ({!search1_bitmap_read, !search0_bitmap_read}),
    .bucket_enable_a    (command_bucket_enable_a),
    .bucket_enable_b    (command_bucket_enable_b),
    .bucket_write       (command_bucket_write),
    .bucket_address     (command_bucket_address),
    .bucket_write_data  (command_bucket_write_data),
    .bucket_a_read_data ({bucket_a1_read_data, bucket_a0_read_data}),
    .bucket_b_read_data ({bucket_b1_read_data, bucket_b0_read_data}),
    .bitmap_write       (command_bitmap_write),
    .bitmap_address     (command_bitmap_address),
    .bitmap_write_data  (command_bitmap_write_data),
    .counter_enable     (command_counter_enable),
    .counter_write      (command_counter_write),
    .counter_address    (command_counter_address),
    .counter_write_data (command_counter_write_data),
    .counter_read_data  (counter_read_data),
    .response_busy      (response_busy),
    .response_load      (response_load),
    .response_data      (response_data)
  );

  // RESPONSE CHAIN
  tile_response u_response (
    .clk           (clk_core),
    .reset         (reset),
    .scan_en       (scan_en),
    .tile_id       (own_tile),
    .rsp_in_valid  (rsp_in_valid),
    .rsp_in_tile   (rsp_in_tile),
    .rsp_in_data   (rsp_in_data),
    .rsp_out_valid (rsp_out_valid),
    .rsp_out_tile  (rsp_out_tile),
    .rsp_out_data  (rsp_out_data),
    .load          (response_load),
    .load_data     (response_data),
    .held_valid    (response_busy)
  );

  // BITMAP COPIES
  assign bitmap0_enable = search0_bitmap_read || command_bitmap_write[0];
  assign bitmap0_address = search0_bitmap_read ? search0_bitmap_address : command_bitmap_address[0];
  assign bitmap1_enable = search1_bitmap_read || command_bitmap_write[1];
  assign bitmap1_address = search1_bitmap_read ? search1_bitmap_address : command_bitmap_address[1];

  sram_bitmap u_bitmap0 (
    .clk        (clk_core),
    .enable     (bitmap0_enable),
    .write      (command_bitmap_write[0]),
    .address    (bitmap0_address),
    .write_data (command_bitmap_write_data),
    .read_data  (bitmap0_read_data)
  );

  sram_bitmap u_bitmap1 (
    .clk        (clk_core),
    .enable     (bitmap1_enable),
    .write      (command_bitmap_write[1]),
    .address    (bitmap1_address),
    .write_data (command_bitmap_write_data),
    .read_data  (bitmap1_read_data)
  );

  // BUCKET COPIES
  assign bucket0_enable_a = search0_bucket_read || command_bucket_enable_a[0];
  assign bucket0_enable_b = search0_bucket_read || command_bucket_enable_b[0];
  assign bucket0_address = search0_bucket_read ? search0_bucket_address : command_bucket_address[0];
  assign bucket1_enable_a = search1_bucket_read || command_bucket_enable_a[1];
  assign bucket1_enable_b = search1_bucket_read || command_bucket_enable_b[1];
  assign bucket1_address = search1_bucket_read ? search1_bucket_address : command_bucket_address[1];

  sram_bucket u_bucket_a0 (
    .clk        (clk_core),
    .enable     (bucket0_enable_a),
    .write      (command_bucket_write[0]),
    .address    (bucket0_address),
    .write_data (command_bucket_write_data),
    .read_data  (bucket_a0_read_data)
  );

  sram_bucket u_bucket_b0 (
    .clk        (clk_core),
    .enable     (bucket0_enable_b),
    .write      (command_bucket_write[0]),
    .address    (bucket0_address),
    .write_data (command_bucket_write_data),
    .read_data  (bucket_b0_read_data)
  );

  sram_bucket u_bucket_a1 (
    .clk        (clk_core),
    .enable     (bucket1_enable_a),
    .write      (command_bucket_write[1]),
    .address    (bucket1_address),
    .write_data (command_bucket_write_data),
    .read_data  (bucket_a1_read_data)
  );

  sram_bucket u_bucket_b1 (
    .clk        (clk_core),
    .enable     (bucket1_enable_b),
    .write      (command_bucket_write[1]),
    .address    (bucket1_address),
    .write_data (command_bucket_write_data),
    .read_data  (bucket_b1_read_data)
  );

  // COUNTER SRAM
  sram_counter u_counter (
    .clk        (clk_core),
    .enable     (command_counter_enable),
    .write      (command_counter_write),
    .address    (command_counter_address),
    .write_data (command_counter_write_data),
    .read_data  (counter_read_data)
  );

endmodule
