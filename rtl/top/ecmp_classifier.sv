// Policy-ECMP classifier: two lookups a cycle over eight bank tiles and a stash.
module ecmp_classifier
  import ecmp_pkg::*;
#(
  parameter int STASH_DEPTH = 12
) (
  // CORE CLOCK AND RESET
  input  logic               clk_core,
  input  logic               rst_core_n,

  // SEARCH KEYS
  input  logic               key0_valid,
  input  logic [KEY_W-1:0]   key0_exact,
  input  logic [PORT_W-1:0]  key0_src_port,
  input  logic [PORT_W-1:0]  key0_dst_port,
  input  logic [TAG_W-1:0]   key0_tag,
  input  logic               key1_valid,
  input  logic [KEY_W-1:0]   key1_exact,
  input  logic [PORT_W-1:0]  key1_src_port,
  input  logic [PORT_W-1:0]  key1_dst_port,
  input  logic [TAG_W-1:0]   key1_tag,

  // RESULTS
  output logic               res0_valid,
  output logic               res0_hit,
  output logic [GROUP_W-1:0] res0_group,
  output logic [TAG_W-1:0]   res0_tag,
  output logic               res1_valid,
  output logic               res1_hit,
  output logic [GROUP_W-1:0] res1_group,
  output logic [TAG_W-1:0]   res1_tag,

  // REGISTER PORT
  input  logic               clk_reg,
  input  logic               rst_reg_n,
  input  logic               reg_req,
  input  logic               reg_write,
  input  logic [7:0]         reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,

  // SCAN
  input  logic               scan_en,
  input  logic [3:0]         scan_in,
  output logic [3:0]         scan_out
);

  typedef struct packed {
    logic              valid;
    logic              search;
    logic [KEY_W-1:0]  exact;
    logic [PORT_W-1:0] src_port;
    logic [PORT_W-1:0] dst_port;
    logic [TAG_W-1:0]  tag;
  } key_word_t;

  typedef struct packed {
    logic               hit;
    logic [GROUP_W-1:0] group;
  } result_word_t;

  // CORE RESET
  // The tiles take the first plain flop and register it again at their pins, so they leave
  // reset at the same edge as the top's own logic, which takes the second.
  logic core_reset_sync_n;
  logic tile_reset;
  logic core_reset;

  reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .reset_out_n (core_reset_sync_n)
  );

  always_ff @(posedge clk_core) begin
    tile_reset <= !core_reset_sync_n;
    core_reset <= tile_reset;
  end

  // REGISTER RESET
  logic reg_reset_sync_n;
  logic reg_reset_first;
  logic reg_reset;

  reset_sync u_reg_reset_sync (
    .clk         (clk_reg),
    .reset_in_n  (rst_reg_n),
    .reset_out_n (reg_reset_sync_n)
  );

  always_ff @(posedge clk_reg) begin
    reg_reset_first <= !reg_reset_sync_n;
    reg_reset <= reg_reset_first;
  end

  // CORE RESET IN THE REGISTER DOMAIN
  logic core_reset_at_reg_sync_n;
  logic core_reset_at_reg_first;
  logic core_reset_at_reg;

  reset_sync u_core_reset_at_reg_sync (
    .clk         (clk_reg),
    .reset_in_n  (rst_core_n),
    .reset_out_n (core_reset_at_reg_sync_n)
  );

  always_ff @(posedge clk_reg) begin
    core_reset_at_reg_first <= !core_reset_at_reg_sync_n;
    core_reset_at_reg <= core_reset_at_reg_first;
  end

  // WEST STRIP
  // The enable crosses the whole die from the register block, so it takes one register
  // halfway as well as the one in each key input.
  logic      lookup_enable;
  logic      lookup_enable_halfway;
  key_word_t west_key0;
  key_word_t west_key1;

  always_ff @(posedge clk_core) begin
    lookup_enable_halfway <= lookup_enable;
  end

  key_input u_key0_input (
    .clk           (clk_core),
    .reset         (core_reset),
    .lookup_enable (lookup_enable_halfway),
    .key_valid     (key0_valid),
    .key_exact     (key0_exact),
    .key_src_port  (key0_src_port),
    .key_dst_port  (key0_dst_port),
    .key_tag       (key0_tag),
    .out_valid     (west_key0.valid),
    .out_search    (west_key0.search),
    .out_exact     (west_key0.exact),
    .out_src_port  (west_key0.src_port),
    .out_dst_port  (west_key0.dst_port),
    .out_tag       (west_key0.tag)
  );

  key_input u_key1_input (
    .clk           (clk_core),
    .reset         (core_reset),
    .lookup_enable (lookup_enable_halfway),
    .key_valid     (key1_valid),
    .key_exact     (key1_exact),
    .key_src_port  (key1_src_port),
    .key_dst_port  (key1_dst_port),
    .key_tag       (key1_tag),
    .out_valid     (west_key1.valid),
    .out_search    (west_key1.search),
    .out_exact     (west_key1.exact),
    .out_src_port  (west_key1.src_port),
    .out_dst_port  (west_key1.dst_port),
    .out_tag       (west_key1.tag)
  );

  // TILE ARRAY
  // Tiles 0 to 3 form the north row and 4 to 7 the south row, tile t in column t mod 4.
  // Keys, results and responses run west to east, commands east to west. The keys leaving
  // the south row and the commands leaving column 0 are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  key_word_t    key0_out [NUM_TILES];
  key_word_t    key1_out [NUM_TILES];
  cmd_word_t    cmd_out [NUM_TILES];
  /* verilator lint_on UNUSEDSIGNAL */
  result_word_t res0_out [NUM_TILES];
  result_word_t res1_out [NUM_TILES];
  rsp_word_t    rsp_out [NUM_TILES];
  logic [3:0]   tile_scan_out [NUM_TILES];
  cmd_word_t    row_cmd [2];
  rsp_word_t    row_rsp [2];

  for (genvar i = 0; i < NUM_TILES; i++) begin : gen_tile
    localparam int ROW = i / NUM_COLUMNS;
    localparam int COLUMN = i % NUM_COLUMNS;

    key_word_t    key0_in;
    key_word_t    key1_in;
    result_word_t res0_in;
    result_word_t res1_in;
    cmd_word_t    cmd_in;
    rsp_word_t    rsp_in;
    logic [3:0]   tile_scan_in;

    if (COLUMN == 0) begin : gen_west_column
      assign key0_in = west_key0;
      assign key1_in = west_key1;
      assign res0_in = '0;
      assign res1_in = '0;
      assign rsp_in = '0;
    end else begin : gen_inner_column
      assign key0_in = key0_out[i-1];
      assign key1_in = key1_out[i-1];
      assign res0_in = res0_out[i-1];
      assign res1_in = res1_out[i-1];
      assign rsp_in = rsp_out[i-1];
    end

    if (COLUMN == NUM_COLUMNS - 1) begin : gen_east_column
      assign cmd_in = row_cmd[ROW];
    end else begin : gen_command_chain
      assign cmd_in = cmd_out[i+1];
    end

    if (i == 0) begin : gen_scan_head
      assign tile_scan_in = scan_in;
    end else begin : gen_scan_chain
      assign tile_scan_in = tile_scan_out[i-1];
    end

    bank_tile u_tile (
      .clk_core          (clk_core),
      .core_reset        (tile_reset),
      .tile_id           (3'(i)),

      .key0_in_valid     (key0_in.valid),
      .key0_in_search    (key0_in.search),
      .key0_in_exact     (key0_in.exact),
      .key0_in_src_port  (key0_in.src_port),
      .key0_in_dst_port  (key0_in.dst_port),
      .key0_in_tag       (key0_in.tag),
      .key0_out_valid    (key0_out[i].valid),
      .key0_out_search   (key0_out[i].search),
      .key0_out_exact    (key0_out[i].exact),
      .key0_out_src_port (key0_out[i].src_port),
      .key0_out_dst_port (key0_out[i].dst_port),
      .key0_out_tag      (key0_out[i].tag),

      .key1_in_valid     (key1_in.valid),
      .key1_in_search    (key1_in.search),
      .key1_in_exact     (key1_in.exact),
      .key1_in_src_port  (key1_in.src_port),
      .key1_in_dst_port  (key1_in.dst_port),
      .key1_in_tag       (key1_in.tag),
      .key1_out_valid    (key1_out[i].valid),
      .key1_out_search   (key1_out[i].search),
      .key1_out_exact    (key1_out[i].exact),
      .key1_out_src_port (key1_out[i].src_port),
      .key1_out_dst_port (key1_out[i].dst_port),
      .key1_out_tag      (key1_out[i].tag),

      .res0_in_hit       (res0_in.hit),
      .res0_in_group     (res0_in.group),
      .res0_out_hit      (res0_out[i].hit),
      .res0_out_group    (res0_out[i].group),
      .res1_in_hit       (res1_in.hit),
      .res1_in_group     (res1_in.group),
      .res1_out_hit      (res1_out[i].hit),
      .res1_out_group    (res1_out[i].group),

      .cmd_in_valid      (cmd_in.valid),
      .cmd_in_op         (cmd_in.op),
      .cmd_in_tile       (cmd_in.tile),
      .cmd_in_addr       (cmd_in.addr),
      .cmd_in_slot       (cmd_in.slot),
      .cmd_in_data       (cmd_in.data),
      .cmd_out_valid     (cmd_out[i].valid),
      .cmd_out_op        (cmd_out[i].op),
      .cmd_out_tile      (cmd_out[i].tile),
      .cmd_out_addr      (cmd_out[i].addr),
      .cmd_out_slot      (cmd_out[i].slot),
      .cmd_out_data      (cmd_out[i].data),

      .rsp_in_valid      (rsp_in.valid),
      .rsp_in_tile       (rsp_in.tile),
      .rsp_in_data       (rsp_in.data),
      .rsp_out_valid     (rsp_out[i].valid),
      .rsp_out_tile      (rsp_out[i].tile),
      .rsp_out_data      (rsp_out[i].data),

      .scan_en           (scan_en),
      .scan_in           (tile_scan_in),
      .scan_out          (tile_scan_out[i])
    );
  end

  assign row_rsp[0] = rsp_out[NUM_COLUMNS-1];
  assign row_rsp[1] = rsp_out[NUM_TILES-1];
  assign scan_out = tile_scan_out[NUM_TILES-1];

  // STASH
  slot_t [STASH_DEPTH-1:0] stash_entries;
  logic                    stash_we;
  logic [3:0]              stash_index;
  slot_t                   stash_wdata;

  stash #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_stash (
    .clk          (clk_core),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .write_enable (stash_we),
    .write_index  (stash_index),
    .write_data   (stash_wdata),
    .entries      (stash_entries)
  );

  // EAST STRIP, PORT 0
  logic               stash0_valid;
  logic               stash0_hit;
  logic [GROUP_W-1:0] stash0_group;
  logic [TAG_W-1:0]   stash0_tag;

  stash_search #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_stash_search0 (
    .clk          (clk_core),
    .reset        (core_reset),
    .entries      (stash_entries),
    .key_valid    (key0_out[NUM_COLUMNS-1].valid),
    .key_search   (key0_out[NUM_COLUMNS-1].search),
    .key_exact    (key0_out[NUM_COLUMNS-1].exact),
    .key_src_port (key0_out[NUM_COLUMNS-1].src_port),
    .key_dst_port (key0_out[NUM_COLUMNS-1].dst_port),
    .key_tag      (key0_out[NUM_COLUMNS-1].tag),
    .result_valid (stash0_valid),
    .result_hit   (stash0_hit),
    .result_group (stash0_group),
    .result_tag   (stash0_tag)
  );

  result_merge u_result_merge0 (
    .clk         (clk_core),
    .reset       (core_reset),
    .north_hit   (res0_out[NUM_COLUMNS-1].hit),
    .north_group (res0_out[NUM_COLUMNS-1].group),
    .south_hit   (res0_out[NUM_TILES-1].hit),
    .south_group (res0_out[NUM_TILES-1].group),
    .stash_valid (stash0_valid),
    .stash_hit   (stash0_hit),
    .stash_group (stash0_group),
    .stash_tag   (stash0_tag),
    .res_valid   (res0_valid),
    .res_hit     (res0_hit),
    .res_group   (res0_group),
    .res_tag     (res0_tag)
  );

  // EAST STRIP, PORT 1
  logic               stash1_valid;
  logic               stash1_hit;
  logic [GROUP_W-1:0] stash1_group;
  logic [TAG_W-1:0]   stash1_tag;

  stash_search #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_stash_search1 (
    .clk          (clk_core),
    .reset        (core_reset),
    .entries      (stash_entries),
    .key_valid    (key1_out[NUM_COLUMNS-1].valid),
    .key_search   (key1_out[NUM_COLUMNS-1].search),
    .key_exact    (key1_out[NUM_COLUMNS-1].exact),
    .key_src_port (key1_out[NUM_COLUMNS-1].src_port),
    .key_dst_port (key1_out[NUM_COLUMNS-1].dst_port),
    .key_tag      (key1_out[NUM_COLUMNS-1].tag),
    .result_valid (stash1_valid),
    .result_hit   (stash1_hit),
    .result_group (stash1_group),
    .result_tag   (stash1_tag)
  );

  result_merge u_result_merge1 (
    .clk         (clk_core),
    .reset       (core_reset),
    .north_hit   (res1_out[NUM_COLUMNS-1].hit),
    .north_group (res1_out[NUM_COLUMNS-1].group),
    .south_hit   (res1_out[NUM_TILES-1].hit),
    .south_group (res1_out[NUM_TILES-1].group),
    .stash_valid (stash1_valid),
    .stash_hit   (stash1_hit),
    .stash_group (stash1_group),
    .stash_tag   (stash1_tag),
    .res_valid   (res1_valid),
    .res_hit     (res1_hit),
    .res_group   (res1_group),
    .res_tag     (res1_tag)
  );

  // MOVE ENGINE
  logic               cmd_start;
  logic [1:0]         cmd_op;
  logic [KEY_W-1:0]   cmd_key;
  tail_t              cmd_tail0;
  tail_t              cmd_tail1;
  logic               engine_busy;
  logic               engine_done;
  logic [3:0]         engine_outcome;
  logic [3:0]         engine_moves;
  logic [15:0]        engine_location;
  logic [11:0]        engine_occupancy;
  logic [3:0]         engine_stash_count;

  move_engine #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_move_engine (
    .clk           (clk_core),
    .reset         (core_reset),
    .cmd_start     (cmd_start),
    .cmd_op        (cmd_op),
    .cmd_key       (cmd_key),
    .cmd_tail0     (cmd_tail0),
    .cmd_tail1     (cmd_tail1),
    .lookup_enable (lookup_enable),
    .busy          (engine_busy),
    .done          (engine_done),
    .outcome       (engine_outcome),
    .moves         (engine_moves),
    .location      (engine_location),
    .occupancy     (engine_occupancy),
    .stash_count   (engine_stash_count),
    .row_cmd       (row_cmd),
    .row_rsp       (row_rsp),
    .stash_entries (stash_entries),
    .stash_we      (stash_we),
    .stash_index   (stash_index),
    .stash_wdata   (stash_wdata)
  );

  // REGISTER PORT
  logic        core_req;
  logic        core_write;
  logic [7:0]  core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  reg_port u_reg_port (
    .clk           (clk_reg),
    .reset         (reg_reset),
    .core_in_reset (core_reset_at_reg),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .core_req      (core_req),
    .core_write    (core_write),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata)
  );

  reg_file u_reg_file (
    .clk           (clk_core),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .request       (core_req),
    .request_write (core_write),
    .request_addr  (core_addr),
    .request_wdata (core_wdata),
    .acknowledge   (core_ack),
    .read_data     (core_rdata),
    .lookup_enable (lookup_enable),
    .cmd_start     (cmd_start),
    .cmd_op        (cmd_op),
    .cmd_key       (cmd_key),
    .cmd_tail0     (cmd_tail0),
    .cmd_tail1     (cmd_tail1),
    .busy          (engine_busy),
    .done          (engine_done),
    .outcome       (engine_outcome),
    .moves         (engine_moves),
    .location      (engine_location),
    .occupancy     (engine_occupancy),
    .stash_count   (engine_stash_count)
  );

  // ASSERTIONS
  stash_depth_in_range: assert final (STASH_DEPTH >= 4 && STASH_DEPTH <= 12);

endmodule
