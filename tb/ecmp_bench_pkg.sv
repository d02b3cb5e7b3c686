// Stimulus, checks and tests of the classifier bench, driving the design through the bench interface.
package ecmp_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import ecmp_pkg::*;
  import ecmp_model_pkg::*;

  localparam int LATENCY = 14;
  localparam int RELEASE_CYCLES = 4;      // core cycles from the reset pin's release to the logic's
  localparam real REG_PERIOD = 4.0;
  localparam int CORE_RESET_MIN = 32;     // core cycles, longer than four register cycles
  localparam int REG_RESET_MIN = 4;       // register cycles, longer than eight core cycles
  localparam int ACCESS_LIMIT = 400;      // register cycles that one handshake phase may take
  localparam int COMMAND_LIMIT = 20000;   // core cycles that one command may take
  localparam int EDGE_SWEEPS = 32;        // sweeps of the stored keys at their range edges in the corners test
  localparam int DENSE_EDGE_SWEEPS = 16;  // the same on a table 90% full
  localparam int STALE_ACK_CYCLES = 4;    // register cycles in which a core reset may still pass an old read
  localparam logic [31:0] STATUS_RESET = 32'h0000_0400;
  localparam int SATURATED_KEYS = 20;     // keys that share one Bloom bit in the bloom test
  localparam int SATURATED_DELETES = 10;  // of those, deleted

  typedef enum int {
    TRAFFIC_IDLE,
    TRAFFIC_RANDOM,
    TRAFFIC_AIMED,
    TRAFFIC_SWEEP,
    TRAFFIC_FLOOD,
    TRAFFIC_SCRIPT
  } traffic_t;

  typedef struct {
    bit   valid;
    key_t key;
  } scripted_t;

  typedef struct {
    bit          offered;
    bit          dropped;          // offered during a core reset, no result may come out
    bit          optional;         // in flight at a core reset, or before the logic's release
    bit          after_release;
    logic [7:0]  tag;
    key_t        key;
    logic [15:0] src;
    logic [15:0] dst;
    result_t     first;
    result_t     second;
    bit          miss_allowed;
  } expect_t;

  // Keys whose hash bits take chosen values. Every hash is linear over GF(2), so these keys
  // form an affine subspace, kept as one member and a basis of the differences.
  class key_space;

    key_t rows [$];
    bit   values [$];
    key_t base;
    key_t basis [$];

    function void fix(int row, bit value);
      rows.push_back(H3_ROWS[row]);
      values.push_back(value);
    endfunction

    function void fix_way(int way, logic [WAY_HASH_W-1:0] hash);
      for (int i = 0; i < WAY_HASH_W; i++)
        fix(way * WAY_HASH_W + i, hash[i]);
    endfunction

    function void fix_tile(int way, bit select);
      fix(way * WAY_HASH_W + WAY_HASH_W - 1, select);
    endfunction

    function void fix_block(int block);
      for (int i = 0; i < BLOCK_W; i++)
        fix(NUM_WAYS * WAY_HASH_W + i, 1'(block >> i));
    endfunction

    // Gauss-Jordan elimination. Returns 0 when the values contradict each other.
    function bit reduce();
      int pivots [$];
      int r = 0;
      for (int c = 0; c < KEY_W; c++) begin
        int found = -1;
        for (int i = r; i < rows.size(); i++)
          if (rows[i][c]) begin
            found = i;
            break;
          end
        if (found < 0)
          continue;
        begin
          key_t row = rows[found];
          bit value = values[found];
          rows[found] = rows[r];
          values[found] = values[r];
          rows[r] = row;
          values[r] = value;
        end
        for (int i = 0; i < rows.size(); i++)
          if (i != r && rows[i][c]) begin
            rows[i] = rows[i] ^ rows[r];
            values[i] = values[i] ^ values[r];
          end
        pivots.push_back(c);
        r++;
      end
      for (int i = r; i < rows.size(); i++)
        if (values[i])
          return 0;

      base = '0;
      foreach (pivots[i])
        base[pivots[i]] = values[i];
      basis.delete();
      for (int f = 0; f < KEY_W; f++) begin
        key_t vector;
        bit is_pivot = 0;
        foreach (pivots[i])
          if (pivots[i] == f)
            is_pivot = 1;
        if (is_pivot)
          continue;
        vector = '0;
        vector[f] = 1'b1;
        foreach (pivots[i])
          vector[pivots[i]] = rows[i][f];
        basis.push_back(vector);
      end
      return 1;
    endfunction

    function key_t pick(random_source source);
      key_t key = base;
      foreach (basis[i])
        if (source.below(2) == 1)
          key = key ^ basis[i];
      return key;
    endfunction

  endclass

  class ecmp_bench;

    virtual ecmp_bench_if bus;
    string test_name;
    real   core_period;

    // BENCH STATE
    random_source source;
    ecmp_model    model;
    table_image   image;

    int      errors = 0;
    longint  cycle = 0;                     // core falling edges since time zero
    longint  reg_cycle = 0;                 // register falling edges since time zero
    bit      checking = 1'b0;               // outputs are judged from the first core reset on
    bit      enable_state = 1'b0;
    bit      enable_changing = 1'b0;
    logic [3:0] last_outcome = OUTCOME_NONE;
    int      insert_cycles_max = -1;     // worst STATUS cycles of an insert under random searches
    int      aimed_insert_max = -1;
    int      latency_max = -1;
    bit      finished = 1'b0;

    // FAILURE AND END

    function void fail(string message);
      errors++;
      $display("ERROR at %.3f ns, core cycle %0d: %s", $realtime, cycle, message);
      if (errors >= 20) begin
        $display("too many errors, stopping");
        finish_run();
      end
    endfunction

    function void finish_run();
      if (finished)
        return;
      finished = 1'b1;
      if (latency_max >= 0)
        $display("FIGURE latency_cycles %0d", latency_max);
      if (aimed_insert_max >= 0)
        $display("worst insert under aimed searches: %0d cycles", aimed_insert_max);
      if (insert_cycles_max >= 0)
        $display("FIGURE insert_cycles %0d", insert_cycles_max);
      if (errors == 0) begin
        $display("BENCH PASS");
        $finish;
        return;
      end
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("test %s failed", test_name);
      $finish;
    endfunction


    // KEY TRAFFIC

    traffic_t traffic = TRAFFIC_IDLE;
    expect_t  ring [2][32];
    key_t     sweep_queue [$];
    key_t     aimed_stored [$];          // stored keys of the full region
    key_t     aimed_spare [$];           // keys of the region that are not stored
    key_t     flood_key;
    key_t     idle_fields [$];           // key fields driven with valid low, one per port and cycle
    scripted_t script [2][$];           // one entry a cycle on each port
    bit       flood_on [2] = '{1'b1, 1'b0};   // ports that repeat the flood key
    logic [15:0] flood_src;
    logic [15:0] flood_dst;
    bit       probe_request = 1'b0;
    longint   probe_cycle [2];
    bit       probe_pending [2];
    int       idle_cycles = 0;
    bit       core_pin_low = 1'b1;
    longint   release_cycle = -100;
    bit       searched_after_release [2];
    int       dropped_after_release [2];
    longint   window_start = -1;
    longint   window_end = -1;
    longint   window_results = 0;

    function key_t random_key_for(int port, traffic_t mode);
      case (mode)
        TRAFFIC_AIMED: begin
          if (aimed_stored.size() > 0 && source.percent(60))
            return aimed_stored[source.below(aimed_stored.size())];
          if (aimed_spare.size() > 0)
            return aimed_spare[source.below(aimed_spare.size())];
          return source.key();
        end
        TRAFFIC_SWEEP: begin
          if (sweep_queue.size() > 0)
            return sweep_queue.pop_front();
          return source.key();
        end
        TRAFFIC_FLOOD: begin
          if (flood_on[port])
            return flood_key;
        end
        default: ;
      endcase
      if (model.pending.size() > 0 && source.percent(5)) begin
        foreach (model.pending[key])
          return key;
      end
      if (model.size() > 0 && source.percent(55))
        return model.pick(source);
      return source.key();
    endfunction

    function void drive_port(int port);
      expect_t   record;
      bit        offer;
      scripted_t scripted;
      record = '{default: 0};
      offer = 1'b0;
      scripted.valid = 1'b0;
      scripted.key = '0;
      if (traffic == TRAFFIC_SWEEP) begin
        offer = sweep_queue.size() > 0;
      end else if (traffic == TRAFFIC_SCRIPT) begin
        if (script[port].size() > 0)
          scripted = script[port].pop_front();
        offer = scripted.valid;
      end else if (traffic != TRAFFIC_IDLE) begin
        offer = 1'b1;
      end

      // PROBE FOR LATENCY
      if (traffic == TRAFFIC_IDLE && probe_request && idle_cycles >= 2 * LATENCY) begin
        offer = 1'b1;
        probe_cycle[port] = cycle;
        probe_pending[port] = 1'b1;
        if (port == 1)
          probe_request = 1'b0;
      end

      if (offer) begin
        record.offered = 1'b1;
        record.key = traffic == TRAFFIC_SCRIPT ? scripted.key : random_key_for(port, traffic);
        if (traffic == TRAFFIC_FLOOD && flood_on[port]) begin
          record.src = flood_src;
          record.dst = flood_dst;
        end else begin
          model.ports_for(record.key, source, record.src, record.dst,
                          traffic == TRAFFIC_SWEEP || traffic == TRAFFIC_SCRIPT ? 0 : 20);
          if (edge_ports && traffic == TRAFFIC_SWEEP)
            edge_port_for(record.key, record.src, record.dst);
        end
        record.tag = 8'(source.next());
        model.expected(record.key, record.src, record.dst, record.first, record.second);
        if (!enable_state && !enable_changing) begin
          record.first = '0;
          record.second = '0;
        end
        record.miss_allowed = enable_changing;
        if (core_pin_low) begin
          record.dropped = 1'b1;
        end else if (cycle - release_cycle < RELEASE_CYCLES) begin
          record.optional = 1'b1;
          record.after_release = 1'b1;
        end
      end
      if (!offer && idle_fields.size() > 0)
        record.key = idle_fields.pop_front();
      bus.key_valid[port] = record.offered;
      bus.key_exact[port] = record.key;
      bus.key_src[port] = record.src;
      bus.key_dst[port] = record.dst;
      bus.key_tag[port] = record.tag;
      ring[port][cycle % 32] = record;
    endfunction

    function bit result_accepted(expect_t record, logic hit, logic [9:0] group);
      result_t seen;
      seen = {hit, group};
      return seen === record.first || seen === record.second ||
             ((record.miss_allowed || record.optional) && seen === '0);
    endfunction

    function void check_port(int port);
      expect_t record;
      logic       valid;
      logic       hit;
      logic [9:0] group;
      logic [7:0] tag;
      valid = bus.res_valid[port];
      hit = bus.res_hit[port];
      group = bus.res_group[port];
      tag = bus.res_tag[port];
      if (probe_pending[port] && valid === 1'b1) begin
        probe_pending[port] = 1'b0;
        if (int'(cycle - probe_cycle[port]) > latency_max)
          latency_max = int'(cycle - probe_cycle[port]);
      end
      if (!checking || cycle < LATENCY)
        return;
      record = ring[port][(cycle - LATENCY) % 32];

      if (!record.offered || record.dropped) begin
        if (valid !== 1'b0 || hit !== 1'b0 || group !== '0 || tag !== '0)
          fail($sformatf("port %0d: output %b/%b/%0h/%0h where no result is due", port, valid, hit, group, tag));
        return;
      end

      if (record.optional) begin
        if (valid === 1'b1) begin
          if (record.after_release)
            searched_after_release[port] = 1'b1;
          if (tag !== record.tag || !result_accepted(record, hit, group))
            fail($sformatf("port %0d: key %06h around a reset gave hit %b group %0d tag %0h, expected tag %0h",
                           port, record.key, hit, group, tag, record.tag));
        end else if (valid === 1'b0) begin
          if (hit !== 1'b0 || group !== '0 || tag !== '0)
            fail($sformatf("port %0d: result fields not zero with valid low", port));
          if (record.after_release) begin
            dropped_after_release[port]++;
            if (searched_after_release[port])
              fail($sformatf("port %0d: a key was dropped after an earlier key of the release was searched", port));
          end
        end else begin
          fail($sformatf("port %0d: valid is %b", port, valid));
        end
        return;
      end

      if (valid !== 1'b1) begin
        fail($sformatf("port %0d: no result for key %06h tag %0h offered %0d cycles before", port,
                       record.key, record.tag, LATENCY));
        return;
      end
      if (cycle >= window_start && window_start >= 0 && (window_end < 0 || cycle < window_end))
        window_results++;
      if (tag !== record.tag)
        fail($sformatf("port %0d: tag %0h, expected %0h", port, tag, record.tag));
      if (!result_accepted(record, hit, group))
        fail($sformatf("port %0d: key %06h src %0d dst %0d gave hit %b group %0d, expected %b/%0d%s", port,
                       record.key, record.src, record.dst, hit, group, record.first.hit, record.first.group,
                       record.first != record.second ? $sformatf(" or %b/%0d", record.second.hit, record.second.group) : ""));
    endfunction

    // Results are sampled and keys driven at the falling edge, half a cycle from the design's edges.
    function void core_edge();
      cycle++;
      check_port(0);
      check_port(1);

      // CORE RESET PIN
      if (bus.rst_core_n !== 1'b1) begin
        if (!core_pin_low) begin
          for (int k = 0; k <= LATENCY; k++)
            for (int p = 0; p < 2; p++)
              ring[p][(cycle - k) % 32].optional = 1'b1;
        end
        core_pin_low = 1'b1;
      end else if (core_pin_low) begin
        core_pin_low = 1'b0;
        release_cycle = cycle;
        checking = 1'b1;
        for (int p = 0; p < 2; p++) begin
          searched_after_release[p] = 1'b0;
          dropped_after_release[p] = 0;
        end
      end

      drive_port(0);
      drive_port(1);
      idle_cycles = bus.key_valid[0] || bus.key_valid[1] ? 0 : idle_cycles + 1;
    endfunction

    task core_cycles(int count);
      repeat (count) @(negedge bus.clk_core);
    endtask

    task measure_latency();
      traffic_t saved;
      saved = traffic;
      traffic = TRAFFIC_IDLE;
      probe_request = 1'b1;
      wait (probe_request == 1'b0);
      core_cycles(LATENCY + 4);
      if (probe_pending[0] || probe_pending[1])
        fail("no result for the latency probe");
      if (latency_max != LATENCY)
        fail($sformatf("latency %0d cycles, the interface gives %0d", latency_max, LATENCY));
      traffic = saved;
    endtask

    // RANGE EDGES
    // A sweep with edge_ports set searches a tail's bounds and the ports just outside them. The
    // port below the low bound is the bound with one of its set bits cleared and every lower bit
    // set, and the port above the high bound is the bound with one of its clear bits set and every
    // lower bit cleared, so that a compare which loses any one bit of a bound gives a wrong hit.
    bit edge_ports = 1'b0;

    function void edge_port_for(key_t key, inout logic [15:0] src, inout logic [15:0] dst);
      tail_t       tail;
      logic [15:0] port;
      logic [15:0] bit_mask;
      if (!model.entries.exists(key))
        return;
      tail = source.below(2) == 1 ? model.entries[key].tail1 : model.entries[key].tail0;
      if (!tail.valid)
        return;
      bit_mask = 16'h1 << source.below(16);
      case (source.below(4))
        0: port = tail.low;
        1: port = tail.high;
        2: port = (tail.low & bit_mask) != 0 ? (tail.low & ~bit_mask) | (bit_mask - 16'h1) : tail.low - 16'h1;
        default: port = (tail.high & bit_mask) == 0 ? (tail.high | bit_mask) & ~(bit_mask - 16'h1) : tail.high + 16'h1;
      endcase
      if (tail.dst_sel)
        dst = port;
      else
        src = port;
    endfunction

    task sweep_range_edges();
      status_t status;
      edge_ports = 1'b1;
      repeat (EDGE_SWEEPS)
        sweep_stored();

      // DENSE TABLE
      // A sparse table holds its keys in the first slots of each bucket, so the compares of
      // the last slots see stored keys only in a full table.
      traffic = TRAFFIC_IDLE;
      core_cycles(LATENCY + 2);
      set_enable(1'b0);
      key_command(OP_CLEAR, '0, status);
      image = new();
      image.fill_random(TABLE_ENTRIES * 9 / 10, source);
      preload();
      set_enable(1'b1);
      repeat (DENSE_EDGE_SWEEPS)
        sweep_stored();
      edge_ports = 1'b0;
    endtask

    // Every stored key on both ports in the same cycle, each port with its own copies.
    task sweep_stored();
      key_t keys [$];
      foreach (model.key_list[i]) begin
        keys.push_back(model.key_list[i]);
        keys.push_back(model.key_list[i]);
      end
      sweep(keys);
    endtask

    task sweep(key_t keys [$]);
      traffic_t saved;
      saved = traffic;
      sweep_queue = keys;
      traffic = TRAFFIC_SWEEP;
      wait (sweep_queue.size() == 0);
      core_cycles(2);
      traffic = saved;
    endtask

    // REGISTER HOST
    bit     host_abort = 1'b0;
    longint last_req_cycle;
    longint last_ack_cycle;
    realtime last_req_time;
    realtime last_ack_time;
    slot_t  operand_shadow = '0;

    // Four-phase access. Status 0 done, 1 abandoned at a register reset, 2 timed out.
    task reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                    output logic [31:0] read_data, output int status, input bit immediate = 0);
      int waited;
      read_data = 'x;
      if (!immediate)
        @(negedge bus.clk_reg);
      if (host_abort) begin
        status = 1;
        return;
      end
      bus.reg_write = write;
      bus.reg_addr = address;
      bus.reg_wdata = data;
      bus.reg_req = 1'b1;
      last_req_cycle = cycle;
      last_req_time = $realtime;
      waited = 0;
      forever begin
        @(negedge bus.clk_reg);
        if (host_abort) begin
          status = 1;
          return;
        end
        if (bus.reg_ack === 1'b1)
          break;
        if (bus.reg_ack !== 1'b0)
          fail($sformatf("reg_ack is %b", bus.reg_ack));
        if (++waited > ACCESS_LIMIT) begin
          fail($sformatf("no acknowledgement for the access to %02h", address));
          bus.reg_req = 1'b0;
          status = 2;
          return;
        end
      end
      read_data = bus.reg_rdata;
      last_ack_cycle = cycle;
      last_ack_time = $realtime;
      if (!write && $isunknown(read_data))
        fail($sformatf("read of %02h returned %h", address, read_data));
      bus.reg_req = 1'b0;
      waited = 0;
      forever begin
        @(negedge bus.clk_reg);
        if (host_abort) begin
          status = 1;
          return;
        end
        if (bus.reg_ack === 1'b0)
          break;
        if (++waited > ACCESS_LIMIT) begin
          fail($sformatf("acknowledgement of the access to %02h never fell", address));
          status = 2;
          return;
        end
      end
      status = 0;
    endtask

    task reg_write_word(logic [7:0] address, logic [31:0] data);
      logic [31:0] ignored;
      int status;
      reg_access(1'b1, address, data, ignored, status);
      if (status != 0)
        fail($sformatf("write of %02h did not complete", address));
    endtask

    task reg_read_word(logic [7:0] address, output logic [31:0] data);
      int status;
      reg_access(1'b0, address, 32'h0, data, status);
      if (status != 0)
        fail($sformatf("read of %02h did not complete", address));
    endtask

    task expect_register(logic [7:0] address, logic [31:0] value, string what);
      logic [31:0] data;
      reg_read_word(address, data);
      if (data !== value)
        fail($sformatf("%s: register %02h reads %h, expected %h", what, address, data, value));
    endtask

    task set_enable(bit enable);
      enable_changing = 1'b1;
      reg_write_word(REG_CTRL, {31'h0, enable});
      enable_state = enable;
      core_cycles(2);
      enable_changing = 1'b0;
    endtask

    // COMMANDS

    task write_operands(logic [1:0] op, slot_t operands);
      if (operands.key != operand_shadow.key)
        reg_write_word(REG_KEY, {8'h0, operands.key});
      if (op == OP_INSERT) begin
        if (range_word(operands.tail0) != range_word(operand_shadow.tail0))
          reg_write_word(REG_TAIL0_RANGE, range_word(operands.tail0));
        if (info_word(operands.tail0) != info_word(operand_shadow.tail0))
          reg_write_word(REG_TAIL0_INFO, info_word(operands.tail0));
        if (range_word(operands.tail1) != range_word(operand_shadow.tail1))
          reg_write_word(REG_TAIL1_RANGE, range_word(operands.tail1));
        if (info_word(operands.tail1) != info_word(operand_shadow.tail1))
          reg_write_word(REG_TAIL1_INFO, info_word(operands.tail1));
        operand_shadow = operands;
      end else begin
        operand_shadow.key = operands.key;
      end
    endtask

    // Waits for busy to fall, then checks status, counts and location against the model.
    task finish_command(logic [1:0] op, slot_t operands, longint command_req, longint command_ack,
                        output status_t status);
      logic [31:0] word;
      longint      last_busy_req;
      longint      start_cycle;
      location_t   location;
      int          table_count;
      int          stash_count;
      string       problem;
      last_busy_req = -1;
      start_cycle = cycle;
      forever begin
        reg_read_word(REG_STATUS, word);
        status = decode_status(word);
        if (!status.busy)
          break;
        if (status.outcome != last_outcome)
          fail($sformatf("outcome %0d while busy, before the command ended", status.outcome));
        last_busy_req = last_req_cycle;
        // Later commands would only be refused, so the run ends here.
        if (cycle - start_cycle > COMMAND_LIMIT) begin
          fail($sformatf("command %0d on key %06h still busy after %0d cycles", op, operands.key, COMMAND_LIMIT));
          finish_run();
          return;
        end
      end
      if (word[15:11] != 0)
        fail($sformatf("STATUS reserved bits set: %h", word));
      if (status.refused)
        fail("refused bit set after an accepted command");
      if (int'(status.cycles) > int'(last_ack_cycle - command_req) + 2)
        fail($sformatf("STATUS cycles %0d, but the command ran at most %0d cycles", status.cycles,
                       last_ack_cycle - command_req));
      if (last_busy_req >= 0 && int'(status.cycles) + 2 < int'(last_busy_req - command_ack))
        fail($sformatf("STATUS cycles %0d, but the command was busy for at least %0d cycles", status.cycles,
                       last_busy_req - command_ack));

      reg_read_word(REG_COUNTS, word);
      if (word[15:12] != 0 || word[31:20] != 0)
        fail($sformatf("COUNTS reserved bits set: %h", word));
      table_count = int'(word[11:0]);
      stash_count = int'(word[19:16]);
      reg_read_word(REG_LOCATION, word);
      if (word[31:16] != 0)
        fail($sformatf("LOCATION reserved bits set: %h", word));
      location = decode_location(word);

      problem = model.finish_command(op, operands, enable_state, status, location, table_count, stash_count);
      last_outcome = status.outcome;
      $display("command %0d key %06h: %s, %0d moves, %0d cycles, counts %0d/%0d, %s", op, operands.key,
               outcome_name(status.outcome), status.moves, status.cycles, table_count, stash_count,
               location_text(location));
      if (problem != "")
        fail($sformatf("command %0d on key %06h:%s", op, operands.key, problem));
      if (op == OP_INSERT && $test$plusargs("insert_lines"))
        $display("INSERT moves %0d cycles %0d outcome %s traffic %s", status.moves, status.cycles,
                 outcome_name(status.outcome), traffic.name());
      // The insert goal holds under random searches, so inserts under aimed searches or a flood are
      // reported apart from the figure. A scripted stream holds inserts on purpose, so they count
      // in neither.
      if (op == OP_INSERT && (traffic == TRAFFIC_AIMED || traffic == TRAFFIC_FLOOD)) begin
        if (int'(status.cycles) > aimed_insert_max)
          aimed_insert_max = int'(status.cycles);
      end else if (op == OP_INSERT && traffic != TRAFFIC_SCRIPT && int'(status.cycles) > insert_cycles_max) begin
        insert_cycles_max = int'(status.cycles);
      end
    endtask

    task command(logic [1:0] op, slot_t operands, output status_t status);
      longint command_req;
      longint command_ack;
      write_operands(op, operands);
      model.begin_command(op, operands);
      reg_write_word(REG_COMMAND, {30'h0, op});
      command_req = last_req_cycle;
      command_ack = last_ack_cycle;
      finish_command(op, operands, command_req, command_ack, status);
    endtask

    task insert_key(key_t key, output status_t status);
      command(OP_INSERT, random_entry(source, key), status);
    endtask

    task key_command(logic [1:0] op, key_t key, output status_t status);
      slot_t operands;
      operands = operand_shadow;
      operands.key = key;
      command(op, operands, status);
    endtask

    function key_t absent_key();
      key_t key;
      do
        key = source.key();
      while (model.present(key) || image.in_region(key));
      return key;
    endfunction

    // PRELOAD

    task preload();
      int tiles;
      image.count_bloom();
      tiles = image.node_count / BUCKETS_PER_TILE;
      for (int t = 0; t < tiles; t++) begin
        for (int b = 0; b < BUCKETS_PER_TILE; b++)
          for (int sram = 0; sram < 2; sram++) begin
            logic [255:0] word;
            word = image.bucket_word(t, sram, b);
            mem_image_pkg::bucket_image[t][0][sram][b] = word;
            mem_image_pkg::bucket_image[t][1][sram][b] = word;
          end
        for (int block = 0; block < 128; block++) begin
          logic [63:0] word;
          word = image.bitmap_word(t, block);
          mem_image_pkg::bitmap_image[t][0][block] = word;
          mem_image_pkg::bitmap_image[t][1][block] = word;
        end
        for (int a = 0; a < 256; a++)
          mem_image_pkg::counter_image[t][a] = image.counter_word(t, a);
      end
      for (int role = 0; role < tiles * mem_image_pkg::ROLES_PER_TILE; role++)
        mem_image_pkg::role_loads[role] = 0;
      mem_image_pkg::unmatched_loads = 0;
      mem_image_pkg::load_epoch++;
      core_cycles(2);
      for (int role = 0; role < tiles * mem_image_pkg::ROLES_PER_TILE; role++)
        if (mem_image_pkg::role_loads[role] != 1)
          fail($sformatf("preload reached memory %s of tile %0d %0d times", mem_image_pkg::role_name(role),
                         role / mem_image_pkg::ROLES_PER_TILE, mem_image_pkg::role_loads[role]));
      if (mem_image_pkg::unmatched_loads != 0)
        fail($sformatf("%0d memories have no tile in their instance path", mem_image_pkg::unmatched_loads));
      image.publish(model);
      $display("preloaded %0d entries", model.size());
    endtask

    function void aim_at_region();
      image.region_keys(aimed_stored);
      aimed_spare = image.region_spare;
    endfunction

    // RESETS

    // Pulses are placed just after a falling edge, so that the bench sees them one cycle later.
    realtime core_assert_time;

    task core_reset_pulse(int length);
      @(negedge bus.clk_core);
      #(0.1);
      bus.rst_core_n = 1'b0;
      core_assert_time = $realtime;
      enable_state = 1'b0;
      enable_changing = 1'b0;
      model.remove_all();
      operand_shadow = '0;
      last_outcome = OUTCOME_NONE;
      repeat (length) @(negedge bus.clk_core);
      #(0.1);
      bus.rst_core_n = 1'b1;
    endtask

    task reg_reset_pulse(int length, bit keep_request);
      @(negedge bus.clk_reg);
      #(0.1);
      bus.rst_reg_n = 1'b0;
      if (!keep_request) begin
        host_abort = 1'b1;
        bus.reg_req = 1'b0;
      end
      for (int i = 1; i <= length; i++) begin
        @(negedge bus.clk_reg);
        if (i >= 3 && bus.reg_ack !== 1'b0)
          fail($sformatf("reg_ack is %b during the register reset", bus.reg_ack));
      end
      #(0.1);
      bus.rst_reg_n = 1'b1;
      host_abort = 1'b0;
    endtask

    // Both resets from time zero, each at its minimum length.
    task power_on_reset();
      fork
        begin
          repeat (REG_RESET_MIN) @(negedge bus.clk_reg);
          #(0.1);
          bus.rst_reg_n = 1'b1;
        end
        begin
          repeat (CORE_RESET_MIN) @(negedge bus.clk_core);
          #(0.1);
          bus.rst_core_n = 1'b1;
        end
      join
      expect_register(REG_STATUS, STATUS_RESET, "after power-on reset");
    endtask

    // TESTS

    task random_commands(int until_cycle, int insert_percent);
      status_t status;
      while (cycle < until_cycle) begin
        int choice = int'(source.below(100));
        if (choice < insert_percent) begin
          insert_key(absent_key(), status);
        end else if (choice < insert_percent + 15 && model.size() > 0) begin
          insert_key(model.pick(source), status);
        end else if (choice < insert_percent + 40 && model.table_count > 0 && model.size() > 0) begin
          key_command(OP_DELETE, model.pick(source), status);
        end else if (choice < insert_percent + 50 && model.size() > 0) begin
          key_command(OP_FIND, model.pick(source), status);
        end else begin
          key_command(source.below(2) == 1 ? OP_FIND : OP_DELETE, absent_key(), status);
        end
      end
    endtask

    task test_workload();
      int window_cycles;
      image.fill_random(TABLE_ENTRIES * 9 / 10, source);
      preload();
      set_enable(1'b1);
      measure_latency();
      traffic = TRAFFIC_RANDOM;
      core_cycles(LATENCY);
      window_start = cycle;
      random_commands(cycle + 15000, 40);
      window_end = cycle;
      sweep_stored();
      traffic = TRAFFIC_IDLE;
      core_cycles(LATENCY + 2);
      window_cycles = int'(window_end - window_start);
      $display("FIGURE lookups_per_cycle %.3f", real'(window_results) / real'(window_cycles));
      if (window_results != 2 * window_cycles)
        fail($sformatf("%0d results in %0d cycles", window_results, window_cycles));
    endtask

    task region_inserts(int fulls_wanted, int limit, output int stashed, output int full,
                        output int eight_moves);
      status_t status;
      stashed = 0;
      full = 0;
      eight_moves = 0;
      for (int i = 0; i < limit && full < fulls_wanted && image.region_spare.size() > 0; i++) begin
        key_t key = image.region_spare.pop_front();
        command(OP_INSERT, two_tail_entry(source, key), status);
        if (status.outcome == OUTCOME_STASHED)
          stashed++;
        if (status.outcome == OUTCOME_FULL)
          full++;
        if (status.moves == MAX_MOVES)
          eight_moves++;
      end
    endtask

    task test_insert();
      status_t status;
      int stashed;
      int full;
      int eight_moves;
      key_t region_keys [$];
      void'(image.fill_region(3, source));
      image.fill_random(TABLE_ENTRIES * 9 / 10, source);
      preload();
      set_enable(1'b1);
      measure_latency();
      traffic = TRAFFIC_RANDOM;
      for (int i = 0; i < 8; i++)
        insert_key(absent_key(), status);
      region_inserts(2, MAX_STASH_DEPTH + 2, stashed, full, eight_moves);
      $display("region inserts: %0d stashed, %0d full, %0d of eight moves", stashed, full, eight_moves);
      if (stashed == 0 || full == 0)
        fail("the full region gave no stash spill or no failed insert");
      if (eight_moves == 0)
        fail("no insert of eight moves");

      // the failed inserts left every entry in place
      aim_at_region();
      region_keys = aimed_stored;
      foreach (model.stash_keys[i])
        region_keys.push_back(model.stash_keys[i]);
      repeat (4)
        sweep(region_keys);
      for (int i = 0; i < 4; i++)
        insert_key(absent_key(), status);
      sweep_stored();
      traffic = TRAFFIC_IDLE;
      core_cycles(LATENCY + 2);
    endtask

    task find_stash_entry(output key_t found, output bit ok);
      status_t status;
      key_t candidates [$];
      ok = 1'b0;
      if (model.stash_keys.size() > 0) begin
        found = model.stash_keys[0];
        ok = 1'b1;
        return;
      end
      // Every region key may be tried, because with a small stash a fixed number of random
      // finds can miss all of its entries.
      candidates = region_subset(model.key_list);
      while (candidates.size() > 0) begin
        int index = int'(source.below(candidates.size()));
        key_t key = candidates[index];
        candidates.delete(index);
        key_command(OP_FIND, key, status);
        if (model.stash_keys.size() > 0) begin
          found = model.stash_keys[0];
          ok = 1'b1;
          return;
        end
      end
    endtask

    // A stash key whose entry is not the first one, found among the region keys. The refill
    // of its entry then writes the middle of the stash rather than its lowest entry.
    task find_later_stash_entry(output key_t found, output bit ok);
      status_t status;
      key_t    candidates [$];
      ok = 1'b0;
      foreach (model.stash_keys[i]) begin
        key_t key = model.stash_keys[i];
        if (model.places.exists(key) && model.places[key].stash_index != 0) begin
          found = key;
          ok = 1'b1;
          return;
        end
      end
      candidates = region_subset(model.key_list);
      while (candidates.size() > 0) begin
        int   index = int'(source.below(candidates.size()));
        key_t key = candidates[index];
        candidates.delete(index);
        if (model.places.exists(key))
          continue;
        key_command(OP_FIND, key, status);
        if (model.places.exists(key) && model.places[key].in_stash && model.places[key].stash_index != 0) begin
          found = key;
          ok = 1'b1;
          return;
        end
      end
    endtask

    task test_stash();
      status_t status;
      int stashed;
      int full;
      int eight_moves;
      key_t key;
      key_t before_clear [$];
      bit ok;
      void'(image.fill_region(4, source));
      image.fill_random(TABLE_ENTRIES * 6 / 10, source);
      preload();
      set_enable(1'b1);
      measure_latency();
      traffic = TRAFFIC_RANDOM;
      for (int i = 0; i < 3; i++)
        insert_key(absent_key(), status);

      // SPILL, FULL STASH, FAILED INSERT
      region_inserts(1, MAX_STASH_DEPTH + 1, stashed, full, eight_moves);
      if (stashed == 0 || full == 0)
        fail("the full region gave no stash spill or no failed insert");
      repeat (4)
        sweep(region_subset(model.key_list));

      // FULL STASH, ONE ENTRY DELETED AND REFILLED
      // The key's own entry must be freed, and the next spill must land in a free entry
      // without touching the others, so every region key still hits afterwards.
      find_later_stash_entry(key, ok);
      if (!ok) begin
        fail("no stash entry beyond the first found among the region keys");
      end else begin
        key_command(OP_DELETE, key, status);
        key_command(OP_FIND, key, status);
        insert_key(key, status);
        sweep(region_subset(model.key_list));
      end

      // UPDATE, FIND AND DELETE IN THE STASH
      find_stash_entry(key, ok);
      if (!ok) begin
        fail("no stash entry found among the region keys");
      end else begin
        insert_key(key, status);
        key_command(OP_FIND, key, status);
        if (!model.places.exists(key) || !model.places[key].in_stash)
          fail("an updated stash entry left the stash");
        sweep(repeated(key, 4));
        key_command(OP_DELETE, key, status);
      end

      // UPDATE, FIND AND DELETE IN THE TABLE
      key = region_key_in_table();
      insert_key(key, status);
      key_command(OP_FIND, key, status);
      key_command(OP_DELETE, key, status);
      key_command(OP_DELETE, key, status);
      key_command(OP_FIND, key, status);
      key_command(OP_FIND, absent_key(), status);
      key_command(OP_DELETE, absent_key(), status);

      // CLEAR REFUSED, THEN CLEAR WITH A FULL STASH
      region_inserts(1, MAX_STASH_DEPTH + 1, stashed, full, eight_moves);
      if (full == 0)
        fail("the stash did not fill again");
      key_command(OP_CLEAR, key, status);
      before_clear = region_subset(model.key_list);
      for (int i = 0; i < 64; i++)
        before_clear.push_back(model.pick(source));
      set_enable(1'b0);
      key_command(OP_CLEAR, key, status);
      core_cycles(50);
      set_enable(1'b1);
      sweep(before_clear);

      // TABLE WORKS AFTER THE CLEAR
      for (int i = 0; i < 4; i++)
        insert_key(absent_key(), status);
      key_command(OP_FIND, model.pick(source), status);
      sweep_stored();
      traffic = TRAFFIC_IDLE;
      core_cycles(LATENCY + 2);
    endtask

    // Queue of one key repeated. Assignment patterns of keys are avoided, because under Verilator
    // 5.046 their elements kept stray bits above bit 23.
    function key_queue_t repeated(key_t key, int count);
      key_queue_t keys;
      repeat (count)
        keys.push_back(key);
      return keys;
    endfunction

    function key_t region_key_in_table();
      foreach (model.key_list[i]) begin
        key_t key = model.key_list[i];
        if (image.in_region(key) && model.places.exists(key) && !model.places[key].in_stash)
          return key;
      end
      foreach (model.key_list[i])
        if (!model.places.exists(model.key_list[i]) || !model.places[model.key_list[i]].in_stash)
          return model.key_list[i];
      return model.key_list[0];
    endfunction

    function key_queue_t region_subset(key_t keys [$]);
      key_queue_t chosen;
      foreach (keys[i])
        if (image.in_region(keys[i]))
          chosen.push_back(keys[i]);
      return chosen;
    endfunction

    // EARLY ACKNOWLEDGEMENT
    // The new key's buckets lie in even tiles and are full. Every entry there has its other
    // buckets in odd tiles, also full, and the entries of those have free buckets in even tiles
    // again. So every insert of the key is a path of two moves, and its middle write goes to an
    // odd tile. While port 0 reads bucket copy 0 of the odd tiles in every cycle, that write
    // cannot land in copy 0. Its acknowledgement is then due only after the stream, and until
    // then the first victim must stay in its old slot, so that port 0 still finds it.

    localparam int EARLY_VARIANTS = 12;
    localparam int EARLY_HOLD_CYCLES = 240;     // well after the first write has left
    localparam int EARLY_QUIET_CYCLES = 40;     // starving keys alone, until the last write could land
    localparam int EARLY_LOOKUP_ROUNDS = 3;
    // The odd tiles' bitmap is released this many cycles after the even tiles' copy 1. The
    // increment of the middle write then answers in the cycle after that write leaves the engine.
    // A key reaches column c after c cycles and the answer returns over 3 - c tiles, so the
    // value does not depend on the column.
    localparam int EARLY_OFFSET = 11;

    slot_t early_entry;
    key_t  early_first [NUM_WAYS][$];          // entries of the new key's buckets, by way
    int    early_block [2];                    // dense Bloom block of the even and of the odd tiles
    bit    early_reserved [];                  // even buckets that must keep a free slot
    bit    early_filled [];                    // even buckets that must be full
    bit [63:0] early_bits [NUM_TILES];         // set bits of each tile's dense block

    function int node_of(int way, key_t key);
      return candidate_tile(way, key) * BUCKETS_PER_TILE + candidate_bucket(way, key);
    endfunction

    function bit node_full(int node);
      return image.free_slot(node) < 0;
    endfunction

    function bit stored_in_image(key_t key);
      int node [NUM_WAYS];
      image.candidates(key, node);
      for (int w = 0; w < NUM_WAYS; w++)
        for (int s = 0; s < SLOTS_PER_BUCKET; s++)
          if (image.slots[node[w] * SLOTS_PER_BUCKET + s].valid
              && image.slots[node[w] * SLOTS_PER_BUCKET + s].key == key)
            return 1;
      return 0;
    endfunction

    function void put(int node, key_t key);
      int slot = image.free_slot(node);
      image.slots[node * SLOTS_PER_BUCKET + slot] = two_tail_entry(source, key);
    endfunction

    function void fill_bucket(int way, int node);
      key_space space;
      space = new();
      space.fix_way(way, WAY_HASH_W'(node % (2 * BUCKETS_PER_TILE)));
      void'(space.reduce());
      while (!node_full(node)) begin
        key_t key = space.pick(source);
        if (!stored_in_image(key))
          put(node, key);
      end
    endfunction

    // Entries in the tile's dense block until all of its bits are set, or as many as keys of
    // the tile can reach, so that most keys of that block pass the tile's filter.
    function void cover_block(int tile);
      key_space space;
      bit [63:0] set_bits;
      int        block;
      int        way = tile / 2;
      block = early_block[tile % 2];
      set_bits = '0;
      for (int b = 0; b < BUCKETS_PER_TILE; b++)
        for (int s = 0; s < SLOTS_PER_BUCKET; s++) begin
          slot_t entry = image.slots[(tile * BUCKETS_PER_TILE + b) * SLOTS_PER_BUCKET + s];
          bloom_t bloom = bloom_hash(entry.key);
          if (entry.valid && int'(bloom.block) == block) begin
            set_bits[bloom.pos0] = 1'b1;
            set_bits[bloom.pos1] = 1'b1;
            set_bits[bloom.pos2] = 1'b1;
          end
        end
      space = new();
      space.fix_tile(way, 1'(tile % 2));
      space.fix_block(block);
      void'(space.reduce());
      for (int attempt = 0; attempt < 20000 && set_bits != '1; attempt++) begin
        key_t   key = space.pick(source);
        bloom_t bloom = bloom_hash(key);
        int     node = node_of(way, key);
        if (set_bits[bloom.pos0] && set_bits[bloom.pos1] && set_bits[bloom.pos2])
          continue;
        if (node_full(node) || early_reserved[node] || stored_in_image(key))
          continue;
        put(node, key);
        set_bits[bloom.pos0] = 1'b1;
        set_bits[bloom.pos1] = 1'b1;
        set_bits[bloom.pos2] = 1'b1;
      end
      early_bits[tile] = set_bits;
    endfunction

    function void build_early_geometry();
      key_space space;
      key_t     key;
      int       node;
      image = new();
      early_reserved = new[image.node_count];
      early_filled = new[image.node_count];
      early_block[0] = int'(source.below(128));
      early_block[1] = (early_block[0] + 1 + int'(source.below(127))) % 128;

      // NEW KEY, EVEN TILES
      space = new();
      for (int w = 0; w < NUM_WAYS; w++)
        space.fix_tile(w, 1'b0);
      void'(space.reduce());
      early_entry = two_tail_entry(source, space.pick(source));

      // FIRST VICTIMS, ODD TILES IN THEIR OTHER WAYS
      for (int w = 0; w < NUM_WAYS; w++) begin
        early_first[w].delete();
        space = new();
        space.fix_way(w, way_hash(w, early_entry.key));
        for (int v = 0; v < NUM_WAYS; v++)
          if (v != w)
            space.fix_tile(v, 1'b1);
        space.fix_block(early_block[1]);
        if (!space.reduce())
          fail($sformatf("no first victims for way %0d", w));
        node = node_of(w, early_entry.key);
        for (int attempt = 0; !node_full(node); attempt++) begin
          bit shared = 1'b0;
          if (attempt == 10000) begin
            fail($sformatf("too few first victims for way %0d", w));
            break;
          end
          key = space.pick(source);
          for (int v = 0; v < NUM_WAYS; v++)
            if (v != w && image.free_slot(node_of(v, key)) != 0)
              shared = 1'b1;
          if (key == early_entry.key || stored_in_image(key) || shared)
            continue;
          put(node, key);
          early_first[w].push_back(key);
        end
      end

      // SECOND VICTIMS
      // The path ends in the lowest way with a free slot. That must not be the first victim's
      // way, because the first victim is read from its tile after the first write, which waits
      // there. So a second victim's bucket in a lower first-victim way is filled.
      for (int w = 0; w < NUM_WAYS; w++)
        foreach (early_first[w][i])
          for (int v = 0; v < NUM_WAYS; v++) begin
            int last_way;
            if (v == w)
              continue;
            last_way = 0;
            while (last_way == v || last_way == w)
              last_way++;
            node = node_of(v, early_first[w][i]);
            space = new();
            space.fix_way(v, way_hash(v, early_first[w][i]));
            for (int u = 0; u < NUM_WAYS; u++)
              if (u != v)
                space.fix_tile(u, 1'b0);
            space.fix_block(early_block[1]);
            if (!space.reduce())
              fail($sformatf("no second victims for way %0d", v));
            for (int attempt = 0; !node_full(node); attempt++) begin
              int free_node;
              int full_node;
              if (attempt == 10000) begin
                fail($sformatf("too few second victims for way %0d", v));
                break;
              end
              key = space.pick(source);
              free_node = node_of(last_way, key);
              full_node = node_of(w, key);
              if (stored_in_image(key) || node_full(free_node) || early_filled[free_node])
                continue;
              if (w < last_way && !node_full(full_node) && (early_reserved[full_node] || full_node == free_node))
                continue;
              put(node, key);
              early_reserved[free_node] = 1'b1;
              if (w < last_way) begin
                early_filled[full_node] = 1'b1;
                fill_bucket(w, full_node);
              end
            end
          end

      // DENSE BLOCKS
      for (int t = 0; t < NUM_TILES; t++)
        cover_block(t);
    endfunction

    // Some positions of a block cannot be reached by keys of one tile, so the dense block of an
    // even tile may keep a few bits clear. Stream keys must pass every filter of their parity.
    function bit early_passes(int parity, key_t key);
      bloom_t bloom = bloom_hash(key);
      for (int w = 0; w < NUM_WAYS; w++) begin
        bit [63:0] bits = early_bits[2 * w + parity];
        if (!bits[bloom.pos0] || !bits[bloom.pos1] || !bits[bloom.pos2])
          return 0;
      end
      return 1;
    endfunction

    // A key of the given parity in every way and of the given block (any block below 0), whose
    // buckets all differ from those of the previous key and from the avoided ones.
    function key_t early_stream_key(int parity, int block, key_t previous, bit [BUCKETS_PER_TILE-1:0] avoid [NUM_WAYS]);
      key_space space;
      space = new();
      for (int w = 0; w < NUM_WAYS; w++)
        space.fix_tile(w, 1'(parity));
      if (block >= 0)
        space.fix_block(block);
      void'(space.reduce());
      forever begin
        key_t key = space.pick(source);
        bit   clash = model.present(key);
        for (int w = 0; w < NUM_WAYS; w++)
          if (candidate_bucket(w, key) == candidate_bucket(w, previous) || avoid[w][candidate_bucket(w, key)])
            clash = 1'b1;
        if (block < 0 && bloom_hash(key).block == bloom_hash(previous).block)
          clash = 1'b1;
        if (block >= 0 && !early_passes(parity, key))
          clash = 1'b1;
        if (!clash)
          return key;
      end
    endfunction

    function void script_push(int port, bit valid, key_t key);
      scripted_t entry;
      entry.valid = valid;
      entry.key = key;
      script[port].push_back(entry);
    endfunction

    // Port 1 holds bucket copy 1 of the even tiles, so the first write waits in its tile, and
    // port 0 holds bitmap copy 0 of the odd tiles, so the middle write's increment waits. Then
    // port 0 reads bucket copy 0 of the odd tiles in every cycle with a new bucket, and looks
    // up the first victims in between. The victims of the given way are left out, because they
    // do not read that way's odd tile, which is the middle write's when the path turns there.
    function void early_script(int way);
      bit [BUCKETS_PER_TILE-1:0] avoid [NUM_WAYS];
      bit [BUCKETS_PER_TILE-1:0] none [NUM_WAYS];
      key_t previous;
      key_t lookups [$];
      for (int w = 0; w < NUM_WAYS; w++) begin
        avoid[w] = '0;
        none[w] = '0;
      end
      for (int w = 0; w < NUM_WAYS; w++)
        foreach (early_first[w][i])
          for (int v = 0; v < NUM_WAYS; v++)
            if (v != w)
              avoid[v][candidate_bucket(v, early_first[w][i])] = 1'b1;
      for (int w = 0; w < NUM_WAYS; w++)
        if (w != way)
          foreach (early_first[w][i])
            lookups.push_back(early_first[w][i]);
      script[0].delete();
      script[1].delete();

      previous = early_entry.key;
      for (int i = 0; i < EARLY_HOLD_CYCLES; i++) begin
        previous = early_stream_key(0, early_block[0], previous, none);
        script_push(1, 1'b1, previous);
      end
      previous = early_entry.key;
      for (int i = 0; i < EARLY_HOLD_CYCLES + EARLY_OFFSET; i++) begin
        previous = early_stream_key(1, -1, previous, none);
        script_push(0, 1'b1, previous);
      end
      for (int i = 0; i < EARLY_QUIET_CYCLES; i++) begin
        previous = early_stream_key(1, early_block[1], previous, avoid);
        script_push(0, 1'b1, previous);
      end
      for (int round = 0; round < EARLY_LOOKUP_ROUNDS; round++)
        foreach (lookups[i]) begin
          script_push(0, 1'b1, lookups[i]);
          previous = early_stream_key(1, early_block[1], lookups[i], avoid);
          script_push(0, 1'b1, previous);
        end
    endfunction

    task early_acknowledgement();
      status_t status;
      logic [31:0] data;
      int access;
      longint command_req;
      longint command_ack;
      build_early_geometry();
      for (int variant = 0; variant < EARLY_VARIANTS; variant++) begin
        int way = variant % NUM_WAYS;
        traffic = TRAFFIC_IDLE;
        core_reset_pulse(CORE_RESET_MIN);
        reg_access(1'b0, REG_STATUS, 32'h0, data, access, 1'b1);
        if (access != 0 || data !== STATUS_RESET)
          fail($sformatf("first access after a core reset: status %0d, STATUS %h", access, data));
        reg_write_word(REG_STATUS, 32'h0000_0400);
        preload();
        set_enable(1'b1);
        write_operands(OP_INSERT, early_entry);
        early_script(way);
        traffic = TRAFFIC_SCRIPT;
        core_cycles(4);
        model.begin_command(OP_INSERT, early_entry);
        reg_write_word(REG_COMMAND, {30'h0, OP_INSERT});
        command_req = last_req_cycle;
        command_ack = last_ack_cycle;
        finish_command(OP_INSERT, early_entry, command_req, command_ack, status);
        wait (script[0].size() == 0 && script[1].size() == 0);
        core_cycles(LATENCY + 2);
        if (status.outcome != OUTCOME_INSERTED || status.moves != 2)
          fail($sformatf("early acknowledgement variant %0d: %s with %0d moves, expected two moves",
                         variant, outcome_name(status.outcome), status.moves));
      end
      traffic = TRAFFIC_IDLE;
    endtask

    task test_moves();
      status_t status;
      slot_t original;
      slot_t rewritten;
      key_t probe_keys [$];
      slot_t flood_entry;
      logic [31:0] word;
      longint command_req;
      longint command_ack;
      int stashed;
      int full;
      int eight_moves;
      void'(image.fill_region(3, source));
      image.fill_random(TABLE_ENTRIES * 3 / 4, source);
      preload();
      aim_at_region();
      set_enable(1'b1);
      measure_latency();
      traffic = TRAFFIC_AIMED;
      flood_key = '0;
      for (int i = 0; i < 6 && (i < 2 || status.outcome != OUTCOME_INSERTED); i++) begin
        flood_key = absent_key();
        insert_key(flood_key, status);
      end
      if (status.outcome != OUTCOME_INSERTED)
        fail("no key for the flood was inserted");

      // REPEATED-KEY FLOOD
      // The flooded key was just inserted, so that its own slot is free again for each reinsert.
      flood_entry = model.entries[flood_key];
      model.ports_for(flood_key, source, flood_src, flood_dst, 0);
      flood_on = '{1'b1, 1'b0};
      traffic = TRAFFIC_FLOOD;
      for (int round = 0; round < 2; round++) begin
        key_command(OP_DELETE, flood_key, status);
        if (status.outcome != OUTCOME_DELETED)
          fail("the flooded key was not deleted");
        command(OP_INSERT, flood_entry, status);
        if (status.outcome != OUTCOME_INSERTED)
          fail("the flooded key was not inserted again");
      end
      traffic = TRAFFIC_AIMED;

      // OPERANDS REWRITTEN WHILE BUSY
      original = random_entry(source, image.region_spare.pop_front());
      write_operands(OP_INSERT, original);
      model.begin_command(OP_INSERT, original);
      reg_write_word(REG_COMMAND, {30'h0, OP_INSERT});
      command_req = last_req_cycle;
      command_ack = last_ack_cycle;
      rewritten = random_entry(source, absent_key());
      reg_write_word(REG_KEY, {8'h0, rewritten.key});
      reg_read_word(REG_STATUS, word);
      if (!word[0])
        fail("the insert ended before its operands were rewritten");
      reg_write_word(REG_TAIL0_RANGE, range_word(rewritten.tail0));
      reg_write_word(REG_TAIL0_INFO, info_word(rewritten.tail0));
      reg_write_word(REG_TAIL1_RANGE, range_word(rewritten.tail1));
      reg_write_word(REG_TAIL1_INFO, info_word(rewritten.tail1));
      finish_command(OP_INSERT, original, command_req, command_ack, status);
      operand_shadow = rewritten;
      expect_register(REG_KEY, {8'h0, rewritten.key}, "KEY after the rewrite");
      if (status.moves == 0)
        fail("the insert with rewritten operands moved no entry");
      probe_keys = repeated(original.key, 4);
      probe_keys.push_back(rewritten.key);
      probe_keys.push_back(rewritten.key);
      sweep(probe_keys);
      key_command(OP_FIND, original.key, status);
      key_command(OP_FIND, rewritten.key, status);

      // RELOCATIONS UNDER AIMED SEARCHES
      region_inserts(1, 4, stashed, full, eight_moves);
      for (int round = 0; round < 3; round++) begin
        key_t victim;
        aim_at_region();
        victim = aimed_stored[source.below(aimed_stored.size())];
        for (int i = 0; i < 20 && !model.present(victim); i++)
          victim = aimed_stored[source.below(aimed_stored.size())];
        if (model.table_count > 0)
          key_command(OP_DELETE, victim, status);
        region_inserts(1, 2, stashed, full, eight_moves);
      end
      sweep_stored();
      early_acknowledgement();
      traffic = TRAFFIC_IDLE;
      core_cycles(LATENCY + 2);
    endtask

    task test_cycle();
      status_t status;
      int stashed;
      int full = 0;
      int eight_moves;
      if (image.fill_region(4, source) != 0)
        fail("the small region could not be filled");
      preload();
      set_enable(1'b1);
      measure_latency();
      for (int i = 0; i < MAX_STASH_DEPTH + 1 && full == 0; i++) begin
        traffic = TRAFFIC_AIMED;
        aim_at_region();
        insert_key(image.region_spare.pop_front(), status);
        if (status.outcome == OUTCOME_FULL)
          full++;
        sweep(model.key_list);
      end
      for (int i = 0; i < 3; i++) begin
        if (model.table_count > 0)
          key_command(OP_DELETE, model.pick(source), status);
        insert_key(image.region_spare.pop_front(), status);
        sweep(model.key_list);
      end
      sweep_stored();
      traffic = TRAFFIC_IDLE;
      core_cycles(LATENCY + 2);
    endtask

    task test_registers();
      status_t     status;
      logic [31:0] word;
      logic [31:0] value;
      logic [7:0]  address;
      key_t        first_key;
      logic [7:0]  unmapped [$] = '{8'h0A, 8'h0B, 8'h0F, 8'h10, 8'h20, 8'h40, 8'h7F, 8'h80, 8'hC9, 8'hFF};
      logic [31:0] mask [6] = '{32'h1, 32'hFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF};
      logic [31:0] shadow [6];
      string       problem;

      // RESET VALUES
      for (int a = 0; a <= 9; a++)
        expect_register(8'(a), a == 7 ? STATUS_RESET : 32'h0, "reset value");

      // READ AND WRITE REGISTERS
      for (int a = 0; a < 6; a++) begin
        reg_write_word(8'(a), 32'hFFFF_FFFF);
        expect_register(8'(a), mask[a], "all ones");
        value = source.next();
        reg_write_word(8'(a), value);
        expect_register(8'(a), value & mask[a], "random value");
        shadow[a] = value & mask[a];
      end
      reg_write_word(REG_CTRL, 32'h0);
      shadow[0] = 0;

      // UNMAPPED ADDRESSES AND READ-ONLY REGISTERS
      foreach (unmapped[i]) begin
        reg_write_word(unmapped[i], source.next());
        expect_register(unmapped[i], 32'h0, "unmapped address");
      end
      address = 8'(10 + source.below(246));
      reg_write_word(address, 32'hFFFF_FFFF);
      expect_register(address, 32'h0, "unmapped address");
      for (int a = 0; a < 6; a++)
        expect_register(8'(a), shadow[a], "after writes elsewhere");
      reg_write_word(REG_COUNTS, 32'hFFFF_FFFF);
      expect_register(REG_COUNTS, 32'h0, "read-only COUNTS");
      reg_write_word(REG_LOCATION, 32'hFFFF_FFFF);
      expect_register(REG_LOCATION, 32'h0, "read-only LOCATION");
      reg_write_word(REG_STATUS, 32'hFFFF_F9FF);
      expect_register(REG_STATUS, STATUS_RESET, "STATUS after writes to read-only bits");
      reg_write_word(REG_STATUS, 32'h0000_0400);
      expect_register(REG_STATUS, 32'h0, "STATUS after clearing the reset bit");
      operand_shadow.key = shadow[1][23:0];
      operand_shadow.tail0 = {shadow[3][15], shadow[3][14], shadow[2][15:0], shadow[2][31:16], shadow[3][13:10], shadow[3][9:0]};
      operand_shadow.tail1 = {shadow[5][15], shadow[5][14], shadow[4][15:0], shadow[4][31:16], shadow[5][13:10], shadow[5][9:0]};

      // COMMANDS AND STATUS FIELDS
      key_command(OP_CLEAR, operand_shadow.key, status);
      expect_register(REG_COMMAND, 32'h3, "COMMAND after a clear");
      first_key = absent_key();
      insert_key(first_key, status);
      if (status.outcome != OUTCOME_INSERTED || status.moves != 0 || status.cycles == 0)
        fail("insert into an empty table");
      expect_register(REG_COMMAND, 32'h0, "COMMAND after an insert");
      key_command(OP_FIND, first_key, status);
      expect_register(REG_COMMAND, 32'h2, "COMMAND after a find");
      key_command(OP_FIND, absent_key(), status);
      insert_key(first_key, status);
      key_command(OP_DELETE, absent_key(), status);
      expect_register(REG_COMMAND, 32'h1, "COMMAND after a delete");
      for (int i = 0; i < 3; i++)
        insert_key(absent_key(), status);
      set_enable(1'b1);
      traffic = TRAFFIC_RANDOM;
      key_command(OP_CLEAR, first_key, status);
      key_command(OP_DELETE, first_key, status);
      key_command(OP_FIND, first_key, status);
      traffic = TRAFFIC_IDLE;
      set_enable(1'b0);

      // REFUSED WHILE BUSY
      for (int round = 0; round < 2; round++) begin
        longint command_req;
        longint command_ack;
        model.begin_command(OP_CLEAR, operand_shadow);
        reg_write_word(REG_COMMAND, {30'h0, OP_CLEAR});
        command_req = last_req_cycle;
        command_ack = last_ack_cycle;
        reg_write_word(REG_COMMAND, {30'h0, OP_FIND});
        reg_read_word(REG_STATUS, word);
        if (word[0] !== 1'b1 || word[9] !== 1'b1)
          fail($sformatf("STATUS %h after a command written while busy", word));
        expect_register(REG_COMMAND, 32'h3, "COMMAND after a refused write");
        // the clear runs on and ends as cleared with the refused bit still set
        do
          reg_read_word(REG_STATUS, word);
        while (word[0] === 1'b1 && cycle - command_req < COMMAND_LIMIT);
        if (word[4:1] != OUTCOME_CLEARED || word[9] !== 1'b1)
          fail($sformatf("STATUS %h after the clear that a write interrupted", word));
        if (round == 0) begin
          reg_write_word(REG_STATUS, 32'h0000_0200);
          expect_register(REG_STATUS, word & ~32'h0000_0200, "STATUS after clearing the refused bit");
        end
        status = decode_status(word);
        status.refused = 1'b0;
        reg_read_word(REG_COUNTS, word);
        problem = model.finish_command(OP_CLEAR, operand_shadow, 1'b0, status, '0, int'(word[11:0]), int'(word[19:16]));
        last_outcome = status.outcome;
        if (problem != "")
          fail({"clear with a refused write:", problem});
        if (round == 1) begin
          // the next accepted command clears the refused bit, which finish_command checks
          key_command(OP_FIND, absent_key(), status);
        end
      end

      // KEY ZERO IN AN EMPTY TABLE
      // A cleared slot holds key zero with its valid bit low, which must never match.
      key_command(OP_FIND, '0, status);
      key_command(OP_DELETE, '0, status);
      insert_key('0, status);
      key_command(OP_FIND, '0, status);
      key_command(OP_DELETE, '0, status);
      key_command(OP_FIND, '0, status);

      set_enable(1'b1);
      counters_after_clear();
      traffic = TRAFFIC_IDLE;
      core_cycles(LATENCY + 2);
    endtask

    // COUNTER WORDS AFTER A CLEAR

    localparam int UPDATED_TILE = 2;         // a way-1 tile, reached once the way-0 bucket is full
    localparam int UPDATED_KEYS = 4;

    function bit on_positions(key_t key, bit [63:0] bits);
      bloom_t bloom;
      bloom = bloom_hash(key);
      return bits[bloom.pos0] && bits[bloom.pos1] && bits[bloom.pos2];
    endfunction

    // An absent key that reaches the given way-1 tile with the given Bloom block (any block when
    // below 0), with a way-0 place that is given too or avoided.
    function key_t way1_key(int tile, int block, int way0_place, bit avoid_place);
      key_t key;
      int   place;
      forever begin
        key = source.key();
        if (candidate_tile(1, key) != tile || model.present(key))
          continue;
        if (block >= 0 && int'(bloom_hash(key).block) != block)
          continue;
        place = candidate_tile(0, key) * BUCKETS_PER_TILE + candidate_bucket(0, key);
        if (way0_place >= 0 && (place == way0_place) == avoid_place)
          continue;
        return key;
      end
    endfunction

    // Both ports alternate two absent keys while the key is inserted. Keys that miss the Bloom
    // filter read no bucket, so the insert must meet the insert goal.
    task insert_while_flooded(key_t first, key_t second, key_t key, string what);
      key_t    keys [$];
      slot_t   operands;
      status_t status;
      longint  command_req;
      longint  command_ack;
      for (int i = 0; i < MISS_FLOOD_CYCLES; i++) begin
        keys.push_back(i % 2 == 0 ? first : second);
        keys.push_back(i % 2 == 0 ? second : first);
      end
      operands = random_entry(source, key);
      write_operands(OP_INSERT, operands);
      fork
        sweep(keys);
        begin
          core_cycles(2 * LATENCY);
          model.begin_command(OP_INSERT, operands);
          reg_write_word(REG_COMMAND, {30'h0, OP_INSERT});
          command_req = last_req_cycle;
          command_ack = last_ack_cycle;
          finish_command(OP_INSERT, operands, command_req, command_ack, status);
        end
      join
      if (int'(status.cycles) > INSERT_GOAL)
        fail($sformatf("%s: the insert of %06h took %0d cycles under keys that miss the Bloom filter",
                       what, key, status.cycles));
    endtask

    // After a clear every counter of tile 2 is zero. Keys are inserted into one Bloom block of
    // the tile, and two absent keys of that block are chosen with two positions on the bits
    // that those keys set and one on bit 4 or 36, which nothing sets. Bits 4 and 36 are
    // counter 4 of the block's low and high counter words, both rewritten at every update.
    task counters_after_clear();
      status_t   status;
      key_t      updated [$];
      key_t      first;
      key_t      second;
      key_t      key;
      bloom_t    bloom;
      bit [63:0] unused_bits;
      bit [63:0] set_bits;
      int        block;
      int        way0_place;
      unused_bits = '0;
      unused_bits[4] = 1'b1;
      unused_bits[36] = 1'b1;

      // KEYS OF ONE BLOCK, PUSHED INTO WAY 1
      do
        key = way1_key(UPDATED_TILE, -1, -1, 1'b0);
      while (!on_positions(key, ~unused_bits));
      block = int'(bloom_hash(key).block);
      way0_place = candidate_tile(0, key) * BUCKETS_PER_TILE + candidate_bucket(0, key);
      updated.push_back(key);
      while (updated.size() < UPDATED_KEYS) begin
        key = way1_key(UPDATED_TILE, block, way0_place, 1'b0);
        if (on_positions(key, ~unused_bits) && !(key inside {updated}))
          updated.push_back(key);
      end
      for (int i = 0; i < SLOTS_PER_BUCKET; i++) begin
        do
          key = source.key();
        while (model.present(key) || key inside {updated}
               || candidate_tile(0, key) * BUCKETS_PER_TILE + candidate_bucket(0, key) != way0_place
               || int'(bloom_hash(key).block) == block);
        insert_key(key, status);
      end
      set_bits = '0;
      foreach (updated[i]) begin
        insert_key(updated[i], status);
        if (!model.places.exists(updated[i]) || model.places[updated[i]].tile != UPDATED_TILE)
          fail($sformatf("key %06h did not go to tile %0d", updated[i], UPDATED_TILE));
        bloom = bloom_hash(updated[i]);
        set_bits[bloom.pos0] = 1'b1;
        set_bits[bloom.pos1] = 1'b1;
        set_bits[bloom.pos2] = 1'b1;
      end

      // FLOOD KEYS ON ONE UNUSED BIT
      do
        first = way1_key(UPDATED_TILE, block, -1, 1'b0);
      while (!on_positions(first, set_bits | unused_bits) || on_positions(first, set_bits));
      do
        second = way1_key(UPDATED_TILE, block, -1, 1'b0);
      while (!on_positions(second, set_bits | unused_bits) || on_positions(second, set_bits)
             || candidate_bucket(1, second) == candidate_bucket(1, first));
      do
        key = way1_key(UPDATED_TILE, -1, way0_place, 1'b1);
      while (int'(bloom_hash(key).block) == block);
      insert_while_flooded(first, second, key, "a block of tile 2 updated after a clear");
      sweep_stored();
    endtask

    // Dense Bloom blocks. Each tile gets one block whose counters sit at one and two, then
    // deletes in that block. A counter word written back wrongly clears a bitmap bit at the
    // next update of the block, and the keys behind that bit then miss.
    // Each tile also gets one saturated bit: 20 keys share it, so its counter holds 15, and
    // 10 of them are deleted. A saturated counter is never decremented, so the bit stays set;
    // a counter that went down would reach zero within these deletes.
    task test_bloom();
      status_t status;
      key_t    dense [NUM_TILES][$];
      key_t    shared [NUM_TILES][$];
      key_t    remaining [$];
      int      block;
      int      shared_block [NUM_TILES];
      int      shared_position [NUM_TILES];

      // The dense keys go in first, because the random fill takes way 0 before the others.
      for (int t = 0; t < NUM_TILES; t++) begin
        block = int'(source.below(128));
        image.place_in_tile(t, block, 48, source, dense[t]);
        $display("tile %0d block %0d: %0d keys, %0d counters at two", t, block, dense[t].size(),
                 image.counters_at(t, block, 2));
        if (dense[t].size() < 24)
          fail($sformatf("only %0d keys found for the dense block of tile %0d", dense[t].size(), t));
        shared_block[t] = (block + 1 + int'(source.below(127))) % 128;
        shared_position[t] = int'(source.below(64));
        image.place_on_bit(t, shared_block[t], shared_position[t], SATURATED_KEYS, source, shared[t]);
        if (shared[t].size() < SATURATED_KEYS)
          fail($sformatf("only %0d keys found for the saturated bit of tile %0d", shared[t].size(), t));
      end
      image.fill_random(TABLE_ENTRIES * 4 / 10, source);
      preload();
      for (int t = 0; t < NUM_TILES; t++) begin
        $display("tile %0d block %0d bit %0d: %0d keys, counter %0d", t, shared_block[t], shared_position[t],
                 shared[t].size(), image.counter_of(t, shared_block[t], shared_position[t]));
        if (image.counter_of(t, shared_block[t], shared_position[t]) != 15)
          fail($sformatf("the shared bit of tile %0d is not saturated", t));
      end
      set_enable(1'b1);
      traffic = TRAFFIC_RANDOM;

      // COUNTS starts at zero after a preload, so the deletes need inserts ahead of them.
      for (int i = 0; i < 4; i++)
        insert_key(absent_key(), status);
      for (int t = 0; t < NUM_TILES; t++) begin
        for (int round = 0; round < 2; round++) begin
          for (int i = 0; i < 2 && dense[t].size() > 0; i++)
            key_command(OP_DELETE, dense[t].pop_front(), status);
          remaining.delete();
          foreach (dense[t][i]) begin
            remaining.push_back(dense[t][i]);
            remaining.push_back(dense[t][i]);
          end
          sweep(remaining);
        end
        for (int i = 0; i < 4; i++)
          insert_key(absent_key(), status);
      end

      // SATURATED BITS
      remaining.delete();
      for (int t = 0; t < NUM_TILES; t++) begin
        for (int i = 0; i < SATURATED_DELETES; i++)
          insert_key(absent_key(), status);
        for (int i = 0; i < SATURATED_DELETES; i++)
          key_command(OP_DELETE, shared[t].pop_front(), status);
        foreach (shared[t][i]) begin
          remaining.push_back(shared[t][i]);
          remaining.push_back(shared[t][i]);
        end
      end
      sweep(remaining);
      sweep_stored();
      counters_at_eight();
      traffic = TRAFFIC_IDLE;
      core_cycles(LATENCY + 2);
    endtask

    // COUNTERS AT SEVEN AND EIGHT
    // Each tile gets a block whose counters sit at 7 or 8 where the keys allow it. Two inserts
    // into that block write both counter words back twice, so a counter that lost its top
    // bit at the first write clears its bitmap bit at the second, and the stored keys on that
    // bit then miss. The inserts run with the ports quiet, so they stay out of the insert figure.

    int   eight_block [NUM_TILES];
    key_t eight_stored [NUM_TILES][$];
    key_t eight_insert [NUM_TILES][2];

    function void build_eight_blocks();
      key_space space;
      int       taken_nodes [$];
      int       counts [64];
      int       positions [3];
      int       at_seven;
      bit       blocked;
      key_t     key;
      bloom_t   bloom;
      image = new();
      for (int t = 0; t < NUM_TILES; t++) begin
        eight_block[t] = int'(source.below(128));
        eight_stored[t].delete();
        space = new();
        space.fix_tile(t / 2, 1'(t % 2));
        space.fix_block(eight_block[t]);
        void'(space.reduce());
        counts = '{default: 0};
        for (int attempt = 0; attempt < 20000; attempt++) begin
          key = space.pick(source);
          bloom = bloom_hash(key);
          positions = '{int'(bloom.pos0), int'(bloom.pos1), int'(bloom.pos2)};
          blocked = stored_in_image(key) || image.free_slot(node_of(t / 2, key)) < 0;
          foreach (positions[i])
            if (counts[positions[i]] >= 8)
              blocked = 1'b1;
          if (blocked)
            continue;
          put(node_of(t / 2, key), key);
          eight_stored[t].push_back(key);
          foreach (positions[i])
            counts[positions[i]]++;
        end
        at_seven = 0;
        foreach (counts[i])
          if (counts[i] >= 7)
            at_seven++;
        $display("tile %0d block %0d: %0d keys, %0d counters at 7 or 8", t, eight_block[t],
                 eight_stored[t].size(), at_seven);
      end

      // Inserts of the block reach the tile over full buckets in the lower ways.
      for (int t = 0; t < NUM_TILES; t++)
        for (int n = 0; n < 2; n++) begin
          do begin
            key = space_free_key(t);
            blocked = image.free_slot(node_of(t / 2, key)) < 0 || node_of(t / 2, key) inside {taken_nodes};
            for (int w = 0; w < t / 2; w++)
              if (node_of(w, key) inside {taken_nodes})
                blocked = 1'b1;
          end while (blocked);
          eight_insert[t][n] = key;
          taken_nodes.push_back(node_of(t / 2, key));
          for (int w = 0; w < t / 2; w++)
            fill_bucket(w, node_of(w, key));
        end
    endfunction

    function key_t space_free_key(int tile);
      key_t key;
      do
        key = source.key();
      while (candidate_tile(tile / 2, key) != tile || int'(bloom_hash(key).block) != eight_block[tile]
             || stored_in_image(key));
      return key;
    endfunction

    task counters_at_eight();
      status_t status;
      key_t    keys [$];
      set_enable(1'b0);
      key_command(OP_CLEAR, '0, status);
      build_eight_blocks();
      preload();
      set_enable(1'b1);
      traffic = TRAFFIC_SCRIPT;
      for (int t = 0; t < NUM_TILES; t++) begin
        for (int n = 0; n < 2; n++) begin
          command(OP_INSERT, two_tail_entry(source, eight_insert[t][n]), status);
          if (status.outcome != OUTCOME_INSERTED || model.places[eight_insert[t][n]].tile != t)
            fail($sformatf("the insert of %06h did not go to tile %0d", eight_insert[t][n], t));
        end
        keys.delete();
        foreach (eight_stored[t][i]) begin
          keys.push_back(eight_stored[t][i]);
          keys.push_back(eight_stored[t][i]);
        end
        sweep(keys);
      end
    endtask

    // One key repeated on port 0, on port 1 and on both, while entries of its own tile are
    // deleted and inserted. The held words must leave the SRAM copies free for the commands.
    task test_flood();
      status_t status;
      key_t    placed [NUM_TILES][$];
      for (int t = 0; t < NUM_TILES; t++)
        image.place_in_tile(t, -1, 4, source, placed[t]);
      image.fill_random(TABLE_ENTRIES / 2, source);
      preload();
      set_enable(1'b1);
      traffic = TRAFFIC_RANDOM;
      for (int i = 0; i < 2; i++)
        insert_key(absent_key(), status);
      for (int t = 0; t < NUM_TILES; t++) begin
        if (placed[t].size() < 4) begin
          fail($sformatf("no room for the flood keys of tile %0d", t));
          continue;
        end
        flood_key = placed[t][0];
        model.ports_for(flood_key, source, flood_src, flood_dst, 0);
        for (int mode = 0; mode < 3; mode++) begin   // port 0, port 1, both
          key_t victim = placed[t][mode + 1];
          flood_on[0] = mode != 1;
          flood_on[1] = mode != 0;
          traffic = TRAFFIC_FLOOD;
          key_command(OP_DELETE, victim, status);
          if (status.outcome != OUTCOME_DELETED)
            fail($sformatf("entry %06h of tile %0d was not deleted under a flood", victim, t));
          insert_key(victim, status);
          key_command(OP_FIND, flood_key, status);
          traffic = TRAFFIC_RANDOM;
        end
      end
      flood_on = '{1'b1, 1'b0};
      sweep_stored();
      traffic = TRAFFIC_IDLE;
      core_cycles(LATENCY + 2);
    endtask

    // RESET TESTS

    task enabled_table(int entries);
      image = new();
      image.fill_random(entries, source);
      preload();
      set_enable(1'b1);
    endtask

    // Core reset alone at a given register cycle of a read or a write of KEY.
    task core_reset_episode(bit write, int offset, int length);
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] data;
      int          status;
      old_value = {8'h0, source.key() | 24'h1};
      new_value = {8'h0, source.key() | 24'h2};
      reg_write_word(REG_KEY, old_value);
      fork
        reg_access(write, REG_KEY, new_value, data, status);
        begin
          wait (bus.reg_req === 1'b1);
          repeat (offset) @(negedge bus.clk_reg);
          core_reset_pulse(length);
        end
      join
      if (status != 0)
        fail($sformatf("access interrupted by a core reset at register cycle %0d did not complete", offset));
      if (!write && data !== old_value && data !== 32'h0)
        fail($sformatf("read interrupted at register cycle %0d returned %h", offset, data));
      if (!write && data === old_value && last_ack_time > core_assert_time + STALE_ACK_CYCLES * REG_PERIOD)
        fail($sformatf("read interrupted at register cycle %0d returned the value from before the reset", offset));

      // first access after the release, then the state
      wait (bus.rst_core_n === 1'b1);
      reg_access(1'b0, REG_STATUS, 32'h0, data, status, 1'b1);
      if (status != 0 || data !== STATUS_RESET)
        fail($sformatf("first read after a core reset at register cycle %0d: status %0d, STATUS %h", offset, status, data));
      if (write)
        expect_register(REG_KEY, 32'h0, "KEY written across a core reset");
      reg_write_word(REG_KEY, new_value);
      expect_register(REG_KEY, new_value, "KEY after a core reset");
      operand_shadow.key = new_value[23:0];
      reg_write_word(REG_STATUS, 32'h0000_0400);
    endtask

    task test_reset_core();
      status_t status;
      for (int offset = 0; offset < 12; offset++) begin
        for (int write = 0; write < 2; write++) begin
          enabled_table(600);
          traffic = TRAFFIC_RANDOM;
          if (offset % 4 == 0) begin
            // an insert in the engine when the reset comes
            slot_t operands;
            operands = random_entry(source, absent_key());
            write_operands(OP_INSERT, operands);
            model.begin_command(OP_INSERT, operands);
            reg_write_word(REG_COMMAND, {30'h0, OP_INSERT});
          end
          core_reset_episode(write == 1, offset, CORE_RESET_MIN + int'(source.below(3)) * 8);
        end
      end
      traffic = TRAFFIC_IDLE;
      core_cycles(LATENCY + 2);
    endtask

    // A KEY write whose request rises at a falling register edge after the core reset pin
    // falls. The pin falls 0.1 ns to 1.01 ns after a rising register edge, so the first
    // falling edge lies within one register cycle of the fall and the second more than one
    // cycle after it.
    task write_after_core_reset(int edges);
      logic [31:0] new_value;
      logic [31:0] data;
      int          status;
      realtime     fall_time;
      realtime     release_time;
      new_value = {8'h0, source.key() | 24'h2};
      reg_write_word(REG_KEY, {8'h0, source.key() | 24'h1});
      @(posedge bus.clk_reg);
      fork
        core_reset_pulse(CORE_RESET_MIN + 16);
        begin
          wait (bus.rst_core_n === 1'b0);
          fall_time = $realtime;
          repeat (edges) @(negedge bus.clk_reg);
          reg_access(1'b1, REG_KEY, new_value, data, status, 1'b1);
        end
        begin
          wait (bus.rst_core_n === 1'b0);
          wait (bus.rst_core_n === 1'b1);
          release_time = $realtime;
        end
      join
      if (status != 0)
        fail($sformatf("KEY write %0d register edges after a core reset did not complete", edges));
      if (last_ack_time < release_time)
        fail($sformatf("KEY write requested %.2f ns after the core reset fell was acknowledged at %.2f ns, %.2f ns before the release",
                       last_req_time - fall_time, last_ack_time, release_time - last_ack_time));

      // state after the release
      expect_register(REG_STATUS, STATUS_RESET, "STATUS after a write across a core reset");
      reg_read_word(REG_KEY, data);
      if (edges > 1 && data !== new_value)
        fail($sformatf("KEY write requested %.2f ns after the core reset fell was not performed: KEY reads %h, expected %h",
                       last_req_time - fall_time, data, new_value));
      if (edges <= 1 && data !== new_value && data !== 32'h0)
        fail($sformatf("KEY reads %h after a write requested at the core reset", data));
      operand_shadow.key = data[23:0];
      reg_write_word(REG_STATUS, 32'h0000_0400);
    endtask

    task writes_after_core_reset();
      traffic = TRAFFIC_IDLE;
      for (int edges = 1; edges <= 2; edges++)
        write_after_core_reset(edges);
    endtask

    // Register reset alone at a given register cycle of a read or a write of KEY.
    task reg_reset_episode(bit write, int offset, int length, bit keep_request);
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] marker;
      logic [31:0] data;
      int          status;
      old_value = {8'h0, source.key() | 24'h1};
      new_value = {8'h0, source.key() | 24'h2};
      marker = source.next() | 32'h4;
      reg_write_word(REG_KEY, old_value);
      reg_write_word(REG_TAIL1_RANGE, marker);
      fork
        reg_access(write, REG_KEY, new_value, data, status);
        begin
          wait (bus.reg_req === 1'b1);
          repeat (offset) @(negedge bus.clk_reg);
          reg_reset_pulse(length, keep_request);
        end
      join
      if (keep_request && status != 0)
        fail($sformatf("access held across a register reset at cycle %0d did not complete", offset));
      if (keep_request && !write && status == 0 && data !== old_value)
        fail($sformatf("read held across a register reset at cycle %0d returned %h", offset, data));

      // a request in the first register cycle after the release
      if (!keep_request) begin
        reg_access(1'b0, REG_TAIL1_RANGE, 32'h0, data, status, 1'b1);
        if (status != 0 || data !== marker)
          fail($sformatf("first read after a register reset at cycle %0d returned %h, expected %h", offset, data, marker));
      end
      reg_read_word(REG_KEY, data);
      if (data !== old_value && !(write && data === new_value))
        fail($sformatf("KEY reads %h after a register reset at cycle %0d", data, offset));
      operand_shadow.key = data[23:0];
      operand_shadow.tail1.low = marker[15:0];
      operand_shadow.tail1.high = marker[31:16];
    endtask

    task test_reset_reg();
      status_t status;
      slot_t   operands;
      longint  command_req;
      longint  command_ack;
      enabled_table(TABLE_ENTRIES * 3 / 4);
      traffic = TRAFFIC_RANDOM;
      for (int offset = 0; offset < 12; offset++) begin
        for (int write = 0; write < 2; write++) begin
          bit running = (offset % 3 == 0);
          if (running) begin
            // the engine works on through the register reset
            operands = random_entry(source, absent_key());
            write_operands(OP_INSERT, operands);
            model.begin_command(OP_INSERT, operands);
            reg_write_word(REG_COMMAND, {30'h0, OP_INSERT});
            command_req = last_req_cycle;
            command_ack = last_ack_cycle;
          end
          reg_reset_episode(write == 1, offset, REG_RESET_MIN + int'(source.below(4)), (offset + write) % 4 == 3);
          if (running) begin
            finish_command(OP_INSERT, operands, command_req, command_ack, status);
          end
        end
      end
      traffic = TRAFFIC_IDLE;
      core_cycles(LATENCY + 2);
    endtask

    task test_reset_min();
      logic [31:0] data;
      int          status;
      status_t     command_status;

      // CORE RESET ALONE, KEYS EVERY CYCLE
      enabled_table(TABLE_ENTRIES / 2);
      traffic = TRAFFIC_RANDOM;
      core_cycles(30);
      core_reset_pulse(CORE_RESET_MIN);
      reg_access(1'b0, REG_STATUS, 32'h0, data, status, 1'b1);
      if (status != 0 || data !== STATUS_RESET)
        fail($sformatf("first access after a minimum core reset: status %0d, STATUS %h", status, data));
      core_cycles(2 * LATENCY);
      $display("keys dropped after the core reset pin rose: %0d and %0d", dropped_after_release[0], dropped_after_release[1]);

      // REGISTER RESET ALONE
      reg_write_word(REG_TAIL0_RANGE, 32'h1234_5678);
      reg_reset_pulse(REG_RESET_MIN, 1'b0);
      reg_access(1'b0, REG_TAIL0_RANGE, 32'h0, data, status, 1'b1);
      if (status != 0 || data !== 32'h1234_5678)
        fail($sformatf("first access after a minimum register reset: status %0d, data %h", status, data));
      reg_write_word(REG_STATUS, 32'h0000_0400);

      // BOTH TOGETHER, ASSERTED AT ONCE
      enabled_table(TABLE_ENTRIES / 2);
      reg_write_word(REG_KEY, 32'h00AB_CDEF);
      fork
        core_reset_pulse(CORE_RESET_MIN);
        begin
          #(0.05);
          bus.rst_reg_n = 1'b0;
          #(REG_RESET_MIN * REG_PERIOD + 0.1);
          bus.rst_reg_n = 1'b1;
        end
      join
      reg_access(1'b1, REG_KEY, 32'h0011_2233, data, status, 1'b1);
      if (status != 0)
        fail("first access after both resets did not complete");
      expect_register(REG_KEY, 32'h0011_2233, "KEY after both resets");
      expect_register(REG_STATUS, STATUS_RESET, "STATUS after both resets");

      // BOTH TOGETHER, REGISTER RESET RELEASED LAST
      fork
        core_reset_pulse(CORE_RESET_MIN);
        begin
          #(2.0);
          bus.rst_reg_n = 1'b0;
          wait (bus.rst_core_n === 1'b1);
          @(negedge bus.clk_reg);
          #(0.1);
          bus.rst_reg_n = 1'b1;
        end
      join
      reg_access(1'b0, REG_KEY, 32'h0, data, status, 1'b1);
      if (status != 0 || data !== 32'h0)
        fail($sformatf("first read after both resets: status %0d, KEY %h", status, data));

      // THE TABLE WORKS AFTER THE RESETS
      enabled_table(TABLE_ENTRIES / 4);
      insert_key(absent_key(), command_status);
      traffic = TRAFFIC_IDLE;
      core_cycles(LATENCY + 2);
    endtask

    // CORNER TESTS

    localparam int INSERT_GOAL = 512;          // cycles, the insert goal at 90% load
    localparam int MISS_FLOOD_CYCLES = 1200;   // longer than the goal and the command's register accesses
    localparam int HIGH_BLOCKS = 4;            // top blocks of the bitmap, the last that a clear reaches

    // Every SRAM of every tile is filled with ones, a start state that only a clear makes valid.
    task fill_memories_with_ones();
      for (int t = 0; t < NUM_TILES; t++) begin
        for (int copy = 0; copy < 2; copy++) begin
          for (int sram = 0; sram < 2; sram++)
            for (int b = 0; b < BUCKETS_PER_TILE; b++)
              mem_image_pkg::bucket_image[t][copy][sram][b] = '1;
          for (int block = 0; block < 128; block++)
            mem_image_pkg::bitmap_image[t][copy][block] = '1;
        end
        for (int a = 0; a < 256; a++)
          mem_image_pkg::counter_image[t][a] = '1;
      end
      for (int role = 0; role < NUM_TILES * mem_image_pkg::ROLES_PER_TILE; role++)
        mem_image_pkg::role_loads[role] = 0;
      mem_image_pkg::unmatched_loads = 0;
      mem_image_pkg::load_epoch++;
      core_cycles(2);
      for (int role = 0; role < NUM_TILES * mem_image_pkg::ROLES_PER_TILE; role++)
        if (mem_image_pkg::role_loads[role] != 1)
          fail($sformatf("memory %s of tile %0d was filled %0d times", mem_image_pkg::role_name(role),
                         role / mem_image_pkg::ROLES_PER_TILE, mem_image_pkg::role_loads[role]));
    endtask

    // An absent key whose way-0 bucket lies in tile 0, with the given Bloom block (any block
    // below 0 but the high ones), in another bucket than avoid_bucket.
    function key_t tile0_key(int block, int avoid_bucket);
      key_t   key;
      bloom_t bloom;
      forever begin
        key = source.key();
        bloom = bloom_hash(key);
        if (model.present(key) || model.pending.exists(key) || candidate_tile(0, key) != 0
            || candidate_bucket(0, key) == avoid_bucket)
          continue;
        if (block >= 0 ? int'(bloom.block) == block : int'(bloom.block) < 128 - HIGH_BLOCKS)
          return key;
      end
    endfunction

    // Like tile0_key, with positions 1 and 2 among the set bits and position 0 clear.
    function key_t tile0_key_on_bits(int block, int avoid_bucket, bit [63:0] set_bits);
      key_t   key;
      bloom_t bloom;
      forever begin
        key = tile0_key(block, avoid_bucket);
        bloom = bloom_hash(key);
        if (set_bits[bloom.pos1] && set_bits[bloom.pos2] && !set_bits[bloom.pos0])
          return key;
      end
    endfunction

    // Both ports alternate two absent keys of one tile that miss its Bloom filter. With one
    // bitmap block each port reads it once and then keeps the held word, and a missed key reads
    // no bucket, so the tile's copies are free for the insert.
    task insert_under_miss_flood(key_t first, key_t second, key_t key, int tile, string what);
      key_t    keys [$];
      slot_t   operands;
      status_t status;
      longint  command_req;
      longint  command_ack;
      logic [3:0] outcome;
      outcome = model.present(key) ? OUTCOME_UPDATED : OUTCOME_INSERTED;
      for (int i = 0; i < MISS_FLOOD_CYCLES; i++) begin
        keys.push_back(i % 2 == 0 ? first : second);
        keys.push_back(i % 2 == 0 ? second : first);
      end
      operands = random_entry(source, key);
      write_operands(OP_INSERT, operands);
      fork
        sweep(keys);
        begin
          core_cycles(2 * LATENCY);
          model.begin_command(OP_INSERT, operands);
          reg_write_word(REG_COMMAND, {30'h0, OP_INSERT});
          command_req = last_req_cycle;
          command_ack = last_ack_cycle;
          finish_command(OP_INSERT, operands, command_req, command_ack, status);
        end
      join
      if (status.outcome != outcome || !model.places.exists(key) || int'(model.places[key].tile) != tile)
        fail($sformatf("%s: the insert of %06h did not go to tile %0d", what, key, tile));
      if (int'(status.cycles) > INSERT_GOAL)
        fail($sformatf("%s: the insert into tile %0d took %0d cycles under keys that miss the Bloom filter",
                       what, tile, status.cycles));
    endtask

    // Ones in every SRAM, then a clear. The bitmap's high blocks must be zero after it, and so
    // must the counters, whose stale values would set whole bitmap words at the next update.
    task clear_then_miss_floods();
      status_t     status;
      key_t        first;
      key_t        second;
      key_t        key;
      bloom_t      bloom;
      bit [63:0]   set_bits;
      int          block;
      fill_memories_with_ones();
      key_command(OP_CLEAR, '0, status);
      set_enable(1'b1);

      // HIGH BITMAP BLOCKS, NEVER UPDATED SINCE THE CLEAR
      block = 128 - HIGH_BLOCKS + int'(source.below(HIGH_BLOCKS));
      first = tile0_key(block, -1);
      second = tile0_key(block, candidate_bucket(0, first));
      insert_under_miss_flood(first, second, tile0_key(-1, -1), 0, "high bitmap blocks after a clear");

      // A BLOCK UPDATED SINCE THE CLEAR
      do
        block = int'(source.below(128 - HIGH_BLOCKS));
      while (block == 0 || block == int'(bloom_hash(model.key_list[0]).block));
      set_bits = '0;
      for (int i = 0; i < 8; i++) begin
        key = tile0_key(block, -1);
        insert_key(key, status);
        bloom = bloom_hash(key);
        set_bits[bloom.pos0] = 1'b1;
        set_bits[bloom.pos1] = 1'b1;
        set_bits[bloom.pos2] = 1'b1;
      end
      first = tile0_key_on_bits(block, -1, set_bits);
      second = tile0_key_on_bits(block, candidate_bucket(0, first), set_bits);
      do
        key = tile0_key(-1, -1);
      while (int'(bloom_hash(key).block) == block);
      insert_under_miss_flood(first, second, key, 0, "a block updated after a clear");
      sweep_stored();
    endtask

    // EVERY TILE UNDER KEYS THAT MISS ITS FILTER
    // Each tile gets a Bloom block with eight stored keys, an absent key to insert there and a
    // second absent key of another bucket. Both have Bloom positions 1 and 2 set and position 0
    // clear, so the filter drops them until the insert sets the first key's bits.

    int   flood_block [NUM_TILES];
    int   second_block [NUM_TILES];
    key_t flood_insert [NUM_TILES];
    key_t flood_other [NUM_TILES];
    key_t flood_stored [NUM_TILES][$];
    int   room_nodes [$];                  // buckets whose free slot an insert of this phase needs

    function bit image_holds(key_t key);
      int node [NUM_WAYS];
      image.candidates(key, node);
      for (int w = 0; w < NUM_WAYS; w++)
        for (int s = 0; s < SLOTS_PER_BUCKET; s++)
          if (image.slots[node[w] * SLOTS_PER_BUCKET + s].valid
              && image.slots[node[w] * SLOTS_PER_BUCKET + s].key == key)
            return 1'b1;
      return 1'b0;
    endfunction

    // An absent key whose bucket of the tile's way lies in that tile, in the tile's flood block,
    // with positions 1 and 2 among the set bits and position 0 outside clear_bits.
    function key_t filtered_key(int tile, bit [63:0] set_bits, bit [63:0] clear_bits, int avoid_bucket);
      key_t   key;
      bloom_t bloom;
      forever begin
        key = source.key();
        bloom = bloom_hash(key);
        if (candidate_tile(tile / 2, key) != tile || int'(bloom.block) != flood_block[tile]
            || candidate_bucket(tile / 2, key) == avoid_bucket)
          continue;
        if (set_bits[bloom.pos1] && set_bits[bloom.pos2] && !set_bits[bloom.pos0] && !clear_bits[bloom.pos0]
            && !image_holds(key))
          return key;
      end
    endfunction

    // Absent keys into every free slot of one bucket, none of them in the tile's flood block.
    function void fill_node(int node);
      int tile = node / BUCKETS_PER_TILE;
      int slot = image.free_slot(node);
      while (slot >= 0) begin
        key_t key = source.key();
        if (node_of(tile / 2, key) == node && int'(bloom_hash(key).block) != flood_block[tile]
            && !image_holds(key)) begin
          image.slots[node * SLOTS_PER_BUCKET + slot] = random_entry(source, key);
          slot = image.free_slot(node);
        end
      end
    endfunction

    // The insert key of a tile in way w has full buckets in the ways below w, so that the
    // first free slot by way lies in that tile.
    task build_tile_floods();
      bit [63:0] set_bits;
      bit        blocked;
      image = new();
      room_nodes.delete();
      for (int t = 0; t < NUM_TILES; t++)
        flood_block[t] = int'(source.below(128));
      for (int t = 0; t < NUM_TILES; t++)
        second_block[t] = (flood_block[t] + 1 + int'(source.below(127))) % 128;
      for (int t = 0; t < NUM_TILES; t++) begin
        key_t placed [$];
        image.place_in_tile(t, flood_block[t], 8, source, flood_stored[t]);
        image.place_in_tile(t, second_block[t], 8, source, placed);
      end
      image.count_bloom();
      for (int t = 0; t < NUM_TILES; t++) begin
        set_bits = image.bitmap_word(t, flood_block[t]);
        do begin
          flood_insert[t] = filtered_key(t, set_bits, '0, -1);
          blocked = image.free_slot(node_of(t / 2, flood_insert[t])) < 0;
          for (int w = 0; w < t / 2; w++)
            foreach (room_nodes[i])
              if (node_of(w, flood_insert[t]) == room_nodes[i])
                blocked = 1'b1;
        end while (blocked);
        room_nodes.push_back(node_of(t / 2, flood_insert[t]));
        for (int w = 0; w < t / 2; w++)
          fill_node(node_of(w, flood_insert[t]));
      end
      image.count_bloom();
      for (int t = 0; t < NUM_TILES; t++) begin
        bloom_t    bloom;
        bit [63:0] inserted_bits;
        bloom = bloom_hash(flood_insert[t]);
        inserted_bits = '0;
        inserted_bits[bloom.pos0] = 1'b1;
        inserted_bits[bloom.pos1] = 1'b1;
        inserted_bits[bloom.pos2] = 1'b1;
        set_bits = image.bitmap_word(t, flood_block[t]);
        flood_other[t] = filtered_key(t, set_bits, inserted_bits, candidate_bucket(t / 2, flood_insert[t]));
      end
    endtask

    // The flood keys alternate on both ports while the first of them is inserted. After the
    // insert the searches of that key must hit, so a held word that survives the bitmap write
    // is seen as well as one that lets the keys through.
    task tile_miss_floods();
      status_t status;
      set_enable(1'b0);
      key_command(OP_CLEAR, '0, status);
      build_tile_floods();
      preload();
      set_enable(1'b1);
      for (int t = 0; t < NUM_TILES; t++)
        insert_under_miss_flood(flood_insert[t], flood_other[t], flood_insert[t], t,
                                $sformatf("tile %0d, block %0d", t, flood_block[t]));
    endtask

    // An absent key of the tile in the given block, with positions 0 and 2 among the set bits
    // and position 1 clear.
    function key_t position1_clear_key(int tile, int block, bit [63:0] set_bits, int avoid_bucket);
      key_t   key;
      bloom_t bloom;
      forever begin
        key = source.key();
        bloom = bloom_hash(key);
        if (candidate_tile(tile / 2, key) != tile || int'(bloom.block) != block
            || candidate_bucket(tile / 2, key) == avoid_bucket)
          continue;
        if (set_bits[bloom.pos0] && set_bits[bloom.pos2] && !set_bits[bloom.pos1] && !model.present(key))
          return key;
      end
    endfunction

    // The flood keys change block in every cycle, so every search reads the bitmap copy and
    // none uses a held word. The inserted key of each tile is written again in place, which
    // needs the bucket copies and no bitmap write.
    task tile_read_floods();
      key_t      first;
      key_t      second;
      bloom_t    bloom;
      bit [63:0] set_bits;
      for (int t = 0; t < NUM_TILES; t++) begin
        bloom = bloom_hash(flood_insert[t]);
        set_bits = image.bitmap_word(t, flood_block[t]);
        set_bits[bloom.pos0] = 1'b1;
        set_bits[bloom.pos1] = 1'b1;
        set_bits[bloom.pos2] = 1'b1;
        first = position1_clear_key(t, flood_block[t], set_bits, -1);
        second = position1_clear_key(t, second_block[t], image.bitmap_word(t, second_block[t]),
                                     candidate_bucket(t / 2, first));
        insert_under_miss_flood(first, second, flood_insert[t], t,
                                $sformatf("tile %0d, blocks %0d and %0d", t, flood_block[t], second_block[t]));
      end
    endtask

    // Both flood keys now share the tile's flood block, so the ports keep the held word and
    // the filter must drop the keys on position 1 alone. Every stored key that can reach the
    // tile in that block adds its bits, because inserts since the preload have set more.
    task tile_held_floods();
      key_t      first;
      key_t      second;
      bloom_t    bloom;
      bit [63:0] set_bits;
      for (int t = 0; t < NUM_TILES; t++) begin
        set_bits = image.bitmap_word(t, flood_block[t]);
        foreach (model.key_list[i]) begin
          bloom = bloom_hash(model.key_list[i]);
          if (candidate_tile(t / 2, model.key_list[i]) == t && int'(bloom.block) == flood_block[t]) begin
            set_bits[bloom.pos0] = 1'b1;
            set_bits[bloom.pos1] = 1'b1;
            set_bits[bloom.pos2] = 1'b1;
          end
        end
        first = position1_clear_key(t, flood_block[t], set_bits, -1);
        second = position1_clear_key(t, flood_block[t], set_bits, candidate_bucket(t / 2, first));
        insert_under_miss_flood(first, second, flood_insert[t], t,
                                $sformatf("tile %0d, block %0d held", t, flood_block[t]));
      end
    endtask

    // Stored keys of tile 0 in two buckets sit on both key ports with valid low while a key
    // is inserted into tile 0. A port that searched them would take every cycle of its
    // bucket copy.
    task insert_beside_idle_fields();
      status_t status;
      key_t    first;
      key_t    second;
      key_t    key;
      first = flood_stored[0][0];
      second = first;
      foreach (flood_stored[0][i])
        if (candidate_bucket(0, flood_stored[0][i]) != candidate_bucket(0, first))
          second = flood_stored[0][i];
      do
        key = tile0_key(-1, -1);
      while (image.free_slot(node_of(0, key)) < 0 || node_of(0, key) inside {room_nodes});
      traffic = TRAFFIC_IDLE;
      for (int i = 0; i < MISS_FLOOD_CYCLES; i++) begin
        idle_fields.push_back(i % 2 == 0 ? first : second);
        idle_fields.push_back(i % 2 == 0 ? second : first);
      end
      insert_key(key, status);
      idle_fields.delete();
      if (status.outcome != OUTCOME_INSERTED || !model.places.exists(key) || model.places[key].tile != 0)
        fail($sformatf("the insert of %06h beside idle key ports did not go to tile 0", key));
      if (int'(status.cycles) > INSERT_GOAL)
        fail($sformatf("the insert into tile 0 took %0d cycles with both key ports idle", status.cycles));
    endtask

    // HELD WORDS AFTER A QUIET BITMAP WRITE
    // Each port searches an absent key once, so its tiles hold the key's bitmap word. With the
    // ports quiet, the key is inserted into a chosen tile, which writes that word, and then
    // searched again. A held word that came back after the write would still lack the key's
    // bits, and the key would miss. Both tails are valid, so that every search aims at one.

    key_t quiet_keys [NUM_TILES][2];

    function void build_quiet_writes();
      int        taken_nodes [$];
      int        blocks [$];
      bit        blocked;
      key_t      key;
      bloom_t    bloom;
      bit [63:0] bits;
      image = new();
      for (int t = 0; t < NUM_TILES; t++)
        for (int port = 0; port < 2; port++) begin
          do begin
            key = source.key();
            blocked = candidate_tile(t / 2, key) != t || stored_in_image(key)
                      || image.free_slot(node_of(t / 2, key)) < 0
                      || node_of(t / 2, key) inside {taken_nodes}
                      || int'(bloom_hash(key).block) inside {blocks};
            for (int w = 0; w < t / 2; w++)
              if (node_of(w, key) inside {taken_nodes})
                blocked = 1'b1;
          end while (blocked);
          quiet_keys[t][port] = key;
          taken_nodes.push_back(node_of(t / 2, key));
          blocks.push_back(int'(bloom_hash(key).block));
          for (int w = 0; w < t / 2; w++)
            fill_bucket(w, node_of(w, key));
        end
      image.count_bloom();
      for (int t = 0; t < NUM_TILES; t++)
        for (int port = 0; port < 2; port++) begin
          bloom = bloom_hash(quiet_keys[t][port]);
          bits = image.bitmap_word(t, bloom.block);
          if (bits[bloom.pos0] && bits[bloom.pos1] && bits[bloom.pos2])
            $display("key %06h already passes the filter of tile %0d", quiet_keys[t][port], t);
        end
    endfunction

    task quiet_writes();
      status_t status;
      key_t    key;
      set_enable(1'b0);
      key_command(OP_CLEAR, '0, status);
      build_quiet_writes();
      preload();
      set_enable(1'b1);
      traffic = TRAFFIC_SCRIPT;
      for (int t = 0; t < NUM_TILES; t++)
        for (int port = 0; port < 2; port++) begin
          key = quiet_keys[t][port];
          script_push(port, 1'b1, key);
          core_cycles(LATENCY + 2);
          command(OP_INSERT, two_tail_entry(source, key), status);
          if (status.outcome != OUTCOME_INSERTED || !model.places.exists(key) || model.places[key].tile != t)
            fail($sformatf("the quiet insert of %06h did not go to tile %0d", key, t));
          for (int i = 0; i < 4; i++)
            script_push(port, 1'b1, key);
          core_cycles(LATENCY + 6);
        end
      traffic = TRAFFIC_IDLE;
    endtask

    task test_corners();
      clear_then_miss_floods();
      tile_miss_floods();
      tile_read_floods();
      insert_beside_idle_fields();
      sweep_stored();
      tile_held_floods();
      quiet_writes();
      sweep_range_edges();
      traffic = TRAFFIC_IDLE;
      core_cycles(LATENCY + 2);
    endtask

    function new(virtual ecmp_bench_if bus, string test_name, int unsigned seed, real core_period);
      this.bus = bus;
      this.test_name = test_name;
      this.core_period = core_period;
      source = new(seed);
      model = new();
      image = new();
    endfunction

    task run();
      power_on_reset();
      case (test_name)
        "workload": test_workload();
        "insert": test_insert();
        "stash": test_stash();
        "moves": test_moves();
        "cycle": test_cycle();
        "registers": test_registers();
        "reset_core": begin
          test_reset_core();
          writes_after_core_reset();
        end
        "reset_reg": test_reset_reg();
        "reset_min": test_reset_min();
        "bloom": test_bloom();
        "flood": test_flood();
        "corners": test_corners();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
