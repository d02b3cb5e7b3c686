diff -ru a/rtl/top/reg_file.sv b/rtl/top/reg_file.sv
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -273,6 +273,26 @@
     end
   end
 
+  // STASH HIGH (A1)
+  // Set after every core cycle in which the stash holds 10 or more of its 12 entries, and
+  // held until a write of 1 to STATUS bit 12 or a core reset. A write of 1 in a cycle that
+  // sets it again leaves it set. The clear is synchronous, as in the spare flop that holds
+  // the bit in the metal-only revision.
+  logic stash_high;
+  logic stash_high_set;
+  logic stash_high_clear;
+
+  assign stash_high_set = stash_count[3] && (stash_count[2] || stash_count[1]);
+  assign stash_high_clear = write_status && access_wdata[12];
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      stash_high <= 1'b0;
+    end else begin
+      stash_high <= stash_high_set || (stash_high && !stash_high_clear);
+    end
+  end
+
   // COMMAND CYCLE COUNTER
   logic [15:0] cycle_count;
   logic [15:0] cycles_at_done;
@@ -334,8 +354,8 @@
       REG_TAIL1_RANGE: read_value = tail1_range;
       REG_TAIL1_INFO:  read_value = {16'd0, tail1_info};
       REG_COMMAND:     read_value = {30'd0, cmd_op};
-      REG_STATUS:      read_value = {status_cycles, 4'd0, status_second_copy, reset_seen, refused, status_moves, status_outcome,
-                                     command_busy};
+      REG_STATUS:      read_value = {status_cycles, 3'd0, stash_high, status_second_copy, reset_seen, refused, status_moves,
+                                     status_outcome, command_busy};
       REG_COUNTS:      read_value = {12'd0, stash_count, 4'd0, occupancy};
       REG_LOCATION:    read_value = {16'd0, status_location};
       REG_TIMEOUT:     read_value = {16'd0, timeout};
diff -ru a/tb/ecmp_bench_pkg.sv b/tb/ecmp_bench_pkg.sv
--- a/tb/ecmp_bench_pkg.sv
+++ b/tb/ecmp_bench_pkg.sv
@@ -594,6 +594,8 @@
       reg_access(1'b1, address, data, ignored, status);
       if (status != 0)
         fail($sformatf("write of %02h did not complete", address));
+      else if (address == REG_STATUS && data[12])
+        model.clear_stash_high();
     endtask
 
     task reg_read_word(logic [7:0] address, output logic [31:0] data);
@@ -666,7 +668,7 @@
           return;
         end
       end
-      if (word[15:12] != 0)
+      if (word[15:13] != 0)
         fail($sformatf("STATUS reserved bits set: %h", word));
       if (status.refused)
         fail("refused bit set after an accepted command");
@@ -843,6 +845,8 @@
       enable_state = 1'b0;
       enable_changing = 1'b0;
       model.remove_all();
+      model.stash_high = 1'b0;
+      model.stash_high_open = 1'b0;
       operand_shadow = '0;
       last_outcome = OUTCOME_NONE;
       timeout_value = TIMEOUT_RESET;
@@ -1117,6 +1121,321 @@
       core_cycles(LATENCY + 2);
     endtask
 
+    // STASH HIGH
+    localparam int RACE_SPAN = 64;           // core cycles over which the stash write is moved
+    localparam int RACE_ACCESS_DELAY = 12;   // register cycles from the race's reference edge to its access
+    localparam int RACE_FIND_SPREAD = 8;     // most cycles by which two stash keys' finds may differ
+    localparam int RACE_TILE = 0;
+    localparam int RACE_HOLD_LIMIT = 200;
+
+    longint race_phase = -1;                 // ps from a core falling edge to the reference edge
+    longint core_fall_ps;
+    longint core_period_ps;
+
+    // The time goes through a real variable, because Verilator 5.046 cut $realtime to whole
+    // nanoseconds inside the product.
+    function longint now_ps();
+      real now;
+      now = $realtime;
+      return longint'(now * 1000.0);
+    endfunction
+
+    task expect_stash_high(bit value, string what);
+      logic [31:0] word;
+      reg_read_word(REG_STATUS, word);
+      if (word[12] !== value)
+        fail($sformatf("stash high, %s: STATUS bit 12 reads %b, expected %b", what, word[12], value));
+      model.stash_high = word[12];
+      model.stash_high_open = 1'b0;
+    endtask
+
+    task expect_stash_count(int count, string what);
+      logic [31:0] word;
+      reg_read_word(REG_COUNTS, word);
+      if (int'(word[19:16]) != count)
+        fail($sformatf("stash high, %s: COUNTS shows %0d stash entries, expected %0d", what, word[19:16], count));
+    endtask
+
+    // One insert of a region key, which the full region sends to the stash.
+    task stash_one_more(int count);
+      status_t status;
+      command(OP_INSERT, two_tail_entry(source, image.region_spare.pop_front()), status);
+      if (status.outcome != OUTCOME_STASHED || model.stash_count != count)
+        fail($sformatf("stash high: region insert %s with %0d stash entries, expected stashed with %0d",
+                       outcome_name(status.outcome), model.stash_count, count));
+    endtask
+
+    task delete_stash_entry(int count);
+      status_t status;
+      key_t    key;
+      bit      ok;
+      find_stash_entry(key, ok);
+      if (!ok) begin
+        fail("stash high: no stash entry found among the region keys");
+        return;
+      end
+      key_command(OP_DELETE, key, status);
+      if (status.outcome != OUTCOME_DELETED || model.stash_count != count)
+        fail($sformatf("stash high: delete of stash key %06h %s with %0d stash entries, expected %0d", key,
+                       outcome_name(status.outcome), model.stash_count, count));
+    endtask
+
+    // A register falling edge at the race's phase, the same in every trial to the picosecond, so
+    // that the access and the traffic change keep their core cycles from one trial to the next.
+    task race_edge();
+      longint phase;
+      int     waited;
+      if (race_phase < 0) begin
+        @(negedge bus.clk_core);
+        core_fall_ps = now_ps();
+        @(negedge bus.clk_core);
+        core_period_ps = now_ps() - core_fall_ps;
+      end
+      waited = 0;
+      forever begin
+        @(negedge bus.clk_reg);
+        phase = (now_ps() - core_fall_ps) % core_period_ps;
+        if (race_phase < 0 && phase >= core_period_ps / 4 && phase <= 3 * core_period_ps / 4)
+          race_phase = phase;
+        if (phase == race_phase)
+          return;
+        if (++waited > core_period_ps + 2) begin
+          fail($sformatf("stash high: no register edge %0d ps after a core edge", race_phase));
+          return;
+        end
+      end
+    endtask
+
+    // A stash key and the cycles of its find with searches off. The race's delete makes the same
+    // lookup, so its stash write moves with the find's cycles, and the starvation of each trial
+    // ends that much earlier against the first trial's find.
+    int race_find_cycles = -1;
+
+    task race_stash_key(output key_t found, output int cycles, output bit ok);
+      status_t status;
+      ok = 1'b0;
+      traffic = TRAFFIC_IDLE;
+      core_cycles(LATENCY + 2);
+      if (model.stash_keys.size() == 0)
+        foreach (model.key_list[i])
+          if (image.in_region(model.key_list[i]) && !model.places.exists(model.key_list[i]))
+            key_command(OP_FIND, model.key_list[i], status);
+      while (model.stash_keys.size() > 0) begin
+        key_t key = model.stash_keys[0];
+        key_command(OP_FIND, key, status);
+        if (!model.places.exists(key) || !model.places[key].in_stash) begin
+          model.forget_stash_key(key);
+          continue;
+        end
+        if (race_find_cycles < 0)
+          race_find_cycles = int'(status.cycles);
+        found = key;
+        cycles = int'(status.cycles);
+        ok = 1'b1;
+        return;
+      end
+    endtask
+
+    // A delete of a stash key that waits behind a starved delete's queued slot write, so that
+    // its stash write follows the end of the starvation by a fixed number of cycles. The access
+    // starts a fixed time after the reference edge, and the starvation ends starved cycles after
+    // it. Returns the data read, or STATUS after a write of 1 to bit 12.
+    task stash_race(bit write, int starved, output logic [31:0] word);
+      status_t status;
+      slot_t   operands;
+      key_t    key;
+      key_t    held;
+      bit      ok;
+      int      access;
+      int      find_cycles;
+      longint  command_req;
+      longint  command_ack;
+      word = '0;
+
+      // STASH KEY AND HELD DELETE
+      race_stash_key(key, find_cycles, ok);
+      if (!ok) begin
+        fail("stash high: no stash entry found among the region keys");
+        return;
+      end
+      starved -= find_cycles - race_find_cycles;
+      if (starved < 0)
+        fail($sformatf("stash high: find of %06h took %0d cycles, %0d more than the first", key, find_cycles,
+                       find_cycles - race_find_cycles));
+      traffic = TRAFFIC_RANDOM;
+      set_timeout(TIMEOUT_RESET);
+      keep_counts();
+      traffic = TRAFFIC_STARVE;
+      core_cycles(4 * LATENCY);
+      do
+        pick_in_tile(RACE_TILE, held);
+      while (image.in_region(held));
+      set_timeout(RACE_HOLD_LIMIT);
+      key_command(OP_DELETE, held, status);
+      expect_outcome(status, OUTCOME_TIMED_OUT, 1, "stash high, starved delete");
+      set_timeout(0);
+      operands = operand_shadow;
+      operands.key = key;
+      start_command(OP_DELETE, operands, command_req, command_ack);
+      core_cycles(2 * LATENCY);
+
+      // ACCESS AND END OF THE STARVATION
+      race_edge();
+      fork
+        begin
+          repeat (RACE_ACCESS_DELAY) @(negedge bus.clk_reg);
+          reg_access(write, write ? REG_STATUS : REG_COUNTS, 32'h0000_1000, word, access, 1'b1);
+          if (access != 0)
+            fail("stash high: the access of the race did not complete");
+        end
+        begin
+          repeat (starved) @(negedge bus.clk_core);
+          #(0.1);
+          traffic = TRAFFIC_IDLE;
+        end
+      join
+      if (write)
+        model.stash_high_open = 1'b1;
+      finish_command(OP_DELETE, operands, command_req, command_ack, status);
+      if (status.outcome != OUTCOME_DELETED || model.stash_count != STASH_HIGH_MARK - 1)
+        fail($sformatf("stash high: delete of stash key %06h behind a starved delete %s with %0d stash entries",
+                       key, outcome_name(status.outcome), model.stash_count));
+      if (write) begin
+        reg_read_word(REG_STATUS, word);
+        model.stash_high = word[12];
+        model.stash_high_open = 1'b0;
+      end
+
+      // BACK TO THE MARK
+      settle();
+      set_timeout(TIMEOUT_RESET);
+      insert_key(key, status);
+      if (status.outcome != OUTCOME_STASHED || model.stash_count != STASH_HIGH_MARK)
+        fail($sformatf("stash high: insert of %06h %s with %0d stash entries, expected stashed with %0d", key,
+                       outcome_name(status.outcome), model.stash_count, STASH_HIGH_MARK));
+    endtask
+
+    // WRITE OF 1 IN THE LAST CYCLE AT THE MARK
+    // The stash write that leaves the mark is moved a cycle at a time against a fixed access.
+    // COUNTS reads find the earliest release whose read still sees 10 entries, so that the
+    // access is taken in the last cycle at the mark. A write of 1 taken in that cycle must leave
+    // the bit set, and one taken a cycle later must clear it. This assumes that the register
+    // file takes a read and performs a write in the same core cycle when their requests rise
+    // at the same time.
+    task stash_high_race();
+      logic [31:0] word;
+      int          early;
+      int          late;
+      int          middle;
+      early = RACE_FIND_SPREAD;
+      late = RACE_SPAN - 1;
+      stash_race(1'b0, early, word);
+      if (int'(word[19:16]) != STASH_HIGH_MARK - 1)
+        fail($sformatf("stash high: COUNTS shows %0d stash entries with the stash write released early", word[19:16]));
+      stash_race(1'b0, late, word);
+      if (int'(word[19:16]) != STASH_HIGH_MARK)
+        fail($sformatf("stash high: COUNTS shows %0d stash entries with the stash write released late", word[19:16]));
+      while (late - early > 1) begin
+        middle = (early + late) / 2;
+        stash_race(1'b0, middle, word);
+        if (int'(word[19:16]) == STASH_HIGH_MARK)
+          late = middle;
+        else if (int'(word[19:16]) == STASH_HIGH_MARK - 1)
+          early = middle;
+        else begin
+          fail($sformatf("stash high: COUNTS shows %0d stash entries during the race", word[19:16]));
+          return;
+        end
+      end
+      $display("stash high race: last read at the mark with the release %0d cycles after the reference edge", late);
+
+      stash_race(1'b1, late, word);
+      if (word[12] !== 1'b1)
+        fail("stash high, write of 1 in the last cycle with 10 stash entries: STATUS bit 12 reads 0, expected 1");
+      stash_race(1'b1, early, word);
+      if (word[12] !== 1'b0)
+        fail("stash high, write of 1 in the first cycle with 9 stash entries: STATUS bit 12 reads 1, expected 0");
+    endtask
+
+    task test_stash_high();
+      status_t     status;
+      slot_t       operands;
+      logic [31:0] word;
+      int          access;
+      longint      command_req;
+      longint      command_ack;
+      void'(image.fill_region(4, source));
+      image.fill_random(TABLE_ENTRIES / 2, source);
+      preload();
+      set_enable(1'b1);
+      traffic = TRAFFIC_RANDOM;
+
+      // EMPTY STASH
+      reg_write_word(REG_STATUS, 32'h0000_1000);
+      expect_stash_high(1'b0, "write of 1 with an empty stash");
+
+      // UP TO THE MARK
+      for (int count = 1; count < STASH_HIGH_MARK; count++)
+        stash_one_more(count);
+      expect_stash_count(9, "below the mark");
+      expect_stash_high(1'b0, "9 stash entries");
+      stash_one_more(STASH_HIGH_MARK);
+      expect_stash_high(1'b1, "10 stash entries");
+      reg_write_word(REG_STATUS, 32'h0000_1000);
+      expect_stash_high(1'b1, "write of 1 with 10 stash entries");
+      stash_one_more(11);
+      expect_stash_high(1'b1, "11 stash entries");
+
+      // DRAINED BELOW THE MARK
+      delete_stash_entry(10);
+      delete_stash_entry(9);
+      expect_stash_high(1'b1, "held with 9 stash entries");
+      reg_write_word(REG_STATUS, 32'hFFFF_EFFF);
+      expect_stash_high(1'b1, "write of 0 to bit 12 with 9 stash entries");
+      reg_write_word(REG_STATUS, 32'h0000_1000);
+      expect_stash_high(1'b0, "write of 1 with 9 stash entries");
+      reg_write_word(REG_STATUS, 32'h0000_1000);
+      expect_stash_high(1'b0, "second write of 1 with 9 stash entries");
+      stash_one_more(STASH_HIGH_MARK);
+      expect_stash_high(1'b1, "10 stash entries again");
+
+      // RACE AT THE MARK
+      // Region keys leave the starving set, because the inserts of the race move them out of
+      // the tile, and their searches would then leave free cycles.
+      starve_tile_full(RACE_TILE);
+      for (int i = starve_keys.size() - 1; i >= 0; i--)
+        if (image.in_region(starve_keys[i]))
+          starve_keys.delete(i);
+      stash_high_race();
+      traffic = TRAFFIC_RANDOM;
+      set_timeout(TIMEOUT_RESET);
+
+      // REGISTER RESET, CLEAR
+      reg_reset_pulse(REG_RESET_MIN, 1'b0);
+      expect_stash_high(1'b1, "after a register reset");
+      traffic = TRAFFIC_IDLE;
+      set_enable(1'b0);
+      key_command(OP_CLEAR, '0, status);
+      expect_stash_count(0, "after a clear");
+      expect_stash_high(1'b1, "held after a clear");
+
+      // CORE RESET UNDER TRAFFIC, FIRST ACCESS AFTER IT
+      set_enable(1'b1);
+      traffic = TRAFFIC_RANDOM;
+      operands = random_entry(source, absent_key());
+      start_command(OP_INSERT, operands, command_req, command_ack);
+      core_reset_pulse(CORE_RESET_MIN);
+      wait (bus.rst_core_n === 1'b1);
+      reg_access(1'b0, REG_STATUS, 32'h0, word, access, 1'b1);
+      if (access != 0 || word !== STATUS_RESET)
+        fail($sformatf("stash high, first read after a core reset: status %0d, STATUS %h, expected %h", access, word,
+                       STATUS_RESET));
+      reg_write_word(REG_STATUS, 32'h0000_1400);
+      expect_stash_high(1'b0, "write of 1 after a core reset");
+      traffic = TRAFFIC_IDLE;
+      core_cycles(LATENCY + 2);
+    endtask
+
     // Queue of one key repeated. Assignment patterns of keys are avoided, because under Verilator
     // 5.046 their elements kept stray bits above bit 23.
     function key_queue_t repeated(key_t key, int count);
@@ -4482,9 +4801,15 @@
         "workload": test_workload();
         "insert": test_insert();
         "stash": test_stash();
+        "stash_high": test_stash_high();
         "moves": test_moves();
         "cycle": test_cycle();
-        "registers": test_registers();
+        "registers": begin
+          test_registers();
+          core_reset_pulse(CORE_RESET_MIN);
+          image = new();
+          test_stash_high();
+        end
         "reset_core": begin
           test_reset_core();
           writes_after_core_reset();
diff -ru a/model/ecmp_model_pkg.sv b/model/ecmp_model_pkg.sv
--- a/model/ecmp_model_pkg.sv
+++ b/model/ecmp_model_pkg.sv
@@ -8,6 +8,7 @@
   localparam int MIN_STASH_DEPTH = 4;
   localparam int CLEAR_CYCLES = 256;                       // counter SRAM words, one cleared a cycle
   localparam logic [3:0] OUTCOME_TIMED_OUT = 4'd10;
+  localparam int STASH_HIGH_MARK = 10;                     // stash entries that set STATUS bit 12
 
   typedef logic [KEY_W-1:0] key_t;
   typedef key_t key_queue_t [$];
@@ -32,6 +33,7 @@
     logic                refused;
     logic                reset_seen;
     logic                second_copy;
+    logic                stash_high;
     logic [15:0]         cycles;
   } status_t;
 
@@ -50,6 +52,7 @@
     status.refused = word[9];
     status.reset_seen = word[10];
     status.second_copy = word[11];
+    status.stash_high = word[12];
     status.cycles = word[31:16];
     return status;
   endfunction
@@ -264,6 +267,8 @@
     bit        twice = 0;             // twice_key is stored in two places
     key_t      twice_key;
     bit        contents_unknown = 0;  // a clear timed out
+    bit        stash_high = 1'b0;     // expected STATUS bit 12
+    bit        stash_high_open = 0;   // a clearing write raced a stash write, either value holds
 
     function bit present(key_t key);
       return entries.exists(key);
@@ -321,6 +326,31 @@
       contents_unknown = 1'b0;
     endfunction
 
+    // STASH HIGH
+    // The stash changes by one entry a step, so between two commands it held at most the larger
+    // of the two counts that COUNTS showed. The bit may still read 0 just after the command
+    // whose stash write took the count to the mark, and reads 1 from the next read on.
+    function void clear_stash_high();
+      stash_high = stash_count >= STASH_HIGH_MARK;
+      stash_high_open = 1'b0;
+    endfunction
+
+    function string check_stash_high(logic seen, int new_stash);
+      string problem;
+      int    most;
+      problem = "";
+      most = new_stash > stash_count ? new_stash : stash_count;
+      if (!stash_high_open && stash_high && seen !== 1'b1)
+        problem = $sformatf(" STATUS bit 12 is %b after the stash held %0d entries or more;", seen, STASH_HIGH_MARK);
+      else if (!stash_high_open && !stash_high && seen !== 1'b0 && most < STASH_HIGH_MARK)
+        problem = $sformatf(" STATUS bit 12 is %b with at most %0d stash entries since it was cleared;", seen, most);
+      if (new_stash >= STASH_HIGH_MARK) begin
+        stash_high = 1'b1;
+        stash_high_open = 1'b0;
+      end
+      return problem;
+    endfunction
+
     // Relocations leave the bench without the places of the moved entries.
     function void forget_places();
       places.delete();
@@ -545,7 +575,7 @@
       int room;
       key = operands.key;
       was_present = entries.exists(key);
-      problem = "";
+      problem = check_stash_high(status.stash_high, new_stash);
       moved_back = 0;
       pending.delete(key);
       room = (op == OP_INSERT && !was_present) ? candidate_has_room(key) : -1;
@@ -553,8 +583,8 @@
       // TIME-OUT
       if (status.outcome == OUTCOME_TIMED_OUT) begin
         if (!progress_read)
-          return " timed out where no time-out was expected;";
-        problem = finish_timed_out(op, operands, status, location, new_table, new_stash, progress);
+          return {problem, " timed out where no time-out was expected;"};
+        problem = {problem, finish_timed_out(op, operands, status, location, new_table, new_stash, progress)};
         if (status.busy)
           problem = {problem, " busy is still set;"};
         table_count = new_table;
