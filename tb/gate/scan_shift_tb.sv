// Shifts a flush, a random burst and a drain through the four scan chains of a netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam realtime PERIOD = 10.0;    // tester shift clock, 100 MHz

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // DEVICE
  // Both clocks run from the shift clock in phase, and the resets are held asserted:
  // the scan flops have no reset pin, so only the reset synchronizers stop.
`ifdef GATE_TOP
  ecmp_classifier dut (
    .clk_core      (shift_clock),
    .rst_core_n    (1'b0),
    .key0_valid    (1'b0),
    .key0_exact    ('0),
    .key0_src_port ('0),
    .key0_dst_port ('0),
    .key0_tag      ('0),
    .key1_valid    (1'b0),
    .key1_exact    ('0),
    .key1_src_port ('0),
    .key1_dst_port ('0),
    .key1_tag      ('0),
    .res0_valid    (),
    .res0_hit      (),
    .res0_group    (),
    .res0_tag      (),
    .res1_valid    (),
    .res1_hit      (),
    .res1_group    (),
    .res1_tag      (),
    .clk_reg       (shift_clock),
    .rst_reg_n     (1'b0),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .reg_ack       (),
    .reg_rdata     (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  bank_tile dut (
    .clk_core         (shift_clock),
    .core_reset       (1'b1),
    .tile_id          (3'd0),
    .key0_in_valid    (1'b0),
    .key0_in_search   (1'b0),
    .key0_in_exact    ('0),
    .key0_in_src_port ('0),
    .key0_in_dst_port ('0),
    .key0_in_tag      ('0),
    .key0_out_valid   (),
    .key0_out_search  (),
    .key0_out_exact   (),
    .key0_out_src_port(),
    .key0_out_dst_port(),
    .key0_out_tag     (),
    .res0_in_hit      (1'b0),
    .res0_in_group    ('0),
    .res0_out_hit     (),
    .res0_out_group   (),
    .key1_in_valid    (1'b0),
    .key1_in_search   (1'b0),
    .key1_in_exact    ('0),
    .key1_in_src_port ('0),
    .key1_in_dst_port ('0),
    .key1_in_tag      ('0),
    .key1_out_valid   (),
    .key1_out_search  (),
    .key1_out_exact   (),
    .key1_out_src_port(),
    .key1_out_dst_port(),
    .key1_out_tag     (),
    .res1_in_hit      (1'b0),
    .res1_in_group    ('0),
    .res1_out_hit     (),
    .res1_out_group   (),
    .cmd_in_valid     (1'b0),
    .cmd_in_op        ('0),
    .cmd_in_tile      ('0),
    .cmd_in_addr      ('0),
    .cmd_in_slot      ('0),
    .cmd_in_data      ('0),
    .cmd_out_valid    (),
    .cmd_out_op       (),
    .cmd_out_tile     (),
    .cmd_out_addr     (),
    .cmd_out_slot     (),
    .cmd_out_data     (),
    .rsp_in_valid     (1'b0),
    .rsp_in_tile      ('0),
    .rsp_in_data      ('0),
    .rsp_out_valid    (),
    .rsp_out_tile     (),
    .rsp_out_data     (),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  // PATTERN
  // Zeros longer than the longest chain, then a burst that opens with a one so that its
  // arrival marks the chain length, then zeros until the burst has left every chain.
  int unsigned flush_cycles;
  int unsigned burst_cycles;
  int unsigned drain_cycles;
  int unsigned seed;
  int unsigned total_cycles;

  logic [CHAINS-1:0] applied [];
  logic [CHAINS-1:0] observed [];

  function automatic logic burst_bit(int position, ref int unsigned state);
    if (position == 0)
      return 1'b1;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[7];
  endfunction

  initial begin
    int unsigned state;

    if (!$value$plusargs("flush=%d", flush_cycles) || !$value$plusargs("burst=%d", burst_cycles) ||
        !$value$plusargs("drain=%d", drain_cycles)) begin
      $display("scan shift: FAIL +flush, +burst and +drain must be given");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    total_cycles = flush_cycles + burst_cycles + drain_cycles;
    applied = new[total_cycles];
    observed = new[total_cycles];

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = seed * 2654435761 + chain + 1;
      for (int cycle = 0; cycle < total_cycles; cycle++) begin
        if (cycle >= flush_cycles && cycle < flush_cycles + burst_cycles)
          applied[cycle][chain] = burst_bit(cycle - flush_cycles, state);
        else
          applied[cycle][chain] = 1'b0;
      end
    end

    // SHIFT
    // The input changes and the output is sampled at the falling edge, half a period away
    // from the capturing edge.
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge shift_clock);
      observed[cycle] = scan_out;
      scan_in = applied[cycle];
    end

    report();
    $finish;
  end

  // MEASUREMENT
  // A bit applied at falling edge t is captured by the first flop at the next rising edge
  // and is seen on scan_out at falling edge t + length.
  task automatic report();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unknown = 0;
      int first_unknown = -1;
      int arrival = -1;
      int length;
      logic flushed;
      logic inverting;
      int matched = 0;

      for (int cycle = flush_cycles; cycle < total_cycles; cycle++) begin
        if ($isunknown(observed[cycle][chain])) begin
          unknown++;
          if (first_unknown < 0)
            first_unknown = cycle - flush_cycles;
        end
      end

      flushed = observed[flush_cycles][chain];
      if (!$isunknown(flushed)) begin
        for (int cycle = flush_cycles + 1; cycle < total_cycles; cycle++) begin
          if (observed[cycle][chain] === ~flushed) begin
            arrival = cycle;
            break;
          end
        end
      end

      if (arrival < 0) begin
        $display("scan shift: chain %0d no_arrival cycles %0d unknown %0d first_unknown %0d",
                 chain, total_cycles - flush_cycles, unknown, first_unknown);
        continue;
      end

      length = arrival - flush_cycles;
      inverting = observed[arrival][chain] !== applied[flush_cycles][chain];
      for (int position = 0; position < burst_cycles; position++) begin
        int cycle = flush_cycles + position;
        if (cycle + length < total_cycles && observed[cycle + length][chain] === (applied[cycle][chain] ^ inverting))
          matched++;
      end
      $display("scan shift: chain %0d length %0d %s bits %0d of %0d unknown %0d first_unknown %0d",
               chain, length, inverting ? "inverting" : "non-inverting", matched, burst_cycles,
               unknown, first_unknown);
    end
    $display("scan shift: done %0d cycles at %0.1f ns", total_cycles, PERIOD);
  endtask

endmodule
