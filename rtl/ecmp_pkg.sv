// Field layouts, command codes, register map and hash matrices shared by the classifier, its tiles and the reference model.
package ecmp_pkg;

  // FIELD WIDTHS
  localparam int KEY_W = 24;
  localparam int PORT_W = 16;
  localparam int TAG_W = 8;
  localparam int GROUP_W = 10;
  localparam int PRIO_W = 4;
  localparam int WAY_HASH_W = 7;
  localparam int BUCKET_W = 6;
  localparam int BLOCK_W = 7;
  localparam int BITPOS_W = 6;
  localparam int BLOOM_W = BLOCK_W + 3 * BITPOS_W;
  localparam int SLOT_W = 128;
  localparam int TAIL_W = 48;
  localparam int TILE_W = 3;
  localparam int CMD_ADDR_W = 8;

  // TABLE SHAPE
  localparam int NUM_WAYS = 4;
  localparam int NUM_TILES = 8;
  localparam int NUM_COLUMNS = 4;
  localparam int SLOTS_PER_BUCKET = 4;
  localparam int BUCKETS_PER_TILE = 64;
  localparam int TABLE_ENTRIES = NUM_TILES * BUCKETS_PER_TILE * SLOTS_PER_BUCKET;
  localparam int MAX_MOVES = 8;
  localparam int DRAIN_CYCLES = 8;
  localparam int TILE_QUEUE_DEPTH = 4;

  // SLOT LAYOUT
  typedef struct packed {
    logic                valid;
    logic                dst_sel;   // 0 source port, 1 destination port
    logic [PORT_W-1:0]   low;
    logic [PORT_W-1:0]   high;
    logic [PRIO_W-1:0]   prio;
    logic [GROUP_W-1:0]  group;
  } tail_t;

  typedef struct packed {
    logic                valid;
    logic [KEY_W-1:0]    key;
    tail_t               tail1;
    tail_t               tail0;
    logic [6:0]          reserved;  // written as zero
  } slot_t;

  typedef struct packed {
    logic [BITPOS_W-1:0] pos2;
    logic [BITPOS_W-1:0] pos1;
    logic [BITPOS_W-1:0] pos0;
    logic [BLOCK_W-1:0]  block;
  } bloom_t;

  // TILE COMMANDS
  localparam logic [2:0] CMD_READ_SLOT = 3'd0;
  localparam logic [2:0] CMD_READ_KEYS = 3'd1;
  localparam logic [2:0] CMD_WRITE_SLOT = 3'd2;
  localparam logic [2:0] CMD_COUNT_INC = 3'd3;
  localparam logic [2:0] CMD_COUNT_DEC = 3'd4;
  localparam logic [2:0] CMD_CLEAR = 3'd5;

  typedef struct packed {
    logic                valid;
    logic [2:0]          op;
    logic [TILE_W-1:0]   tile;
    logic [CMD_ADDR_W-1:0] addr;
    logic [1:0]          slot;
    logic [SLOT_W-1:0]   data;
  } cmd_word_t;

  typedef struct packed {
    logic                valid;
    logic [TILE_W-1:0]   tile;
    logic [SLOT_W-1:0]   data;
  } rsp_word_t;

  // REGISTER MAP
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_KEY = 8'h01;
  localparam logic [7:0] REG_TAIL0_RANGE = 8'h02;
  localparam logic [7:0] REG_TAIL0_INFO = 8'h03;
  localparam logic [7:0] REG_TAIL1_RANGE = 8'h04;
  localparam logic [7:0] REG_TAIL1_INFO = 8'h05;
  localparam logic [7:0] REG_COMMAND = 8'h06;
  localparam logic [7:0] REG_STATUS = 8'h07;
  localparam logic [7:0] REG_COUNTS = 8'h08;
  localparam logic [7:0] REG_LOCATION = 8'h09;

  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_DELETE = 2'd1;
  localparam logic [1:0] OP_FIND = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  localparam logic [3:0] OUTCOME_NONE = 4'd0;
  localparam logic [3:0] OUTCOME_INSERTED = 4'd1;
  localparam logic [3:0] OUTCOME_UPDATED = 4'd2;
  localparam logic [3:0] OUTCOME_STASHED = 4'd3;
  localparam logic [3:0] OUTCOME_FULL = 4'd4;
  localparam logic [3:0] OUTCOME_DELETED = 4'd5;
  localparam logic [3:0] OUTCOME_NOT_FOUND = 4'd6;
  localparam logic [3:0] OUTCOME_FOUND = 4'd7;
  localparam logic [3:0] OUTCOME_CLEARED = 4'd8;
  localparam logic [3:0] OUTCOME_REFUSED = 4'd9;

  // HASH MATRICES
  // Rows come from a 32-bit xorshift sequence (shifts 13, 17, 5) seeded with 0x2545F491;
  // row r is the low 24 bits of the value after r + 1 steps. Rows 0 to 27 are the way
  // hashes (way w uses rows 7w to 7w + 6, row 7w + 6 giving the tile-select bit) and
  // rows 28 to 52 the Bloom hash (block, then positions 0, 1 and 2).
  localparam int HASH_ROWS = 4 * WAY_HASH_W + BLOOM_W;

  function automatic logic [HASH_ROWS-1:0][KEY_W-1:0] make_rows();
    logic [31:0] state;
    logic [HASH_ROWS-1:0][KEY_W-1:0] rows;
    state = 32'h2545_F491;
    for (int r = 0; r < HASH_ROWS; r++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      rows[r] = state[KEY_W-1:0];
    end
    return rows;
  endfunction

  localparam logic [HASH_ROWS-1:0][KEY_W-1:0] H3_ROWS = make_rows();

  function automatic logic [WAY_HASH_W-1:0] way_hash(input int way, input logic [KEY_W-1:0] key);
    logic [WAY_HASH_W-1:0] hash;
    for (int i = 0; i < WAY_HASH_W; i++)
      hash[i] = ^(key & H3_ROWS[way * WAY_HASH_W + i]);
    return hash;
  endfunction

  function automatic bloom_t bloom_hash(input logic [KEY_W-1:0] key);
    logic [BLOOM_W-1:0] hash;
    for (int i = 0; i < BLOOM_W; i++)
      hash[i] = ^(key & H3_ROWS[4 * WAY_HASH_W + i]);
    return bloom_t'(hash);
  endfunction

endpackage
