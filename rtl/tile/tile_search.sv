// One search port of the tile, from the key register to the merged result register.
module tile_search
  import ecmp_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic [TILE_W-1:0]   tile_id,
  input  logic                scan_en,

  // KEY CHAIN
  input  logic                key_in_valid,
  input  logic                key_in_search,
  input  logic [KEY_W-1:0]    key_in_exact,
  input  logic [PORT_W-1:0]   key_in_src_port,
  input  logic [PORT_W-1:0]   key_in_dst_port,
  input  logic [TAG_W-1:0]    key_in_tag,
  output logic                key_out_valid,
  output logic                key_out_search,
  output logic [KEY_W-1:0]    key_out_exact,
  output logic [PORT_W-1:0]   key_out_src_port,
  output logic [PORT_W-1:0]   key_out_dst_port,
  output logic [TAG_W-1:0]    key_out_tag,

  // RESULT CHAIN
  input  logic                res_in_hit,
  input  logic [GROUP_W-1:0]  res_in_group,
  output logic                res_out_hit,
  output logic [GROUP_W-1:0]  res_out_group,

  // BITMAP COPY
  output logic                bitmap_read,       // the search takes the copy in this cycle
  output logic [BLOCK_W-1:0]  bitmap_address,
  input  logic [63:0]         bitmap_read_data,
  input  logic                bitmap_written,    // a command writes the copy in this cycle

  // BUCKET COPY
  output logic                bucket_read,       // the search takes both SRAMs of the copy in this cycle
  output logic [BUCKET_W-1:0] bucket_address,
  input  logic [255:0]        bucket_a_read_data,
  input  logic [255:0]        bucket_b_read_data,
  input  logic                bucket_written     // a command writes SRAM A or B of the copy in this cycle
);

  typedef struct packed {
    logic [KEY_W-1:0]  exact;
    logic [PORT_W-1:0] src_port;
    logic [PORT_W-1:0] dst_port;
  } search_key_t;

  // KEY REGISTER, EDGE 2 + c
  // The hash trees load every exact-key bit about 25 times, so they take a copy of the
  // register and leave key_out_exact to the port.
  logic [KEY_W-1:0] hash_source;

  always_ff @(posedge clk) begin
    if (reset) begin
      key_out_valid <= 1'b0;
      key_out_search <= 1'b0;
    end else begin
      key_out_valid <= key_in_valid;
      key_out_search <= key_in_search;
    end
  end

  always_ff @(posedge clk) begin
    key_out_exact <= key_in_exact;
    key_out_src_port <= key_in_src_port;
    key_out_dst_port <= key_in_dst_port;
    key_out_tag <= key_in_tag;
    hash_source <= key_in_exact;
  end

  // HELD BLOCK
  // The block compare for a held word is made one stage early, against the held block as
  // it will stand when the search reaches the bitmap, to keep the SRAM enable shallow.
  logic [BLOCK_W-1:0]  bitmap_held_block;
  logic [BLOCK_W-1:0]  bitmap_held_block_next;

  // HASHES, EDGE 3 + c
  logic [WAY_HASH_W-1:0] way_hashes [NUM_WAYS];
  logic [WAY_HASH_W-1:0] own_way_hash;
  logic                  hash_load;
  logic                  hash_clk;
  logic                  hash_active;
  logic [BUCKET_W-1:0]   hash_bucket;
  bloom_t                hash_bloom;
  bloom_t                bloom;
  logic                  hash_match;      // block equals the held block of the next cycle
  search_key_t           hash_key;

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++)
      way_hashes[w] = way_hash(w, hash_source);
  end

  assign own_way_hash = way_hashes[tile_id[2:1]];
  assign bloom = bloom_hash(hash_source);
  assign hash_load = key_out_search && (own_way_hash[WAY_HASH_W-1] == tile_id[0]);

  always_ff @(posedge clk) begin
    if (reset)
      hash_active <= 1'b0;
    else
      hash_active <= hash_load;
  end

  clock_gate u_gate_hash (
    .clk         (clk),
    .enable      (hash_load),
    .test_enable (scan_en),
    .gated_clk   (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_bucket <= own_way_hash[BUCKET_W-1:0];
    hash_bloom <= bloom;
    hash_match <= bloom.block == bitmap_held_block_next;
    hash_key.exact <= hash_source;
    hash_key.src_port <= key_out_src_port;
    hash_key.dst_port <= key_out_dst_port;
  end

  // BITMAP READ, EDGE 4 + c
  // A search of the block that this port read last takes the held word and leaves the
  // copy to the commands. A command write to the copy drops the held word.
  logic                bitmap_held_valid;
  logic                bitmap_reuse_now;
  logic                bitmap_clk;
  logic                bitmap_active;
  logic                bitmap_reuse;
  logic [BITPOS_W-1:0] bitmap_position [3];
  logic [BUCKET_W-1:0] bitmap_bucket;
  search_key_t         bitmap_key;

  assign bitmap_reuse_now = bitmap_held_valid && hash_match;
  assign bitmap_read = hash_active && !bitmap_reuse_now;
  assign bitmap_address = hash_bloom.block;
  assign bitmap_held_block_next = bitmap_read ? hash_bloom.block : bitmap_held_block;

  always_ff @(posedge clk) begin
    if (reset)
      bitmap_held_valid <= 1'b0;
    else if (bitmap_written)
      bitmap_held_valid <= 1'b0;
    else if (bitmap_read)
      bitmap_held_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    bitmap_held_block <= bitmap_held_block_next;
  end

  always_ff @(posedge clk) begin
    if (reset)
      bitmap_active <= 1'b0;
    else
      bitmap_active <= hash_active;
  end

  clock_gate u_gate_bitmap (
    .clk         (clk),
    .enable      (hash_active),
    .test_enable (scan_en),
    .gated_clk   (bitmap_clk)
  );

  always_ff @(posedge bitmap_clk) begin
    bitmap_reuse <= bitmap_reuse_now;
    bitmap_position[0] <= hash_bloom.pos0;
    bitmap_position[1] <= hash_bloom.pos1;
    bitmap_position[2] <= hash_bloom.pos2;
    bitmap_bucket <= hash_bucket;
    bitmap_key <= hash_key;
  end

  // BLOOM TEST, EDGE 5 + c
  logic                bitmap_held_clk;
  logic [63:0]         bitmap_held_word;
  logic                held_pass;
  logic                read_pass;
  logic                bloom_pass;
  logic                filter_clk;
  logic                filter_pass;
  logic [BUCKET_W-1:0] filter_bucket;
  logic                filter_match;    // bucket equals the held bucket of the next cycle
  search_key_t         filter_key;
  logic [BUCKET_W-1:0] bucket_held_address;
  logic [BUCKET_W-1:0] bucket_held_address_next;

  clock_gate u_gate_bitmap_held (
    .clk         (clk),
    .enable      (bitmap_active && !bitmap_reuse),
    .test_enable (scan_en),
    .gated_clk   (bitmap_held_clk)
  );

  always_ff @(posedge bitmap_held_clk) begin
    bitmap_held_word <= bitmap_read_data;
  end

  // The held word and the SRAM word are tested apart and chosen last, so that the reuse
  // flag does not load the 64-bit selects.
  assign held_pass = bitmap_held_word[bitmap_position[0]]
                  && bitmap_held_word[bitmap_position[1]]
                  && bitmap_held_word[bitmap_position[2]];
  assign read_pass = bitmap_read_data[bitmap_position[0]]
                  && bitmap_read_data[bitmap_position[1]]
                  && bitmap_read_data[bitmap_position[2]];
  assign bloom_pass = bitmap_reuse ? held_pass : read_pass;

  always_ff @(posedge clk) begin
    if (reset)
      filter_pass <= 1'b0;
    else
      filter_pass <= bitmap_active && bloom_pass;
  end

  clock_gate u_gate_filter (
    .clk         (clk),
    .enable      (bitmap_active),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    filter_bucket <= bitmap_bucket;
    filter_match <= bitmap_bucket == bucket_held_address_next;
    filter_key <= bitmap_key;
  end

  // BUCKET READ, EDGE 6 + c
  // The bucket output registers double as the held bucket words, because they load only
  // after a read of this port's search.
  logic                bucket_held_valid;
  logic                bucket_reuse;
  logic                read_clk;
  logic                read_active;
  logic                bucket_was_read;
  search_key_t         read_key;

  assign bucket_reuse = bucket_held_valid && filter_match;
  assign bucket_read = filter_pass && !bucket_reuse;
  assign bucket_address = filter_bucket;
  assign bucket_held_address_next = bucket_read ? filter_bucket : bucket_held_address;

  always_ff @(posedge clk) begin
    if (reset)
      bucket_held_valid <= 1'b0;
    else if (bucket_written)
      bucket_held_valid <= 1'b0;
    else if (bucket_read)
      bucket_held_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    bucket_held_address <= bucket_held_address_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
      bucket_was_read <= 1'b0;
    end else begin
      read_active <= filter_pass;
      bucket_was_read <= bucket_read;
    end
  end

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (filter_pass),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_key <= filter_key;
  end

  // BUCKET OUTPUT REGISTERS, EDGE 7 + c
  // No logic may stand between the SRAM outputs and these registers.
  logic        word_a_clk;
  logic        word_b_clk;
  logic        word_key_clk;
  logic        word_active;
  slot_t [1:0] word_a;
  slot_t [1:0] word_b;
  search_key_t word_key;

  clock_gate u_gate_word_a (
    .clk         (clk),
    .enable      (bucket_was_read),
    .test_enable (scan_en),
    .gated_clk   (word_a_clk)
  );

  clock_gate u_gate_word_b (
    .clk         (clk),
    .enable      (bucket_was_read),
    .test_enable (scan_en),
    .gated_clk   (word_b_clk)
  );

  always_ff @(posedge word_a_clk) begin
    word_a <= bucket_a_read_data;
  end

  always_ff @(posedge word_b_clk) begin
    word_b <= bucket_b_read_data;
  end

  always_ff @(posedge clk) begin
    if (reset)
      word_active <= 1'b0;
    else
      word_active <= read_active;
  end

  clock_gate u_gate_word_key (
    .clk         (clk),
    .enable      (read_active),
    .test_enable (scan_en),
    .gated_clk   (word_key_clk)
  );

  always_ff @(posedge word_key_clk) begin
    word_key <= read_key;
  end

  // COMPARE, EDGE 8 + c
  slot_t [SLOTS_PER_BUCKET-1:0]  slots;
  logic [SLOTS_PER_BUCKET-1:0]   tail0_hit;
  logic [SLOTS_PER_BUCKET-1:0]   tail1_hit;
  logic [SLOTS_PER_BUCKET-1:0]   tail1_wins;
  logic [GROUP_W-1:0]            tail0_group [SLOTS_PER_BUCKET];
  logic [GROUP_W-1:0]            tail1_group [SLOTS_PER_BUCKET];
  logic                          compare_clk;
  logic [SLOTS_PER_BUCKET-1:0]   compare_tail0_hit;
  logic [SLOTS_PER_BUCKET-1:0]   compare_tail1_hit;
  logic [SLOTS_PER_BUCKET-1:0]   compare_tail1_wins;
  logic [GROUP_W-1:0]            compare_tail0_group [SLOTS_PER_BUCKET];
  logic [GROUP_W-1:0]            compare_tail1_group [SLOTS_PER_BUCKET];

  assign slots = {word_b, word_a};

  for (genvar s = 0; s < SLOTS_PER_BUCKET; s++) begin : gen_compare
    tile_slot_compare u_compare (
      .slot        (slots[s]),
      .exact       (word_key.exact),
      .src_port    (word_key.src_port),
      .dst_port    (word_key.dst_port),
      .tail0_hit   (tail0_hit[s]),
      .tail1_hit   (tail1_hit[s]),
      .tail1_wins  (tail1_wins[s]),
      .tail0_group (tail0_group[s]),
      .tail1_group (tail1_group[s])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_tail0_hit <= '0;
      compare_tail1_hit <= '0;
    end else begin
      compare_tail0_hit <= word_active ? tail0_hit : '0;
      compare_tail1_hit <= word_active ? tail1_hit : '0;
    end
  end

  clock_gate u_gate_compare (
    .clk         (clk),
    .enable      (word_active),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_tail1_wins <= tail1_wins;
    compare_tail0_group <= tail0_group;
    compare_tail1_group <= tail1_group;
  end

  // SELECT AND MERGE, EDGE 9 + c
  // A bucket never holds a key twice, so the order among slots only makes the select
  // well defined. The lowest hitting slot wins.
  logic [SLOTS_PER_BUCKET-1:0] slot_hit;
  logic [SLOTS_PER_BUCKET-1:0] take_tail1;
  logic [GROUP_W-1:0]          slot_group [SLOTS_PER_BUCKET];
  logic                        own_hit;
  logic [GROUP_W-1:0]          own_group;

  assign slot_hit = compare_tail0_hit | compare_tail1_hit;
  assign take_tail1 = compare_tail1_hit & (~compare_tail0_hit | compare_tail1_wins);
  assign own_hit = |slot_hit;

  always_comb begin
    for (int s = 0; s < SLOTS_PER_BUCKET; s++)
      slot_group[s] = take_tail1[s] ? compare_tail1_group[s] : compare_tail0_group[s];
  end

  always_comb begin
    own_group = '0;
    for (int s = SLOTS_PER_BUCKET - 1; s >= 0; s--) begin
      if (slot_hit[s])
        own_group = slot_group[s];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      res_out_hit <= 1'b0;
    else
      res_out_hit <= res_in_hit || own_hit;
  end

  always_ff @(posedge clk) begin
    res_out_group <= res_in_hit ? res_in_group : own_group;
  end

endmodule
