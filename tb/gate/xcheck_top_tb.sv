// Four-state reset run of the top netlist: from all X, through both resets, to idle keys and register reads.
`timescale 1ns/1ps

module xcheck_top_tb;
  import xcheck_pkg::*;

  localparam realtime CORE_PERIOD = 0.909;
  localparam realtime REG_PERIOD = 4.0;
  localparam realtime REG_PHASE = 1.3;    // clk_reg is asynchronous, so its edges fall between core edges

  // Minimum reset lengths, ECMP classifier interface, section Resets.
  localparam int CORE_RESET_CORE_CYCLES = 32;
  localparam int CORE_RESET_REG_CYCLES = 4;
  localparam int REG_RESET_REG_CYCLES = 4;
  localparam int REG_RESET_CORE_CYCLES = 8;

  // The core leaves reset three core cycles after the release, and the register side
  // takes a request in the first register cycle after its release.
  localparam int CORE_SETTLE_CYCLES = 3;
  localparam int REG_SETTLE_CYCLES = 1;

  localparam int IDLE_CYCLES = 400;
  localparam int ACK_LIMIT = 64;          // register cycles; an access takes about 8

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  int   core_edges = 0;
  int   reg_edges = 0;

  always begin
    #0.455 clk_core = 1'b1;
    #0.454 clk_core = 1'b0;
  end

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_reg) reg_edges++;

  // DEVICE
  // Keys are idle and known. The scan inputs are unknown, because with scan_en at 0 they must
  // not reach any other output.
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  logic        res0_valid, res0_hit, res1_valid, res1_hit;
  logic [9:0]  res0_group, res1_group;
  logic [7:0]  res0_tag, res1_tag;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [3:0]  scan_out;

  ecmp_classifier dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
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
    .res0_valid    (res0_valid),
    .res0_hit      (res0_hit),
    .res0_group    (res0_group),
    .res0_tag      (res0_tag),
    .res1_valid    (res1_valid),
    .res1_hit      (res1_hit),
    .res1_group    (res1_group),
    .res1_tag      (res1_tag),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_in       (4'bxxxx),
    .scan_out      (scan_out)
  );

  // MONITORS
  logic core_check = 1'b0;
  logic reg_check = 1'b0;
  logic read_check;

  assign read_check = reg_check && reg_ack === 1'b1;

  xcheck_port #("res0_valid", 1)  u_res0_valid (clk_core, core_check, res0_valid);
  xcheck_port #("res0_hit", 1)    u_res0_hit (clk_core, core_check, res0_hit);
  xcheck_port #("res0_group", 10) u_res0_group (clk_core, core_check, res0_group);
  xcheck_port #("res0_tag", 8)    u_res0_tag (clk_core, core_check, res0_tag);
  xcheck_port #("res1_valid", 1)  u_res1_valid (clk_core, core_check, res1_valid);
  xcheck_port #("res1_hit", 1)    u_res1_hit (clk_core, core_check, res1_hit);
  xcheck_port #("res1_group", 10) u_res1_group (clk_core, core_check, res1_group);
  xcheck_port #("res1_tag", 8)    u_res1_tag (clk_core, core_check, res1_tag);
  xcheck_port #("reg_ack", 1)     u_reg_ack (clk_reg, reg_check, reg_ack);
  xcheck_port #("reg_rdata", 32)  u_reg_rdata (clk_reg, read_check, reg_rdata);
  xcheck_port #("scan_out", 4)    u_scan_out (clk_core, core_check, scan_out);

  // RESETS
  // Both resets are asserted from time zero and released at a falling edge of their own
  // clock once both clocks have given the minimum number of edges.
  realtime core_release;
  realtime reg_release;

  initial begin
    fork
      begin
        wait (core_edges >= CORE_RESET_CORE_CYCLES && reg_edges >= CORE_RESET_REG_CYCLES);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_release = $realtime;
        repeat (CORE_SETTLE_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        core_check = 1'b1;
      end
      begin
        wait (reg_edges >= REG_RESET_REG_CYCLES && core_edges >= REG_RESET_CORE_CYCLES);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
        reg_release = $realtime;
        repeat (REG_SETTLE_CYCLES) @(posedge clk_reg);
        @(negedge clk_reg);
        reg_check = 1'b1;
      end
    join
  end

  // REGISTER READS
  // Four-phase handshake of the ECMP classifier interface, section Register port. Every read
  // must be acknowledged and return the register's reset value.
  typedef struct {
    logic [7:0]  address;
    logic [31:0] value;
  } read_t;

  localparam read_t READS [11] = '{
    '{8'h00, 32'h0}, '{8'h01, 32'h0}, '{8'h02, 32'h0}, '{8'h03, 32'h0}, '{8'h04, 32'h0}, '{8'h05, 32'h0},
    '{8'h06, 32'h0}, '{8'h07, 32'h400}, '{8'h08, 32'h0}, '{8'h09, 32'h0}, '{8'h5a, 32'h0}};

  int read_faults = 0;
  int reads_done = 0;

  task automatic read_register(read_t read);
    int waited = 0;

    @(negedge clk_reg);
    reg_addr = read.address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b1) begin
      $display("xcheck: read of 0x%02h: no acknowledge in %0d register cycles", read.address, ACK_LIMIT);
      read_faults++;
    end else if (reg_rdata !== read.value) begin
      $display("xcheck: read of 0x%02h: returned 0x%08h, reset value 0x%08h", read.address, reg_rdata, read.value);
      read_faults++;
    end

    @(negedge clk_reg);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b0) begin
      $display("xcheck: read of 0x%02h: acknowledge still high %0d register cycles after the request fell",
               read.address, ACK_LIMIT);
      read_faults++;
    end
    reads_done++;
  endtask

  // SEQUENCE
  initial begin
    int failing;

    $display("xcheck: ecmp_classifier from all X, rst_core_n low for %0d core and %0d register cycles, rst_reg_n for %0d register and %0d core cycles",
             CORE_RESET_CORE_CYCLES, CORE_RESET_REG_CYCLES, REG_RESET_REG_CYCLES, REG_RESET_CORE_CYCLES);
    wait (core_check && reg_check);
    repeat (IDLE_CYCLES) @(posedge clk_core);

    foreach (READS[i])
      read_register(READS[i]);
    repeat (20) @(posedge clk_core);
    @(negedge clk_core);
    core_check = 1'b0;
    reg_check = 1'b0;

    failing = report_group("result port 0", '{u_res0_valid.result, u_res0_hit.result, u_res0_group.result,
      u_res0_tag.result}, "core", core_release, CORE_PERIOD);
    failing += report_group("result port 1", '{u_res1_valid.result, u_res1_hit.result, u_res1_group.result,
      u_res1_tag.result}, "core", core_release, CORE_PERIOD);
    failing += report_group("register acknowledge", '{u_reg_ack.result}, "register", reg_release, REG_PERIOD);
    failing += report_group("register read data while acknowledged", '{u_reg_rdata.result}, "register",
      reg_release, REG_PERIOD);
    void'(report_group("scan with scan_en at 0 and scan_in unknown", '{u_scan_out.result}, "core", core_release,
                       CORE_PERIOD, 0));
    $display("xcheck: register reads: %0d of %0d acknowledged with their reset values", reads_done - read_faults,
             $size(READS));

    if (failing == 0 && read_faults == 0 && reads_done == $size(READS)) begin
      $display("xcheck: PASS ecmp_classifier: results and register port known after both releases, %0d idle core cycles and %0d reads",
               IDLE_CYCLES, reads_done);
    end else begin
      $display("xcheck: FAIL ecmp_classifier: %0d outputs unknown, %0d read faults", failing, read_faults);
      $error("unknown outputs or failed reads");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(10us);
    $display("xcheck: FAIL ecmp_classifier: the run did not end within 10 us");
    $fatal(1);
  end

endmodule
