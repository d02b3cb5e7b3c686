// Reference model of the classifier's stored entries, lookup results and command outcomes, with the preload placement.
package ecmp_model_pkg;

  import ecmp_pkg::*;

  localparam int TILE_BITS = BUCKETS_PER_TILE * 64 * 2;   // 8,192 Bloom bits a tile
  localparam int MAX_STASH_DEPTH = 12;
  localparam int MIN_STASH_DEPTH = 4;
  localparam int CLEAR_CYCLES = 256;                       // counter SRAM words, one cleared a cycle

  typedef logic [KEY_W-1:0] key_t;
  typedef key_t key_queue_t [$];

  typedef struct packed {
    logic                hit;
    logic [GROUP_W-1:0]  group;
  } result_t;

  typedef struct packed {
    logic                in_stash;
    logic [3:0]          stash_index;
    logic [TILE_W-1:0]   tile;
    logic [BUCKET_W-1:0] bucket;
    logic [1:0]          slot;
  } location_t;

  typedef struct packed {
    logic                busy;
    logic [3:0]          outcome;
    logic [3:0]          moves;
    logic                refused;
    logic                reset_seen;
    logic [15:0]         cycles;
  } status_t;

  // REGISTER FIELDS

  function automatic status_t decode_status(logic [31:0] word);
    status_t status;
    status.busy = word[0];
    status.outcome = word[4:1];
    status.moves = word[8:5];
    status.refused = word[9];
    status.reset_seen = word[10];
    status.cycles = word[31:16];
    return status;
  endfunction

  function automatic location_t decode_location(logic [31:0] word);
    location_t location;
    location.in_stash = word[0];
    location.tile = word[3:1];
    location.bucket = word[9:4];
    location.slot = word[11:10];
    location.stash_index = word[15:12];
    return location;
  endfunction

  function automatic logic [31:0] range_word(tail_t tail);
    return {tail.high, tail.low};
  endfunction

  function automatic logic [31:0] info_word(tail_t tail);
    return {16'h0, tail.valid, tail.dst_sel, tail.prio, tail.group};
  endfunction

  function automatic string outcome_name(logic [3:0] outcome);
    case (outcome)
      OUTCOME_NONE: return "none";
      OUTCOME_INSERTED: return "inserted";
      OUTCOME_UPDATED: return "updated";
      OUTCOME_STASHED: return "stashed";
      OUTCOME_FULL: return "full";
      OUTCOME_DELETED: return "deleted";
      OUTCOME_NOT_FOUND: return "not found";
      OUTCOME_FOUND: return "found";
      OUTCOME_CLEARED: return "cleared";
      OUTCOME_REFUSED: return "refused";
      default: return $sformatf("code %0d", outcome);
    endcase
  endfunction

  function automatic string location_text(location_t location);
    if (location.in_stash)
      return $sformatf("stash %0d", location.stash_index);
    return $sformatf("tile %0d bucket %0d slot %0d", location.tile, location.bucket, location.slot);
  endfunction

  // LOOKUP OF ONE ENTRY

  function automatic bit tail_matches(tail_t tail, logic [PORT_W-1:0] src, logic [PORT_W-1:0] dst);
    logic [PORT_W-1:0] port;
    port = tail.dst_sel ? dst : src;
    return tail.valid && port >= tail.low && port <= tail.high;
  endfunction

  function automatic result_t match_entry(slot_t entry, logic [PORT_W-1:0] src, logic [PORT_W-1:0] dst);
    result_t result;
    bit hit0;
    bit hit1;
    result = '0;
    if (!entry.valid)
      return result;
    hit0 = tail_matches(entry.tail0, src, dst);
    hit1 = tail_matches(entry.tail1, src, dst);
    if (hit0 && hit1) begin
      result.hit = 1'b1;
      result.group = entry.tail1.prio > entry.tail0.prio ? entry.tail1.group : entry.tail0.group;
    end else if (hit0) begin
      result.hit = 1'b1;
      result.group = entry.tail0.group;
    end else if (hit1) begin
      result.hit = 1'b1;
      result.group = entry.tail1.group;
    end
    return result;
  endfunction

  // CANDIDATE BUCKETS

  function automatic int candidate_tile(int way, key_t key);
    logic [WAY_HASH_W-1:0] hash;
    hash = way_hash(way, key);
    return 2 * way + int'(hash[WAY_HASH_W-1]);
  endfunction

  function automatic int candidate_bucket(int way, key_t key);
    logic [WAY_HASH_W-1:0] hash;
    hash = way_hash(way, key);
    return int'(hash[BUCKET_W-1:0]);
  endfunction

  function automatic bit location_fits(key_t key, location_t location, int stash_depth);
    int way;
    if (location.in_stash)
      return int'(location.stash_index) < (stash_depth > 0 ? stash_depth : MAX_STASH_DEPTH);
    way = int'(location.tile) / 2;
    return candidate_tile(way, key) == int'(location.tile) && candidate_bucket(way, key) == int'(location.bucket);
  endfunction

  // RANDOM NUMBERS
  // A bench-owned xorshift generator keeps the stimulus of a seed equal in every simulator.
  class random_source;

    local longint unsigned state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
      repeat (8)
        void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int unsigned below(int unsigned bound);
      return next() % bound;
    endfunction

    function bit percent(int unsigned chance);
      return below(100) < chance;
    endfunction

    function key_t key();
      return key_t'(next());
    endfunction

  endclass

  function automatic tail_t random_tail(random_source source, int valid_percent);
    tail_t tail;
    int span;
    tail.valid = source.percent(valid_percent);
    tail.dst_sel = source.below(2) == 1;
    tail.low = PORT_W'(source.next());
    case (source.below(8))
      0: span = 0;
      1: span = 65535;
      2: span = int'(source.below(16));
      default: span = int'(source.below(6000));
    endcase
    tail.high = (int'(tail.low) + span > 65535) ? 16'hFFFF : PORT_W'(int'(tail.low) + span);
    if (source.below(40) == 0)
      tail.high = tail.low - 1;   // empty range, never matches
    tail.prio = PRIO_W'(source.next());
    tail.group = GROUP_W'(source.next());
    return tail;
  endfunction

  function automatic slot_t random_entry(random_source source, key_t key);
    slot_t entry;
    entry = '0;
    entry.valid = 1'b1;
    entry.key = key;
    entry.tail0 = random_tail(source, 90);
    entry.tail1 = random_tail(source, 70);
    if (source.below(10) == 0)
      entry.tail1.prio = entry.tail0.prio;   // equal priorities, tail 0 wins
    return entry;
  endfunction

  // Entries of the full region, which spill into the stash, get two valid tails on different
  // ports, so that a lookup can match both and the priorities decide. The priorities differ
  // by less than half their range, one of them in the upper half, so that every bit counts.
  function automatic slot_t two_tail_entry(random_source source, key_t key);
    slot_t entry;
    logic [PRIO_W-1:0] upper;
    logic [PRIO_W-1:0] lower;
    entry = random_entry(source, key);
    entry.tail0.valid = 1'b1;
    entry.tail1.valid = 1'b1;
    entry.tail1.dst_sel = !entry.tail0.dst_sel;
    upper = PRIO_W'(8 + source.below(8));
    lower = upper - PRIO_W'(1 + source.below(7));
    if (source.below(2) == 0) begin
      entry.tail0.prio = upper;
      entry.tail1.prio = lower;
    end else begin
      entry.tail0.prio = lower;
      entry.tail1.prio = upper;
    end
    if (entry.tail0.high < entry.tail0.low)
      entry.tail0.high = entry.tail0.low;
    if (entry.tail1.high < entry.tail1.low)
      entry.tail1.high = entry.tail1.low;
    return entry;
  endfunction

  // STORED ENTRIES AND COMMAND OUTCOMES
  class ecmp_model;

    slot_t     entries[key_t];        // every stored entry, in the table or the stash
    slot_t     pending[key_t];        // content that the command in flight may give (valid 0 for absent)
    location_t places[key_t];         // placements that the bench knows
    key_t      key_list[$];
    int        key_index[key_t];
    int        preloaded = 0;         // entries put in by the preload, which COUNTS never saw
    int        table_count = 0;       // expected COUNTS table field
    int        stash_count = 0;       // expected COUNTS stash field
    int        stash_depth = -1;      // learnt from the first full outcome
    key_t      stash_keys[$];         // keys known to be in the stash
    bit        places_complete = 0;   // every table entry has a known place

    function bit present(key_t key);
      return entries.exists(key);
    endfunction

    function int size();
      return key_list.size();
    endfunction

    function void store(slot_t entry);
      if (!entries.exists(entry.key)) begin
        key_index[entry.key] = key_list.size();
        key_list.push_back(entry.key);
      end
      entries[entry.key] = entry;
    endfunction

    function void remove(key_t key);
      int index;
      key_t last;
      if (!entries.exists(key))
        return;
      index = key_index[key];
      last = key_list[key_list.size() - 1];
      key_list[index] = last;
      key_index[last] = index;
      void'(key_list.pop_back());
      key_index.delete(key);
      entries.delete(key);
      places.delete(key);
      forget_stash_key(key);
    endfunction

    function void forget_stash_key(key_t key);
      foreach (stash_keys[i])
        if (stash_keys[i] == key) begin
          stash_keys.delete(i);
          return;
        end
    endfunction

    function void remove_all();
      entries.delete();
      pending.delete();
      places.delete();
      key_list.delete();
      key_index.delete();
      stash_keys.delete();
      preloaded = 0;
      table_count = 0;
      stash_count = 0;
      places_complete = 1'b0;
    endfunction

    // Relocations leave the bench without the places of the moved entries.
    function void forget_places();
      places.delete();
      places_complete = 1'b0;
    endfunction

    // With every place known, a candidate bucket of the key has a free slot. Returns -1
    // when the places are not all known.
    function int candidate_has_room(key_t key);
      int used[NUM_WAYS];
      if (!places_complete)
        return -1;
      foreach (places[stored]) begin
        location_t place = places[stored];
        int way = int'(place.tile) / 2;
        if (!place.in_stash && candidate_tile(way, key) == int'(place.tile)
            && candidate_bucket(way, key) == int'(place.bucket))
          used[way]++;
      end
      for (int w = 0; w < NUM_WAYS; w++)
        if (used[w] < SLOTS_PER_BUCKET)
          return 1;
      return 0;
    endfunction

    function bit place_taken(location_t location);
      if (!places_complete)
        return 1'b0;
      foreach (places[stored])
        if (!places[stored].in_stash && places[stored] == location)
          return 1'b1;
      return 1'b0;
    endfunction

    function key_t pick(random_source source);
      return key_list[source.below(key_list.size())];
    endfunction

    // Result of a lookup offered now. A key that a command is changing may give either content.
    function void expected(key_t key, logic [PORT_W-1:0] src, logic [PORT_W-1:0] dst,
                           output result_t settled, output result_t changing);
      settled = entries.exists(key) ? match_entry(entries[key], src, dst) : '0;
      changing = pending.exists(key) ? match_entry(pending[key], src, dst) : settled;
    endfunction

    // Ports that select a valid tail of the entry, or random ports.
    function void ports_for(key_t key, random_source source, output logic [PORT_W-1:0] src,
                            output logic [PORT_W-1:0] dst, input int random_percent);
      tail_t tail;
      src = PORT_W'(source.next());
      dst = PORT_W'(source.next());
      if (!entries.exists(key) || source.percent(random_percent))
        return;
      tail = source.below(2) == 1 ? entries[key].tail1 : entries[key].tail0;
      aim_port(tail, source, src, dst);

      // both tails on different ports, so that the priorities decide
      if (entries[key].tail0.dst_sel != entries[key].tail1.dst_sel && source.percent(50)) begin
        aim_port(entries[key].tail0, source, src, dst);
        aim_port(entries[key].tail1, source, src, dst);
      end
    endfunction

    function void aim_port(tail_t tail, random_source source, inout logic [PORT_W-1:0] src,
                           inout logic [PORT_W-1:0] dst);
      if (!tail.valid || tail.high < tail.low)
        return;
      if (tail.dst_sel)
        dst = tail.low + PORT_W'(source.below(32'(tail.high - tail.low) + 1));
      else
        src = tail.low + PORT_W'(source.below(32'(tail.high - tail.low) + 1));
    endfunction

    // Lookups of the key that a command changes may see the old or the new content until it ends.
    function void begin_command(logic [1:0] op, slot_t operands);
      if (op == OP_INSERT)
        pending[operands.key] = operands;
      else if (op == OP_DELETE && entries.exists(operands.key))
        pending[operands.key] = '0;
    endfunction

    // Checks a finished command against the model and commits it. Returns an empty string when
    // the outcome, counts and location agree, else what disagrees.
    function string finish_command(logic [1:0] op, slot_t operands, bit enabled, status_t status,
                                   location_t location, int new_table, int new_stash);
      string problem;
      key_t key;
      bit was_present;
      int moved_back;
      int room;
      key = operands.key;
      was_present = entries.exists(key);
      problem = "";
      pending.delete(key);
      room = (op == OP_INSERT && !was_present) ? candidate_has_room(key) : -1;

      // MOVES AND CYCLES
      if ((op != OP_INSERT || was_present || status.outcome == OUTCOME_FULL) && status.moves != 0)
        problem = {problem, $sformatf(" %0d moves reported for a command that relocates nothing;", status.moves)};
      if (room == 1 && status.moves != 0)
        problem = {problem, $sformatf(" %0d moves although a candidate bucket had a free slot;", status.moves)};
      if (room == 0 && status.outcome == OUTCOME_INSERTED && status.moves == 0)
        problem = {problem, " inserted without a move although every candidate bucket was full;"};
      if (status.cycles == 0)
        problem = {problem, " cycles is zero;"};
      if (op == OP_CLEAR && !enabled && status.cycles < 16'(CLEAR_CYCLES))
        problem = {problem, $sformatf(" a clear took %0d cycles, fewer than the %0d words of a counter SRAM;",
                                      status.cycles, CLEAR_CYCLES)};

      if (new_stash > MAX_STASH_DEPTH)
        problem = {problem, $sformatf(" stash count %0d above %0d;", new_stash, MAX_STASH_DEPTH)};
      if (stash_depth > 0 && new_stash > stash_depth)
        problem = {problem, $sformatf(" stash count %0d above the depth %0d;", new_stash, stash_depth)};

      case (op)
        OP_INSERT: begin
          if (was_present) begin
            if (status.outcome != OUTCOME_UPDATED)
              problem = {problem, " a present key was not updated;"};
            if (new_table != table_count || new_stash != stash_count)
              problem = {problem, " an update changed the counts;"};
            store(operands);
          end else begin
            case (status.outcome)
              OUTCOME_INSERTED: begin
                if (new_table != table_count + 1 || new_stash != stash_count)
                  problem = {problem, " counts do not show one more table entry;"};
                if (location.in_stash || !location_fits(key, location, stash_depth))
                  problem = {problem, $sformatf(" location %s is not a candidate slot;", location_text(location))};
                else if (status.moves == 0 && place_taken(location))
                  problem = {problem, $sformatf(" location %s holds another entry;", location_text(location))};
                if (status.moves > MAX_MOVES)
                  problem = {problem, $sformatf(" %0d moves;", status.moves)};
                if (status.moves != 0)
                  forget_places();
                store(operands);
                places[key] = location;
              end
              OUTCOME_STASHED: begin
                if (new_table != table_count || new_stash != stash_count + 1)
                  problem = {problem, " counts do not show one more stash entry;"};
                if (stash_depth > 0 && stash_count >= stash_depth)
                  problem = {problem, " stashed into a full stash;"};
                if (status.moves > MAX_MOVES)
                  problem = {problem, $sformatf(" %0d moves;", status.moves)};
                forget_places();
                store(operands);
              end
              OUTCOME_FULL: begin
                if (new_table != table_count || new_stash != stash_count)
                  problem = {problem, " a failed insert changed the counts;"};
                if (stash_depth < 0) begin
                  if (stash_count < MIN_STASH_DEPTH || stash_count > MAX_STASH_DEPTH)
                    problem = {problem, $sformatf(" full with %0d stash entries;", stash_count)};
                  stash_depth = stash_count;
                end else if (stash_count != stash_depth) begin
                  problem = {problem, $sformatf(" full with %0d of %0d stash entries;", stash_count, stash_depth)};
                end
              end
              default:
                problem = {problem, " an absent key was not inserted, stashed or refused as full;"};
            endcase
          end
        end

        OP_DELETE: begin
          if (!was_present) begin
            if (status.outcome != OUTCOME_NOT_FOUND)
              problem = {problem, " delete of an absent key was not 'not found';"};
            if (new_table != table_count || new_stash != stash_count)
              problem = {problem, " a delete of an absent key changed the counts;"};
          end else begin
            if (status.outcome != OUTCOME_DELETED)
              problem = {problem, " a present key was not deleted;"};
            if (!location_fits(key, location, stash_depth))
              problem = {problem, $sformatf(" location %s is not a candidate slot;", location_text(location))};
            if (places.exists(key) && places[key] != location)
              problem = {problem, $sformatf(" location %s, expected %s;", location_text(location),
                                            location_text(places[key]))};
            // One stash entry may move back into the table after the delete.
            moved_back = new_table - (location.in_stash ? table_count : table_count - 1);
            if (moved_back < 0 || moved_back > 1 || moved_back > stash_count - (location.in_stash ? 1 : 0))
              problem = {problem, " table count after the delete is off;"};
            else if (new_stash != stash_count - (location.in_stash ? 1 : 0) - moved_back)
              problem = {problem, " stash count after the delete is off;"};
            if (moved_back != 0)
              forget_places();
            remove(key);
          end
        end

        OP_FIND: begin
          if (new_table != table_count || new_stash != stash_count)
            problem = {problem, " a find changed the counts;"};
          if (!was_present) begin
            if (status.outcome != OUTCOME_NOT_FOUND)
              problem = {problem, " find of an absent key was not 'not found';"};
          end else begin
            if (status.outcome != OUTCOME_FOUND)
              problem = {problem, " find of a present key was not 'found';"};
            if (!location_fits(key, location, stash_depth))
              problem = {problem, $sformatf(" location %s is not a candidate slot;", location_text(location))};
            if (places.exists(key) && places[key] != location)
              problem = {problem, $sformatf(" location %s, expected %s;", location_text(location),
                                            location_text(places[key]))};
            places[key] = location;
            if (location.in_stash) begin
              forget_stash_key(key);
              stash_keys.push_back(key);
            end
          end
        end

        OP_CLEAR: begin
          if (enabled) begin
            if (status.outcome != OUTCOME_REFUSED)
              problem = {problem, " clear with lookups enabled was not refused;"};
            if (new_table != table_count || new_stash != stash_count)
              problem = {problem, " a refused clear changed the counts;"};
          end else begin
            if (status.outcome != OUTCOME_CLEARED)
              problem = {problem, " clear did not end as cleared;"};
            if (new_table != 0 || new_stash != 0)
              problem = {problem, " counts are not zero after the clear;"};
            remove_all();
            places_complete = 1'b1;
          end
        end
      endcase

      if (status.busy)
        problem = {problem, " busy is still set;"};
      if (!(op == OP_CLEAR && !enabled)) begin
        table_count = new_table;
        stash_count = new_stash;
      end
      if (problem == "" && key_list.size() != preloaded + table_count + stash_count)
        problem = $sformatf(" %0d entries stored but counts give %0d;", key_list.size(),
                            preloaded + table_count + stash_count);
      return problem;
    endfunction

  endclass

  // PRELOAD PLACEMENT
  // Slots are kept in flat dynamic arrays indexed by (tile * 64 + bucket) * 4 + slot. Loops over
  // fixed-size arrays of this size are unrolled by the compiler and take minutes to build.
  class table_image;

    slot_t        slots[];
    byte unsigned counters[];          // tile * 8,192 + block * 64 + bit
    bit           region_node[];       // region buckets, by tile * 64 + bucket
    key_t         region_spare[$];     // keys whose four buckets lie in the full region, not stored
    int           node_count;

    function new();
      node_count = NUM_TILES * BUCKETS_PER_TILE;
      slots = new[node_count * SLOTS_PER_BUCKET];
      for (int i = 0; i < slots.size(); i++)
        slots[i] = '0;
      counters = new[NUM_TILES * TILE_BITS];
      region_node = new[node_count];
    endfunction

    function location_t location_of(int index);
      location_t location;
      location = '0;
      location.tile = TILE_W'(index / (BUCKETS_PER_TILE * SLOTS_PER_BUCKET));
      location.bucket = BUCKET_W'((index / SLOTS_PER_BUCKET) % BUCKETS_PER_TILE);
      location.slot = 2'(index % SLOTS_PER_BUCKET);
      return location;
    endfunction

    function int occupancy();
      int count = 0;
      for (int i = 0; i < slots.size(); i++)
        if (slots[i].valid)
          count++;
      return count;
    endfunction

    function int free_slot(int node);
      for (int s = 0; s < SLOTS_PER_BUCKET; s++)
        if (!slots[node * SLOTS_PER_BUCKET + s].valid)
          return s;
      return -1;
    endfunction

    function void candidates(key_t key, output int node[NUM_WAYS]);
      for (int w = 0; w < NUM_WAYS; w++)
        node[w] = candidate_tile(w, key) * BUCKETS_PER_TILE + candidate_bucket(w, key);
    endfunction

    // Breadth-first search over buckets for a free slot, then moves from the free end back.
    function bit place(slot_t entry, int max_depth);
      int parent_node[];
      int parent_slot[];
      int depth[];
      int frontier[$];
      int start[NUM_WAYS];
      int found;
      int found_slot;
      int node;
      int from;
      int from_slot;
      int slot;
      parent_node = new[node_count];
      parent_slot = new[node_count];
      depth = new[node_count];
      for (int n = 0; n < node_count; n++)
        parent_node[n] = -2;
      candidates(entry.key, start);
      for (int w = 0; w < NUM_WAYS; w++)
        if (parent_node[start[w]] == -2) begin
          parent_node[start[w]] = -1;
          frontier.push_back(start[w]);
        end
      found = -1;
      found_slot = -1;
      while (frontier.size() > 0 && found < 0) begin
        node = frontier.pop_front();
        found_slot = free_slot(node);
        if (found_slot >= 0) begin
          found = node;
          break;
        end
        if (depth[node] >= max_depth)
          continue;
        for (int s = 0; s < SLOTS_PER_BUCKET; s++) begin
          int next[NUM_WAYS];
          candidates(slots[node * SLOTS_PER_BUCKET + s].key, next);
          for (int w = 0; w < NUM_WAYS; w++)
            if (parent_node[next[w]] == -2) begin
              parent_node[next[w]] = node;
              parent_slot[next[w]] = s;
              depth[next[w]] = depth[node] + 1;
              frontier.push_back(next[w]);
            end
        end
      end
      if (found < 0)
        return 0;
      node = found;
      slot = found_slot;
      while (parent_node[node] >= 0) begin
        from = parent_node[node];
        from_slot = parent_slot[node];
        slots[node * SLOTS_PER_BUCKET + slot] = slots[from * SLOTS_PER_BUCKET + from_slot];
        node = from;
        slot = from_slot;
      end
      slots[node * SLOTS_PER_BUCKET + slot] = entry;
      return 1;
    endfunction

    // Keys whose way hashes all have their low bits zero. They form a linear subspace, and their
    // buckets (2^(7 - low_bits) a way) make a region that no path leads out of once it is full.
    function void region_pool(int low_bits, ref key_t pool[$]);
      key_t rows[$];
      key_t basis[$];
      int pivot_row;
      int pivots[$];
      pool.delete();
      for (int w = 0; w < NUM_WAYS; w++)
        for (int i = 0; i < low_bits; i++)
          rows.push_back(H3_ROWS[w * WAY_HASH_W + i]);

      // GAUSS-JORDAN OVER GF(2)
      pivot_row = 0;
      for (int c = 0; c < KEY_W; c++) begin
        int found = -1;
        for (int r = pivot_row; r < rows.size(); r++)
          if (rows[r][c]) begin
            found = r;
            break;
          end
        if (found < 0)
          continue;
        begin
          key_t swap = rows[found];
          rows[found] = rows[pivot_row];
          rows[pivot_row] = swap;
        end
        for (int r = 0; r < rows.size(); r++)
          if (r != pivot_row && rows[r][c])
            rows[r] = rows[r] ^ rows[pivot_row];
        pivots.push_back(c);
        pivot_row++;
      end

      // NULL SPACE BASIS
      for (int f = 0; f < KEY_W; f++) begin
        key_t vector;
        bit is_pivot = 0;
        for (int i = 0; i < pivots.size(); i++)
          if (pivots[i] == f)
            is_pivot = 1;
        if (is_pivot)
          continue;
        vector = '0;
        vector[f] = 1'b1;
        for (int i = 0; i < pivots.size(); i++)
          vector[pivots[i]] = rows[i][f];
        basis.push_back(vector);
      end

      for (int combination = 0; combination < (1 << basis.size()); combination++) begin
        key_t key = '0;
        for (int j = 0; j < basis.size(); j++)
          if (combination[j])
            key = key ^ basis[j];
        pool.push_back(key);
      end
    endfunction

    // Fills every bucket of the region with keys of the pool, in random order. Returns the
    // number of region slots left empty (zero when the region is closed and full).
    function int fill_region(int low_bits, random_source source);
      key_t pool[$];
      int by_node[NUM_WAYS][int][$];
      bit used[];
      int empty = 0;
      region_pool(low_bits, pool);
      for (int i = pool.size() - 1; i > 0; i--) begin
        int j = int'(source.below(i + 1));
        key_t swap = pool[i];
        pool[i] = pool[j];
        pool[j] = swap;
      end
      for (int i = 0; i < pool.size(); i++) begin
        int node[NUM_WAYS];
        candidates(pool[i], node);
        for (int w = 0; w < NUM_WAYS; w++)
          by_node[w][node[w]].push_back(i);
      end
      used = new[pool.size()];
      for (int n = 0; n < node_count; n++)
        region_node[n] = 1'b0;
      for (int node = 0; node < node_count; node++) begin
        int way = node / (2 * BUCKETS_PER_TILE);
        if (node % (1 << low_bits) != 0)
          continue;
        region_node[node] = 1'b1;
        for (int s = 0; s < SLOTS_PER_BUCKET; s++) begin
          int chosen = -1;
          while (by_node[way].exists(node) && by_node[way][node].size() > 0 && chosen < 0) begin
            int i = by_node[way][node].pop_front();
            if (!used[i])
              chosen = i;
          end
          if (chosen < 0) begin
            empty++;
            continue;
          end
          used[chosen] = 1;
          slots[node * SLOTS_PER_BUCKET + s] = two_tail_entry(source, pool[chosen]);
        end
      end
      region_spare.delete();
      for (int i = 0; i < pool.size(); i++)
        if (!used[i])
          region_spare.push_back(pool[i]);
      return empty;
    endfunction

    function bit in_region(key_t key);
      int node[NUM_WAYS];
      candidates(key, node);
      for (int w = 0; w < NUM_WAYS; w++)
        if (!region_node[node[w]])
          return 0;
      return 1;
    endfunction

    // Random entries until the table holds target entries.
    function void fill_random(int target, random_source source);
      bit stored[key_t];
      int count = 0;
      int attempts = 0;
      for (int i = 0; i < slots.size(); i++)
        if (slots[i].valid) begin
          stored[slots[i].key] = 1;
          count++;
        end
      while (count < target && attempts < 4 * target) begin
        key_t key = source.key();
        attempts++;
        if (stored.exists(key) || in_region(key))
          continue;
        if (place(random_entry(source, key), 10)) begin
          stored[key] = 1;
          count++;
        end
      end
    endfunction

    // Stores every placed entry in the model with its known place.
    function void publish(ecmp_model model);
      model.remove_all();
      for (int i = 0; i < slots.size(); i++)
        if (slots[i].valid) begin
          model.store(slots[i]);
          model.places[slots[i].key] = location_of(i);
        end
      model.preloaded = model.size();
      model.places_complete = 1'b1;
    endfunction

    function void region_keys(ref key_t keys[$]);
      keys.delete();
      for (int i = 0; i < slots.size(); i++)
        if (slots[i].valid && in_region(slots[i].key))
          keys.push_back(slots[i].key);
    endfunction

    // Puts new keys straight into their bucket in one tile, each with both tails valid so that
    // a lookup with chosen ports hits. With a block given, every key has that Bloom block and
    // no counter of the block goes above two, so that a lost count clears a bitmap bit.
    function void place_in_tile(int tile, int block, int wanted, random_source source, ref key_t placed[$]);
      int way = tile / 2;
      int base = tile * TILE_BITS;
      int attempts = 0;
      count_bloom();
      placed.delete();
      while (placed.size() < wanted && attempts < 200000) begin
        key_t   key;
        bloom_t bloom;
        int     position[3];
        int     node;
        int     slot;
        bit     fits;
        bit     known;
        slot_t  entry;
        attempts++;
        key = source.key();
        if (candidate_tile(way, key) != tile || in_region(key))
          continue;
        bloom = bloom_hash(key);
        if (block >= 0 && int'(bloom.block) != block)
          continue;
        node = tile * BUCKETS_PER_TILE + candidate_bucket(way, key);
        slot = free_slot(node);
        if (slot < 0)
          continue;

        // the key must be new to the table
        known = 1'b0;
        begin
          int others[NUM_WAYS];
          candidates(key, others);
          for (int w = 0; w < NUM_WAYS; w++)
            for (int s = 0; s < SLOTS_PER_BUCKET; s++)
              if (slots[others[w] * SLOTS_PER_BUCKET + s].valid && slots[others[w] * SLOTS_PER_BUCKET + s].key == key)
                known = 1'b1;
        end
        if (known)
          continue;

        position[0] = base + int'(bloom.block) * 64 + int'(bloom.pos0);
        position[1] = base + int'(bloom.block) * 64 + int'(bloom.pos1);
        position[2] = base + int'(bloom.block) * 64 + int'(bloom.pos2);
        fits = 1'b1;
        if (block >= 0) begin
          for (int k = 0; k < 3; k++)
            counters[position[k]]++;
          for (int k = 0; k < 3; k++)
            if (counters[position[k]] > 2)
              fits = 1'b0;
          for (int k = 0; k < 3; k++)
            counters[position[k]]--;
        end
        if (!fits)
          continue;
        for (int k = 0; k < 3; k++)
          counters[position[k]]++;

        entry = random_entry(source, key);
        entry.tail0.valid = 1'b1;
        entry.tail1.valid = 1'b1;
        if (entry.tail0.high < entry.tail0.low)
          entry.tail0.high = entry.tail0.low;
        if (entry.tail1.high < entry.tail1.low)
          entry.tail1.high = entry.tail1.low;
        slots[node * SLOTS_PER_BUCKET + slot] = entry;
        placed.push_back(key);
      end
    endfunction

    // Puts new keys straight into their bucket in one tile, every key setting the Bloom bit
    // (block, position) of that tile, so that the bit's counter saturates at 15.
    function void place_on_bit(int tile, int block, int position, int wanted, random_source source,
                               ref key_t placed[$]);
      int way = tile / 2;
      int attempts = 0;
      placed.delete();
      while (placed.size() < wanted && attempts < 4000000) begin
        key_t   key;
        bloom_t bloom;
        int     node;
        int     slot;
        bit     known;
        slot_t  entry;
        attempts++;
        key = source.key();
        if (candidate_tile(way, key) != tile)
          continue;
        bloom = bloom_hash(key);
        if (int'(bloom.block) != block ||
            (int'(bloom.pos0) != position && int'(bloom.pos1) != position && int'(bloom.pos2) != position))
          continue;
        if (in_region(key))
          continue;
        node = tile * BUCKETS_PER_TILE + candidate_bucket(way, key);
        slot = free_slot(node);
        if (slot < 0)
          continue;
        known = 1'b0;
        begin
          int others[NUM_WAYS];
          candidates(key, others);
          for (int w = 0; w < NUM_WAYS; w++)
            for (int s = 0; s < SLOTS_PER_BUCKET; s++)
              if (slots[others[w] * SLOTS_PER_BUCKET + s].valid && slots[others[w] * SLOTS_PER_BUCKET + s].key == key)
                known = 1'b1;
        end
        if (known)
          continue;
        entry = random_entry(source, key);
        entry.tail0.valid = 1'b1;
        entry.tail1.valid = 1'b1;
        if (entry.tail0.high < entry.tail0.low)
          entry.tail0.high = entry.tail0.low;
        if (entry.tail1.high < entry.tail1.low)
          entry.tail1.high = entry.tail1.low;
        slots[node * SLOTS_PER_BUCKET + slot] = entry;
        placed.push_back(key);
      end
    endfunction

    function int counter_of(int tile, int block, int position);
      return int'(counters[tile * TILE_BITS + block * 64 + position]);
    endfunction

    function int counters_at(int tile, int block, int value);
      int count = 0;
      for (int i = 0; i < 64; i++)
        if (counters[tile * TILE_BITS + block * 64 + i] == value)
          count++;
      return count;
    endfunction

    // BLOOM COUNTERS
    function void count_bloom();
      for (int i = 0; i < counters.size(); i++)
        counters[i] = 0;
      for (int i = 0; i < slots.size(); i++)
        if (slots[i].valid) begin
          bloom_t bloom;
          int base;
          int position[3];
          bloom = bloom_hash(slots[i].key);
          base = int'(location_of(i).tile) * TILE_BITS + int'(bloom.block) * 64;
          position[0] = int'(bloom.pos0);
          position[1] = int'(bloom.pos1);
          position[2] = int'(bloom.pos2);
          for (int k = 0; k < 3; k++)
            if (counters[base + position[k]] < 15)
              counters[base + position[k]]++;
        end
    endfunction

    function logic [255:0] bucket_word(int tile, int sram, int bucket);
      int base;
      base = (tile * BUCKETS_PER_TILE + bucket) * SLOTS_PER_BUCKET + 2 * sram;
      return {slots[base + 1], slots[base]};
    endfunction

    function logic [63:0] bitmap_word(int tile, int block);
      logic [63:0] word;
      int base;
      base = tile * TILE_BITS + block * 64;
      for (int i = 0; i < 64; i++)
        word[i] = counters[base + i] != 0;
      return word;
    endfunction

    function logic [127:0] counter_word(int tile, int address);
      logic [127:0] word;
      int base;
      base = tile * TILE_BITS + (address / 2) * 64 + (address % 2) * 32;
      for (int i = 0; i < 32; i++)
        word[4 * i +: 4] = 4'(counters[base + i]);
      return word;
    endfunction

  endclass

endpackage
