// Move engine: runs insert, delete, find and clear over the tile command chains and the stash.
module move_engine
  import ecmp_pkg::*;
#(
  parameter int STASH_DEPTH = 12
) (
  input  logic                              clk,
  input  logic                              reset,          // synchronous, active high

  // COMMAND FROM THE REGISTER FILE
  input  logic                              cmd_start,      // one-cycle pulse, only while busy is 0
  input  logic [1:0]                        cmd_op,         // OP_INSERT, OP_DELETE, OP_FIND, OP_CLEAR
  input  logic [KEY_W-1:0]                  cmd_key,
  input  tail_t                             cmd_tail0,
  input  tail_t                             cmd_tail1,
  input  logic                              lookup_enable,  // CTRL[0]; a clear is refused while set

  // STATUS TO THE REGISTER FILE
  output logic                              busy,           // high from the cycle after cmd_start until done
  output logic                              done,           // one-cycle pulse; the fields below are valid with it
  output logic [3:0]                        outcome,
  output logic [3:0]                        moves,
  output logic [15:0]                       location,       // LOCATION register layout
  output logic [11:0]                       occupancy,      // entries in the table
  output logic [3:0]                        stash_count,

  // TILE CHAINS, ONE A ROW (ROW 0 TILES 0 TO 3, ROW 1 TILES 4 TO 7)
  output cmd_word_t                         row_cmd [2],    // registered, into column 3's cmd_in
  input  rsp_word_t                         row_rsp [2],    // from column 3's rsp_out

  // STASH STORAGE
  input  slot_t [STASH_DEPTH-1:0]           stash_entries,
  output logic                              stash_we,
  output logic [3:0]                        stash_index,
  output slot_t                             stash_wdata
);

  localparam int POSITION_W = TILE_W + BUCKET_W + 2;    // {tile, bucket, slot}
  localparam int ROWS = 2;

  typedef enum logic [5:0] {
    IDLE,
    REFUSE,
    CLEAR_START,
    CLEAR,
    HASH,
    ROUND,
    EVALUATE,
    UPDATE_WRITE,
    UPDATE_WAIT,
    UPDATE_STASH,
    INSERT_INCREMENT,
    INSERT_WRITE,
    INSERT_WAIT,
    DELETE_WRITE,
    DELETE_WAIT,
    DELETE_DECREMENT,
    DELETE_DECREMENT_WAIT,
    DELETE_STASH,
    REFILL_SETTLE,
    REFILL_CHECK,
    REFILL_INCREMENT,
    REFILL_WRITE,
    REFILL_WAIT,
    REFILL_DRAIN,
    REFILL_RELEASE,
    MOVE_READ,
    MOVE_DATA,
    MOVE_INCREMENT,
    MOVE_WRITE,
    MOVE_DECREMENT,
    MOVE_FINISH,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    ROUND_LOOKUP,
    ROUND_PATH,
    ROUND_REFILL
  } round_kind_t;

  function automatic logic [15:0] table_location(logic [POSITION_W-1:0] position);
    return {4'd0, position[1:0], position[POSITION_W-4:2], position[POSITION_W-1:POSITION_W-3], 1'b0};
  endfunction

  function automatic logic [15:0] stash_location(logic [3:0] index);
    return {index, 11'd0, 1'b1};
  endfunction

  state_t      state;
  round_kind_t round_kind;
  logic        accept;

  assign accept = cmd_start && !busy;

  // OPERANDS
  logic [1:0]       op;
  logic [KEY_W-1:0] op_key;
  tail_t            op_tail0;
  tail_t            op_tail1;
  slot_t            new_slot;

  always_ff @(posedge clk) begin
    if (accept) begin
      op <= cmd_op;
      op_key <= cmd_key;
      op_tail0 <= cmd_tail0;
      op_tail1 <= cmd_tail1;
    end
  end

  assign new_slot.valid = 1'b1;
  assign new_slot.key = op_key;
  assign new_slot.tail1 = op_tail1;
  assign new_slot.tail0 = op_tail0;
  assign new_slot.reserved = '0;

  // CREDITS
  logic [NUM_TILES-1:0] issue;
  logic [NUM_TILES-1:0] returned;
  logic [2:0]           outstanding [NUM_TILES];
  logic [NUM_TILES-1:0] has_credit;
  logic                 idle;

  logic [TILE_W-1:0]    response_tile [ROWS];

  assign response_tile[0] = row_rsp[0].tile;
  assign response_tile[1] = row_rsp[1].tile;

  for (genvar t = 0; t < NUM_TILES; t++) begin : gen_returned
    assign returned[t] = row_rsp[t / NUM_COLUMNS].valid && row_rsp[t / NUM_COLUMNS].tile == TILE_W'(t);
  end

  engine_credits u_credits (
    .clk         (clk),
    .reset       (reset),
    .issue       (issue),
    .returned    (returned),
    .outstanding (outstanding),
    .has_credit  (has_credit),
    .idle        (idle)
  );

  // STASH STATUS
  // Compares and encodes are registered in two steps. The stash changes only by the
  // engine's own writes, and every use waits at least two cycles after one.
  logic [STASH_DEPTH-1:0] stash_match;
  logic                   stash_found;
  logic [3:0]             stash_found_index;
  logic                   stash_free_any;
  logic [3:0]             stash_free_index;
  logic                   stash_valid_any;
  logic [3:0]             stash_valid_index;

  always_ff @(posedge clk) begin
    for (int e = 0; e < STASH_DEPTH; e++) begin
      stash_match[e] <= stash_entries[e].valid && stash_entries[e].key == op_key;
    end
  end

  always_ff @(posedge clk) begin
    stash_found <= |stash_match;
    stash_free_any <= 1'b0;
    stash_valid_any <= 1'b0;
    stash_found_index <= '0;
    stash_free_index <= '0;
    stash_valid_index <= '0;
    for (int e = STASH_DEPTH - 1; e >= 0; e--) begin
      if (stash_match[e]) begin
        stash_found_index <= 4'(e);
      end
      if (!stash_entries[e].valid) begin
        stash_free_any <= 1'b1;
        stash_free_index <= 4'(e);
      end
      if (stash_entries[e].valid) begin
        stash_valid_any <= 1'b1;
        stash_valid_index <= 4'(e);
      end
    end
  end

  // WAY HASHES OF THE ROUND KEY
  logic [KEY_W-1:0]      victim_key;
  logic [KEY_W-1:0]      move_key;
  logic [KEY_W-1:0]      hash_key;
  logic [WAY_HASH_W-1:0] way_hashes [NUM_WAYS];
  logic [NUM_WAYS-1:0]   candidate_tile_bit;
  logic [BUCKET_W-1:0]   candidate_bucket [NUM_WAYS];
  logic [POSITION_W-3:0] way_base [NUM_WAYS];          // {tile, bucket} of each way's bucket

  always_comb begin
    case (round_kind)
      ROUND_PATH: hash_key = victim_key;
      ROUND_REFILL: hash_key = move_key;
      default: hash_key = op_key;
    endcase
  end

  for (genvar w = 0; w < NUM_WAYS; w++) begin : gen_way
    assign way_hashes[w] = way_hash(w, hash_key);
    assign way_base[w] = {2'(w), candidate_tile_bit[w], candidate_bucket[w]};

    always_ff @(posedge clk) begin
      if (state == HASH) begin
        candidate_tile_bit[w] <= way_hashes[w][WAY_HASH_W-1];
        candidate_bucket[w] <= way_hashes[w][BUCKET_W-1:0];
      end
    end
  end

  // ROUND MASK
  // A path round reads only the three ways that the victim does not sit in.
  logic                 exclude_way_enable;
  logic [1:0]           excluded_way;
  logic [NUM_TILES-1:0] lookup_mask;
  logic                 round_load;
  logic [NUM_TILES-1:0] round_mask;
  logic [2:0]           round_op;
  logic                 round_enable;
  logic                 round_empty;
  logic                 victim_ready;

  always_comb begin
    lookup_mask = '0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (!exclude_way_enable || excluded_way != 2'(w)) begin
        lookup_mask[{2'(w), way_hashes[w][WAY_HASH_W-1]}] = 1'b1;
      end
    end
  end

  assign round_load = state == HASH || state == CLEAR_START;
  assign round_mask = state == HASH ? lookup_mask : '1;
  assign round_op = state == CLEAR ? CMD_CLEAR : CMD_READ_KEYS;
  assign round_enable = state == CLEAR || (state == ROUND && victim_ready);

  // VICTIM CHOICE
  // The choice starts from a free-running LFSR and steps on past the victim's own way and
  // past slots already on the path, so it settles within sixteen cycles.
  logic [7:0]            lfsr;
  logic [3:0]            choice;                       // {way, slot}
  logic [POSITION_W-1:0] choice_position;
  logic                  on_path;
  logic                  choice_blocked;

  always_ff @(posedge clk) begin
    if (reset) begin
      lfsr <= 8'h01;
    end else begin
      lfsr <= {lfsr[6:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]};
    end
  end

  assign choice_position = {way_base[choice[3:2]], choice[1:0]};
  assign choice_blocked = (exclude_way_enable && choice[3:2] == excluded_way) || on_path;

  always_ff @(posedge clk) begin
    if (reset) begin
      victim_ready <= 1'b0;
    end else if (state == HASH) begin
      victim_ready <= 1'b0;
      choice <= lfsr[3:0];
    end else if (state == ROUND && !victim_ready) begin
      if (choice_blocked) begin
        choice <= choice + 4'd1;
      end else begin
        victim_ready <= 1'b1;
      end
    end
  end

  // ROUND RESPONSES
  // Row r answers for ways 2r and 2r+1 only, so the rows never update the same way.
  logic [NUM_WAYS-1:0] way_free;
  logic [1:0]          way_free_slot [NUM_WAYS];
  logic                found_table;
  logic [1:0]          found_way;
  logic [1:0]          found_slot;
  logic [ROWS-1:0]     scan_free_any;
  logic [1:0]          scan_free_slot [ROWS];
  logic [ROWS-1:0]     scan_match_any;
  logic [1:0]          scan_match_slot [ROWS];
  logic [KEY_W-1:0]    scan_victim_key [ROWS];
  logic [1:0]          row_way [ROWS];
  logic [ROWS-1:0]     round_response;

  for (genvar r = 0; r < ROWS; r++) begin : gen_row_scan
    engine_bucket_scan u_scan (
      .data        (row_rsp[r].data),
      .compare_key (op_key),
      .victim_slot (choice[1:0]),
      .free_any    (scan_free_any[r]),
      .free_slot   (scan_free_slot[r]),
      .match_any   (scan_match_any[r]),
      .match_slot  (scan_match_slot[r]),
      .victim_key  (scan_victim_key[r])
    );

    assign row_way[r] = {1'(r), row_rsp[r].tile[1]};
    assign round_response[r] = state == ROUND && row_rsp[r].valid;
  end

  always_ff @(posedge clk) begin
    if (state == HASH) begin
      way_free <= '0;
      found_table <= 1'b0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        if (round_response[r]) begin
          way_free[row_way[r]] <= scan_free_any[r];
          way_free_slot[row_way[r]] <= scan_free_slot[r];
          if (scan_match_any[r]) begin
            found_table <= 1'b1;
            found_way <= row_way[r];
            found_slot <= scan_match_slot[r];
          end
          if (row_way[r] == choice[3:2]) begin
            victim_key <= scan_victim_key[r];
          end
        end
      end
    end
  end

  // FIRST FREE SLOT BY WAY, THEN SLOT
  logic                  any_free;
  logic [1:0]            free_way;
  logic [POSITION_W-1:0] free_position;
  logic [POSITION_W-1:0] found_position;

  always_comb begin
    free_way = 2'd3;
    for (int w = NUM_WAYS - 2; w >= 0; w--) begin
      if (way_free[w]) begin
        free_way = 2'(w);
      end
    end
  end

  assign any_free = |way_free;
  assign free_position = {way_base[free_way], way_free_slot[free_way]};
  assign found_position = {way_base[found_way], found_slot};

  // PATH
  logic [3:0]            path_length;
  logic                  path_write;
  logic [3:0]            source_index;
  logic [3:0]            dest_index;
  logic [POSITION_W-1:0] source_position;
  logic [POSITION_W-1:0] dest_position;

  // The victim of a lookup round starts the path and each later victim extends it. The free
  // slot that ends a path is written after the last victim.
  assign path_write = state == EVALUATE && op == OP_INSERT && !found_table && !stash_found
                      && (round_kind == ROUND_LOOKUP && !any_free
                          || round_kind == ROUND_PATH && (any_free || path_length != 4'(MAX_MOVES)));

  engine_path u_path (
    .clk             (clk),
    .write           (path_write),
    .write_index     (path_length),
    .write_position  (any_free ? free_position : choice_position),
    .source_index    (source_index),
    .source_position (source_position),
    .dest_index      (dest_index),
    .dest_position   (dest_position),
    .length          (path_length),
    .candidate       (choice_position),
    .on_path         (on_path)
  );

  // MOVING ENTRY
  // A moving entry comes from a slot read of the path or from the stash for a refill. The
  // last write of a path carries the new key instead.
  logic                 use_new;
  logic                 dest_stash;
  logic                 first_move;
  tail_t                move_tail0;
  tail_t                move_tail1;
  slot_t                move_slot;
  slot_t                source_slot;
  logic [KEY_W-1:0]     source_key;
  logic [KEY_W-1:0]     dec_key;                       // entry whose old slot is decremented next
  logic [KEY_W-1:0]     written_key;                   // entry of the last path write
  logic [POSITION_W-1:0] written_position;
  logic                 decrement_due;                 // the last path write replaced an entry
  logic                 last_write;                    // the new key has been written
  logic                 data_hit;
  logic                 data_seen;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILE_W-1:0]    data_tile;                     // only the row is needed
  slot_t                response_slot;                 // valid and reserved are not kept
  slot_t                refill_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 refill_take;
  logic [3:0]           refill_index;


  assign response_slot = slot_t'(row_rsp[data_tile[2]].data);
  assign refill_take = state == REFILL_CHECK && stash_valid_any;

  always_comb begin
    refill_entry = stash_entries[0];
    for (int e = 1; e < STASH_DEPTH; e++) begin
      if (stash_valid_index == 4'(e)) begin
        refill_entry = stash_entries[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_hit) begin
      move_key <= response_slot.key;
      move_tail1 <= response_slot.tail1;
      move_tail0 <= response_slot.tail0;
    end else if (refill_take) begin
      move_key <= refill_entry.key;
      move_tail1 <= refill_entry.tail1;
      move_tail0 <= refill_entry.tail0;
    end
  end

  assign move_slot.valid = 1'b1;
  assign move_slot.key = move_key;
  assign move_slot.tail1 = move_tail1;
  assign move_slot.tail0 = move_tail0;
  assign move_slot.reserved = '0;
  assign source_slot = use_new ? new_slot : move_slot;
  assign source_key = use_new ? op_key : move_key;

  // DRAIN
  logic       ack_hit;
  logic       ack_pending;
  logic [3:0] drain_count;
  logic       drain_start;

  assign drain_start = ack_hit || (state == MOVE_WRITE && dest_stash) || (state == REFILL_WAIT && idle);

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_count <= '0;
    end else if (drain_start) begin
      drain_count <= 4'(DRAIN_CYCLES);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 4'd1;
    end
  end

  // SINGLE COMMANDS
  logic                  single_valid;
  logic [2:0]            single_op;
  logic [POSITION_W-1:0] single_position;
  logic [SLOT_W-1:0]     single_data;
  logic                  single_fire;
  logic [TILE_W-1:0]     single_tile;
  logic [POSITION_W-1:0] target;
  logic [KEY_W-1:0]      bloom_key;
  bloom_t                bloom;

  always_comb begin
    case (state)
      MOVE_DECREMENT: bloom_key = dec_key;
      MOVE_INCREMENT: bloom_key = source_key;
      REFILL_INCREMENT: bloom_key = move_key;
      default: bloom_key = op_key;
    endcase
  end

  assign bloom = bloom_hash(bloom_key);

  always_comb begin
    single_valid = 1'b0;
    single_op = CMD_READ_SLOT;
    single_position = target;
    single_data = '0;
    case (state)
      INSERT_INCREMENT, REFILL_INCREMENT, DELETE_DECREMENT: begin
        single_valid = 1'b1;
        single_op = state == DELETE_DECREMENT ? CMD_COUNT_DEC : CMD_COUNT_INC;
        single_data = SLOT_W'(bloom);
      end
      INSERT_WRITE, UPDATE_WRITE: begin
        single_valid = 1'b1;
        single_op = CMD_WRITE_SLOT;
        single_data = new_slot;
      end
      DELETE_WRITE: begin
        single_valid = 1'b1;
        single_op = CMD_WRITE_SLOT;
      end
      REFILL_WRITE: begin
        single_valid = 1'b1;
        single_op = CMD_WRITE_SLOT;
        single_data = move_slot;
      end
      MOVE_READ: begin
        single_valid = !use_new;
        single_position = source_position;
      end
      MOVE_INCREMENT: begin
        single_valid = !dest_stash;
        single_op = CMD_COUNT_INC;
        single_position = dest_position;
        single_data = SLOT_W'(bloom);
      end
      MOVE_WRITE: begin
        single_valid = !dest_stash && (first_move || !ack_pending && drain_count == '0);
        single_op = CMD_WRITE_SLOT;
        single_position = dest_position;
        single_data = source_slot;
      end
      MOVE_DECREMENT: begin
        single_valid = 1'b1;
        single_op = CMD_COUNT_DEC;
        single_position = written_position;
        single_data = SLOT_W'(bloom);
      end
      default: begin
        single_valid = 1'b0;
      end
    endcase
  end

  assign single_tile = single_position[POSITION_W-1:POSITION_W-TILE_W];

  engine_issue u_issue (
    .clk           (clk),
    .reset         (reset),
    .has_credit    (has_credit),
    .round_load    (round_load),
    .round_mask    (round_mask),
    .round_op      (round_op),
    .round_bucket  (candidate_bucket),
    .round_enable  (round_enable),
    .round_empty   (round_empty),
    .single_valid  (single_valid),
    .single_op     (single_op),
    .single_tile   (single_tile),
    .single_bucket (single_position[POSITION_W-TILE_W-1:2]),
    .single_slot   (single_position[1:0]),
    .single_data   (single_data),
    .single_fire   (single_fire),
    .issue         (issue),
    .row_cmd       (row_cmd)
  );

  // RESPONSE WATCHES
  // Slot reads and writes of a path share tiles with counter commands still in flight, so
  // each is found by its place among the responses of its tile.
  engine_watch u_data_watch (
    .clk             (clk),
    .reset           (reset),
    .arm             (state == MOVE_READ && single_fire),
    .arm_tile        (single_tile),
    .outstanding     (outstanding),
    .row_valid       ({row_rsp[1].valid, row_rsp[0].valid}),
    .row_tile        (response_tile),
    .hit             (data_hit),
    .seen            (data_seen),
    .tile            (data_tile)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  engine_watch u_ack_watch (
    .clk             (clk),
    .reset           (reset),
    .arm             (state == MOVE_WRITE && single_fire),
    .arm_tile        (single_tile),
    .outstanding     (outstanding),
    .row_valid       ({row_rsp[1].valid, row_rsp[0].valid}),
    .row_tile        (response_tile),
    .hit             (ack_hit),
    .seen            (),
    .tile            ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The next move reads and counts while a write's acknowledgement is still due, so only
  // its own slot write waits for the acknowledgement and then for the drain.
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_pending <= 1'b0;
    end else if (state == MOVE_WRITE && single_fire) begin
      ack_pending <= 1'b1;
    end else if (ack_hit) begin
      ack_pending <= 1'b0;
    end
  end

  // STASH WRITES
  logic [3:0] clear_index;

  always_comb begin
    stash_we = 1'b0;
    stash_index = clear_index;
    stash_wdata = '0;
    case (state)
      CLEAR: begin
        stash_we = clear_index < 4'(STASH_DEPTH);
      end
      UPDATE_STASH: begin
        stash_we = 1'b1;
        stash_index = stash_found_index;
        stash_wdata = new_slot;
      end
      DELETE_STASH: begin
        stash_we = 1'b1;
        stash_index = stash_found_index;
      end
      REFILL_RELEASE: begin
        stash_we = 1'b1;
        stash_index = refill_index;
      end
      MOVE_WRITE: begin
        stash_we = dest_stash;
        stash_index = stash_free_index;
        stash_wdata = move_slot;
      end
      default: begin
        stash_we = 1'b0;
      end
    endcase
  end

  // CONTROL
  logic [3:0]  result;
  logic [3:0]  move_count;
  logic [15:0] place;
  logic        stash_used;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      outcome <= OUTCOME_NONE;
      moves <= '0;
      location <= '0;
      occupancy <= '0;
      stash_count <= '0;
      clear_index <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (accept) begin
            busy <= 1'b1;
            result <= OUTCOME_NONE;
            move_count <= '0;
            place <= '0;
            round_kind <= ROUND_LOOKUP;
            path_length <= '0;
            exclude_way_enable <= 1'b0;
            clear_index <= '0;
            if (cmd_op != OP_CLEAR) begin
              state <= HASH;
            end else if (lookup_enable) begin
              state <= REFUSE;
            end else begin
              state <= CLEAR_START;
            end
          end
        end

        REFUSE: begin
          result <= OUTCOME_REFUSED;
          state <= FINISH;
        end

        // CLEAR
        CLEAR_START: begin
          state <= CLEAR;
        end

        CLEAR: begin
          if (clear_index < 4'(STASH_DEPTH)) begin
            clear_index <= clear_index + 4'd1;
          end else if (round_empty && idle) begin
            occupancy <= '0;
            stash_count <= '0;
            result <= OUTCOME_CLEARED;
            state <= FINISH;
          end
        end

        // KEY READ ROUNDS
        HASH: begin
          state <= ROUND;
        end

        ROUND: begin
          if (victim_ready && round_empty && idle) begin
            state <= EVALUATE;
          end
        end

        EVALUATE: begin
          case (round_kind)
            ROUND_LOOKUP: begin
              if (found_table) begin
                place <= table_location(found_position);
                target <= found_position;
              end else if (stash_found) begin
                place <= stash_location(stash_found_index);
              end
              case (op)
                OP_FIND: begin
                  result <= found_table || stash_found ? OUTCOME_FOUND : OUTCOME_NOT_FOUND;
                  state <= FINISH;
                end
                OP_DELETE: begin
                  result <= found_table || stash_found ? OUTCOME_DELETED : OUTCOME_NOT_FOUND;
                  if (found_table) begin
                    state <= DELETE_WRITE;
                  end else if (stash_found) begin
                    state <= DELETE_STASH;
                  end else begin
                    state <= FINISH;
                  end
                end
                default: begin
                  if (found_table) begin
                    state <= UPDATE_WRITE;
                  end else if (stash_found) begin
                    state <= UPDATE_STASH;
                  end else if (any_free) begin
                    place <= table_location(free_position);
                    target <= free_position;
                    state <= INSERT_INCREMENT;
                  end else begin
                    path_length <= 4'd1;
                    exclude_way_enable <= 1'b1;
                    excluded_way <= choice[3:2];
                    round_kind <= ROUND_PATH;
                    state <= HASH;
                  end
                end
              endcase
            end

            ROUND_PATH: begin
              source_index <= path_length - 4'd1;
              dest_index <= path_length;
              dest_stash <= !any_free;
              stash_used <= !any_free;
              use_new <= 1'b0;
              first_move <= 1'b1;
              decrement_due <= 1'b0;
              last_write <= 1'b0;
              move_count <= path_length;
              if (any_free) begin
                state <= MOVE_READ;
              end else if (path_length != 4'(MAX_MOVES)) begin
                path_length <= path_length + 4'd1;
                excluded_way <= choice[3:2];
                state <= HASH;
              end else if (stash_free_any) begin
                state <= MOVE_READ;
              end else begin
                move_count <= '0;
                result <= OUTCOME_FULL;
                state <= FINISH;
              end
            end

            default: begin
              if (any_free) begin
                target <= free_position;
                state <= REFILL_INCREMENT;
              end else begin
                state <= FINISH;
              end
            end
          endcase
        end

        // UPDATE IN PLACE
        UPDATE_WRITE: begin
          if (single_fire) begin
            state <= UPDATE_WAIT;
          end
        end

        UPDATE_WAIT: begin
          if (idle) begin
            result <= OUTCOME_UPDATED;
            state <= FINISH;
          end
        end

        UPDATE_STASH: begin
          result <= OUTCOME_UPDATED;
          state <= FINISH;
        end

        // INSERT INTO A FREE SLOT
        INSERT_INCREMENT: begin
          if (single_fire) begin
            state <= INSERT_WRITE;
          end
        end

        INSERT_WRITE: begin
          if (single_fire) begin
            state <= INSERT_WAIT;
          end
        end

        INSERT_WAIT: begin
          if (idle) begin
            occupancy <= occupancy + 12'd1;
            result <= OUTCOME_INSERTED;
            state <= FINISH;
          end
        end

        // DELETE
        DELETE_WRITE: begin
          if (single_fire) begin
            state <= DELETE_WAIT;
          end
        end

        DELETE_WAIT: begin
          if (idle) begin
            state <= DELETE_DECREMENT;
          end
        end

        DELETE_DECREMENT: begin
          if (single_fire) begin
            state <= DELETE_DECREMENT_WAIT;
          end
        end

        DELETE_DECREMENT_WAIT: begin
          if (idle) begin
            occupancy <= occupancy - 12'd1;
            state <= REFILL_SETTLE;
          end
        end

        DELETE_STASH: begin
          stash_count <= stash_count - 4'd1;
          state <= REFILL_SETTLE;
        end

        // STASH REFILL
        REFILL_SETTLE: begin
          state <= REFILL_CHECK;
        end

        REFILL_CHECK: begin
          if (stash_valid_any) begin
            refill_index <= stash_valid_index;
            round_kind <= ROUND_REFILL;
            state <= HASH;
          end else begin
            state <= FINISH;
          end
        end

        REFILL_INCREMENT: begin
          if (single_fire) begin
            state <= REFILL_WRITE;
          end
        end

        REFILL_WRITE: begin
          if (single_fire) begin
            state <= REFILL_WAIT;
          end
        end

        REFILL_WAIT: begin
          if (idle) begin
            state <= REFILL_DRAIN;
          end
        end

        REFILL_DRAIN: begin
          if (drain_count == '0) begin
            state <= REFILL_RELEASE;
          end
        end

        REFILL_RELEASE: begin
          occupancy <= occupancy + 12'd1;
          stash_count <= stash_count - 4'd1;
          state <= FINISH;
        end

        // PATH MOVES, FROM THE FREE END BACK TO THE NEW KEY
        // A write is followed by the next slot read and only then by the decrement of the
        // entry that it replaced, so that a read in the same tile does not queue behind it.
        MOVE_READ: begin
          if (use_new || single_fire) begin
            state <= decrement_due ? MOVE_DECREMENT : MOVE_DATA;
          end
        end

        MOVE_DECREMENT: begin
          if (single_fire) begin
            state <= last_write ? MOVE_FINISH : MOVE_DATA;
          end
        end

        MOVE_DATA: begin
          if (use_new || data_hit || data_seen) begin
            state <= MOVE_INCREMENT;
          end
        end

        MOVE_INCREMENT: begin
          if (dest_stash || single_fire) begin
            state <= MOVE_WRITE;
          end
        end

        // The next slot read may leave as soon as this write has, because every position
        // of a path is a different slot.
        MOVE_WRITE: begin
          if (dest_stash || single_fire) begin
            dec_key <= written_key;
            written_key <= source_key;
            written_position <= dest_position;
            decrement_due <= !first_move;
            last_write <= use_new;
            dest_stash <= 1'b0;
            first_move <= 1'b0;
            if (!use_new) begin
              dest_index <= source_index;
              use_new <= source_index == '0;
              source_index <= source_index - 4'd1;
            end
            state <= MOVE_READ;
          end
        end

        MOVE_FINISH: begin
          if (idle) begin
            place <= table_location(written_position);
            if (stash_used) begin
              stash_count <= stash_count + 4'd1;
              result <= OUTCOME_STASHED;
            end else begin
              occupancy <= occupancy + 12'd1;
              result <= OUTCOME_INSERTED;
            end
            state <= FINISH;
          end
        end

        FINISH: begin
          busy <= 1'b0;
          done <= 1'b1;
          outcome <= result;
          moves <= move_count;
          location <= place;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ASSERTIONS
  ack_found_by_end: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    state == FINISH |-> !ack_pending);

endmodule
