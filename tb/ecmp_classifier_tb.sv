// Self-checking top-level testbench of the ECMP classifier against the reference model.
module ecmp_classifier_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ecmp_bench_pkg::*;

  ecmp_bench_if bus ();
  ecmp_bench    bench;
  wire  [3:0]   scan_out;
  string        test_name = "workload";
  int unsigned  seed = 1;
  real          core_period = 0.909;

  // CLOCKS
  // Every input is set at time zero, because gate-level runs start the bench's variables at random.
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", core_period));
    high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    bus.clk_core = 1'b0;
    bus.rst_core_n = 1'b0;
    bus.rst_reg_n = 1'b0;
    bus.reg_req = 1'b0;
    bus.reg_write = 1'b0;
    bus.reg_addr = '0;
    bus.reg_wdata = '0;
    for (int p = 0; p < 2; p++) begin
      bus.key_valid[p] = 1'b0;
      bus.key_exact[p] = '0;
      bus.key_src[p] = '0;
      bus.key_dst[p] = '0;
      bus.key_tag[p] = '0;
    end
    forever begin
      #(high) bus.clk_core = 1'b1;
      #(core_period - high) bus.clk_core = 1'b0;
    end
  end

  // The register clock starts out of phase with the core clock, and the two drift.
  initial begin
    bus.clk_reg = 1'b0;
    #(1.3);
    forever begin
      #(REG_PERIOD / 2.0) bus.clk_reg = 1'b1;
      #(REG_PERIOD / 2.0) bus.clk_reg = 1'b0;
    end
  end

  // DESIGN
  ecmp_classifier dut (
    .clk_core       (bus.clk_core),
    .rst_core_n     (bus.rst_core_n),
    .key0_valid     (bus.key_valid[0]),
    .key0_exact     (bus.key_exact[0]),
    .key0_src_port  (bus.key_src[0]),
    .key0_dst_port  (bus.key_dst[0]),
    .key0_tag       (bus.key_tag[0]),
    .key1_valid     (bus.key_valid[1]),
    .key1_exact     (bus.key_exact[1]),
    .key1_src_port  (bus.key_src[1]),
    .key1_dst_port  (bus.key_dst[1]),
    .key1_tag       (bus.key_tag[1]),
    .res0_valid     (bus.res_valid[0]),
    .res0_hit       (bus.res_hit[0]),
    .res0_group     (bus.res_group[0]),
    .res0_tag       (bus.res_tag[0]),
    .res1_valid     (bus.res_valid[1]),
    .res1_hit       (bus.res_hit[1]),
    .res1_group     (bus.res_group[1]),
    .res1_tag       (bus.res_tag[1]),
    .clk_reg        (bus.clk_reg),
    .rst_reg_n      (bus.rst_reg_n),
    .reg_req        (bus.reg_req),
    .reg_write      (bus.reg_write),
    .reg_addr       (bus.reg_addr),
    .reg_wdata      (bus.reg_wdata),
    .reg_ack        (bus.reg_ack),
    .reg_rdata      (bus.reg_rdata),
    .scan_en        (1'b0),
    .scan_in        (4'h0),
    .scan_out       (scan_out)
  );

  // DESIGN ASSERTIONS
  // They are held off until the first core reset has been released, because from a random
  // start state the design's registers hold anything until the synchronized reset arrives.
  initial begin
    $assertoff(0, dut);
    @(posedge bus.rst_core_n);
    $asserton(0, dut);
  end

  // TEST
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    $display("test %s, seed %0d, core period %.3f ns", test_name, seed, core_period);
    bench = new(bus, test_name, seed, core_period);
    bench.run();
  end

  always @(negedge bus.clk_core)
    if (bench != null)
      bench.core_edge();

  always @(negedge bus.clk_reg)
    if (bench != null)
      bench.reg_cycle++;

  // WATCHDOG
  initial begin
    #(1_000_000.0);
    bench.fail("watchdog: the test did not end within 1 ms");
    bench.finish_run();
  end

endmodule
