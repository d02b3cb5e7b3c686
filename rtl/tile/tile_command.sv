// Runs the queued commands one at a time on the SRAMs, in cycles that no search takes.
module tile_command
  import ecmp_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // QUEUE HEAD
  input  logic                          head_valid,
  input  logic [2:0]                    head_op,
  input  logic [BUCKET_W-1:0]           head_bucket,
  input  logic [1:0]                    head_slot,
  input  logic [SLOT_W-1:0]             head_data,
  output logic                          pop,

  // FREE CYCLES OF THE PORT COPIES
  input  logic [1:0]                    bucket_free,
  input  logic [1:0]                    bitmap_free,

  // BUCKET COPIES
  output logic [1:0]                    bucket_enable_a,
  output logic [1:0]                    bucket_enable_b,
  output logic [1:0]                    bucket_write,
  output logic [1:0][BUCKET_W-1:0]      bucket_address,
  output logic [255:0]                  bucket_write_data,
  input  logic [1:0][255:0]             bucket_a_read_data,
  input  logic [1:0][255:0]             bucket_b_read_data,

  // BITMAP COPIES
  output logic [1:0]                    bitmap_write,
  output logic [1:0][BLOCK_W-1:0]       bitmap_address,
  output logic [63:0]                   bitmap_write_data,

  // COUNTER SRAM
  output logic                          counter_enable,
  output logic                          counter_write,
  output logic [7:0]                    counter_address,
  output logic [127:0]                  counter_write_data,
  input  logic [127:0]                  counter_read_data,

  // RESPONSE
  input  logic                          response_busy,
  output logic                          response_load,
  output logic [SLOT_W-1:0]             response_data
);

  typedef enum logic [3:0] {
    IDLE,
    READ,               // read the bucket word from the first free copy
    CAPTURE,            // take the word into the response or the write buffer
    WRITE_BUCKET,       // write both copies, each in a free cycle
    COUNT_READ_LOW,
    COUNT_READ_HIGH,
    COUNT_CAPTURE,
    COUNT_SELECT,       // take the counter of position 0
    COUNT_UPDATE,       // write back positions 0, 1 and 2, taking the next one alongside
    COUNT_WRITE_LOW,
    COUNT_WRITE_HIGH,
    WRITE_BITMAP,       // finish the bitmap writes begun with the counter writes
    CLEAR,              // zero every word of every SRAM
    RESPOND             // an unknown operation, answered without work
  } state_t;

  state_t              state;
  state_t              state_next;
  logic                start;
  logic                is_clear;
  bloom_t              head_bloom;
  logic [2:0]          command_op;          // copied from the head at the start
  logic [1:0]          command_slot;
  logic [BITPOS_W-1:0] update_positions [4];  // write at 0, select at 1
  logic                uses_a;
  logic                uses_b;
  logic                read_copy;
  logic [1:0]          update_step;
  logic [1:0]          bucket_done;
  logic [1:0]          bitmap_done;
  logic                counter_done;
  logic [1:0]          bucket_grant;
  logic [1:0]          bitmap_grant;
  logic                counter_grant;
  logic [1:0]          bucket_finish;
  logic [1:0]          bitmap_finish;
  logic                counter_finish;
  logic                read_grant;
  logic                read_copy_now;
  logic                clearing;
  logic                finished;

  assign start = (state == IDLE) && head_valid;
  assign is_clear = head_op == CMD_CLEAR;
  assign head_bloom = bloom_t'(head_data[BLOOM_W-1:0]);
  assign clearing = state == CLEAR;

  // RUNNING COMMAND
  // The fields that steer wide selects are copied out of the queue when the command
  // starts, which keeps the queue's read mux off those paths.
  always_ff @(posedge clk) begin
    if (start) begin
      command_op <= head_op;
      command_slot <= head_slot;
      update_positions[1] <= head_bloom.pos0;
      update_positions[2] <= head_bloom.pos1;
      update_positions[3] <= head_bloom.pos2;
    end else if (state inside {COUNT_SELECT, COUNT_UPDATE}) begin
      update_positions[0] <= update_positions[1];
      update_positions[1] <= update_positions[2];
      update_positions[2] <= update_positions[3];
    end
  end

  // SRAM A holds slots 0 and 1, SRAM B slots 2 and 3
  assign uses_a = clearing || (command_op == CMD_READ_KEYS) || !command_slot[1];
  assign uses_b = clearing || (command_op == CMD_READ_KEYS) || command_slot[1];

  // GRANTS
  // A read answered straight into the response register waits until that register is
  // empty, so that a held response is never written over.
  assign read_grant = (state == READ)
                   && (bucket_free != 2'b00)
                   && ((command_op == CMD_WRITE_SLOT) || !response_busy);
  assign read_copy_now = !bucket_free[0];

  assign bucket_grant = ((state == WRITE_BUCKET) || clearing) ? (bucket_free & ~bucket_done) : 2'b00;
  assign bitmap_grant = (state inside {COUNT_WRITE_LOW, COUNT_WRITE_HIGH, WRITE_BITMAP, CLEAR})
                      ? (bitmap_free & ~bitmap_done)
                      : 2'b00;
  assign counter_grant = clearing && !counter_done;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      bucket_finish[p] = bucket_grant[p] && (!clearing || (bucket_address[p] == '1));
      bitmap_finish[p] = bitmap_grant[p] && (!clearing || (bitmap_address[p] == '1));
    end
  end

  assign counter_finish = counter_grant && (counter_address == '1);

  // SRAM CONTROLS
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      bucket_enable_a[p] = uses_a && (bucket_grant[p] || (read_grant && (read_copy_now == p[0])));
      bucket_enable_b[p] = uses_b && (bucket_grant[p] || (read_grant && (read_copy_now == p[0])));
    end
  end

  assign bucket_write = bucket_grant;
  assign bitmap_write = bitmap_grant;
  assign counter_enable = counter_grant
                       || (state inside {COUNT_READ_LOW, COUNT_READ_HIGH, COUNT_WRITE_LOW, COUNT_WRITE_HIGH});
  assign counter_write = counter_grant || (state inside {COUNT_WRITE_LOW, COUNT_WRITE_HIGH});

  // STATE
  // The write states end on the registered done flags, one cycle after the last write,
  // so that no grant reaches the state register. They answer in that same cycle.
  always_comb begin
    case (state)
      WRITE_BUCKET: finished = bucket_done == 2'b11;
      WRITE_BITMAP: finished = bitmap_done == 2'b11;
      CLEAR: finished = (bucket_done == 2'b11) && (bitmap_done == 2'b11) && counter_done;
      RESPOND: finished = 1'b1;
      default: finished = 1'b0;
    endcase
  end

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (head_valid) begin
          case (head_op)
            CMD_READ_SLOT,
            CMD_READ_KEYS,
            CMD_WRITE_SLOT: state_next = READ;
            CMD_COUNT_INC,
            CMD_COUNT_DEC: state_next = COUNT_READ_LOW;
            CMD_CLEAR: state_next = CLEAR;
            default: state_next = RESPOND;
          endcase
        end
      end
      READ: begin
        if (read_grant)
          state_next = CAPTURE;
      end
      CAPTURE: begin
        if (command_op == CMD_WRITE_SLOT)
          state_next = WRITE_BUCKET;
        else
          state_next = IDLE;
      end
      WRITE_BUCKET,
      WRITE_BITMAP,
      CLEAR,
      RESPOND: begin
        if (finished && !response_busy)
          state_next = IDLE;
      end
      COUNT_READ_LOW: state_next = COUNT_READ_HIGH;
      COUNT_READ_HIGH: state_next = COUNT_CAPTURE;
      COUNT_CAPTURE: state_next = COUNT_SELECT;
      COUNT_SELECT: state_next = COUNT_UPDATE;
      COUNT_UPDATE: begin
        if (update_step == 2'd2)
          state_next = COUNT_WRITE_LOW;
      end
      COUNT_WRITE_LOW: state_next = COUNT_WRITE_HIGH;
      COUNT_WRITE_HIGH: state_next = WRITE_BITMAP;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset)
      state <= IDLE;
    else
      state <= state_next;
  end

  // PROGRESS
  always_ff @(posedge clk) begin
    if (reset) begin
      bucket_done <= '0;
      bitmap_done <= '0;
      counter_done <= 1'b0;
    end else if (start) begin
      bucket_done <= '0;
      bitmap_done <= '0;
      counter_done <= 1'b0;
    end else begin
      bucket_done <= bucket_done | bucket_finish;
      bitmap_done <= bitmap_done | bitmap_finish;
      counter_done <= counter_done || counter_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant)
      read_copy <= read_copy_now;
  end

  always_ff @(posedge clk) begin
    if (state == COUNT_UPDATE)
      update_step <= update_step + 1'b1;
    else
      update_step <= '0;
  end

  // ADDRESSES
  // A clear walks every address, each SRAM in its own free cycles. The counter words of
  // a block are {block, 0} and {block, 1}.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (start)
        bucket_address[p] <= is_clear ? '0 : head_bucket;
      else if (clearing && bucket_grant[p])
        bucket_address[p] <= bucket_address[p] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (start)
        bitmap_address[p] <= is_clear ? '0 : head_bloom.block;
      else if (clearing && bitmap_grant[p])
        bitmap_address[p] <= bitmap_address[p] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      counter_address <= is_clear ? '0 : {head_bloom.block, 1'b0};
    else if (counter_grant)
      counter_address <= counter_address + 1'b1;
    else if (counter_enable)
      counter_address[0] <= !counter_address[0];
  end

  // READ WORD
  // The SRAM outputs are read only in the cycle after this unit's own read.
  logic [255:0] read_word_a;
  logic [255:0] read_word_b;
  logic [255:0] read_word;
  slot_t [SLOTS_PER_BUCKET-1:0] read_slots;
  logic [SLOT_W-1:0] read_keys;

  assign read_word_a = bucket_a_read_data[read_copy];
  assign read_word_b = bucket_b_read_data[read_copy];
  assign read_word = command_slot[1] ? read_word_b : read_word_a;
  assign read_slots = {read_word_b, read_word_a};

  always_comb begin
    read_keys = '0;
    for (int s = 0; s < SLOTS_PER_BUCKET; s++)
      read_keys[25*s +: 25] = {read_slots[s].valid, read_slots[s].key};
  end

  // WRITE BUFFER
  // One 256-bit buffer holds the merged bucket word, then the two counter words of a
  // block, and is zero during a clear. Every SRAM takes its write data from it.
  logic         work_clk;
  logic         work_load;
  logic [255:0] work;
  logic [255:0] work_next;
  logic [BITPOS_W-1:0] update_position;
  logic [3:0]   counter_old;
  logic [3:0]   counter_new;

  assign update_position = update_positions[0];

  // COUNTER UPDATE
  // An increment stops at 15. A decrement leaves 0 alone, and 15 too, because a
  // saturated counter no longer knows how many entries it counts. A counter is taken
  // one cycle before it is written back, which keeps the 64-way select apart from the
  // write decode. A position equal to the one being written takes the new value.
  logic [3:0] counter_selected;

  always_comb begin
    if ((state == COUNT_UPDATE) && (update_positions[1] == update_positions[0]))
      counter_selected = counter_new;
    else
      counter_selected = work[{update_positions[1], 2'b00} +: 4];
  end

  always_ff @(posedge clk) begin
    if (state inside {COUNT_SELECT, COUNT_UPDATE})
      counter_old <= counter_selected;
  end

  always_comb begin
    if (command_op == CMD_COUNT_INC)
      counter_new = (counter_old == 4'd15) ? counter_old : counter_old + 4'd1;
    else
      counter_new = ((counter_old == 4'd0) || (counter_old == 4'd15)) ? counter_old : counter_old - 4'd1;
  end

  always_comb begin
    work_next = work;
    case (state)
      IDLE: work_next = '0;
      CAPTURE: begin
        if (command_slot[0])
          work_next = {head_data, read_word[127:0]};
        else
          work_next = {read_word[255:128], head_data};
      end
      COUNT_READ_HIGH,
      COUNT_CAPTURE: work_next = {counter_read_data, work[255:128]};
      COUNT_UPDATE: begin
        // A decode, not an indexed part-select write: Yosys writes that as a select at a
        // negative offset, which Verilator reads as offset zero.
        for (int i = 0; i < 64; i++)
          if (update_position == BITPOS_W'(i))
            work_next[4*i +: 4] = counter_new;
      end
      default: work_next = work;
    endcase
  end

  assign work_load = (start && is_clear)
                  || ((state == CAPTURE) && (command_op == CMD_WRITE_SLOT))
                  || (state inside {COUNT_READ_HIGH, COUNT_CAPTURE, COUNT_UPDATE});

  clock_gate u_gate_work (
    .clk         (clk),
    .enable      (work_load),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    work <= work_next;
  end

  assign bucket_write_data = work;
  assign counter_write_data = counter_address[0] ? work[255:128] : work[127:0];

  for (genvar i = 0; i < 64; i++) begin : gen_bitmap_bit
    assign bitmap_write_data[i] = |work[4*i +: 4];
  end

  // RESPONSE
  // Reads answer with the slot, or with the four valid bits and keys. Every other command
  // answers with zero data once its writes are done.
  assign response_load = ((state == CAPTURE) && (command_op != CMD_WRITE_SLOT)) || (finished && !response_busy);
  assign pop = response_load;

  always_comb begin
    if (state != CAPTURE)
      response_data = '0;
    else if (command_op == CMD_READ_KEYS)
      response_data = read_keys;
    else if (command_slot[0])
      response_data = read_word[255:128];
    else
      response_data = read_word[127:0];
  end

endmodule
