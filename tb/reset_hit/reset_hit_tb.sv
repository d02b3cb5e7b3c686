// Core reset under a key flood, with the tile search ports of a hand mutant, traced cycle by cycle.
module reset_hit_tb;

  localparam logic [23:0] KEY = '1;        // matches every slot of an all-ones image
  localparam int RESET_CYCLES = 40;
  localparam int TRACE_CYCLES = 24;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        key_valid = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        res0_valid;
  logic        res0_hit;
  logic        res1_valid;
  logic        res1_hit;

  always #0.5 clk_core = !clk_core;
  always #2 clk_reg = !clk_reg;

  ecmp_classifier dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .key0_valid    (key_valid),
    .key0_exact    (KEY),
    .key0_src_port (16'hffff),
    .key0_dst_port (16'hffff),
    .key0_tag      (8'd0),
    .key1_valid    (key_valid),
    .key1_exact    (KEY),
    .key1_src_port (16'hffff),
    .key1_dst_port (16'hffff),
    .key1_tag      (8'd1),
    .res0_valid    (res0_valid),
    .res0_hit      (res0_hit),
    .res0_group    (),
    .res0_tag      (),
    .res1_valid    (res1_valid),
    .res1_hit      (res1_hit),
    .res1_group    (),
    .res1_tag      (),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .reg_req       (reg_req),
    .reg_write     (1'b1),
    .reg_addr      (8'h00),
    .reg_wdata     (32'd1),
    .reg_ack       (reg_ack),
    .reg_rdata     (),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      ()
  );

  // TILE HITS
  logic [7:0] hit0;
  logic [7:0] hit1;

  for (genvar t = 0; t < 8; t++) begin : gen_hits
    assign hit0[t] = dut.gen_tile[t].u_tile.res0_out_hit;
    assign hit1[t] = dut.gen_tile[t].u_tile.res1_out_hit;
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  int errors = 0;
  int first_hit = 0;
  int first_keep = 0;

  initial begin
    // All-ones image
    for (int t = 0; t < 8; t++)
      for (int copy = 0; copy < 2; copy++) begin
        for (int sram = 0; sram < 2; sram++)
          for (int b = 0; b < 64; b++)
            mem_image_pkg::bucket_image[t][copy][sram][b] = '1;
        for (int block = 0; block < 128; block++)
          mem_image_pkg::bitmap_image[t][copy][block] = '1;
      end
    #0.2 mem_image_pkg::load_epoch++;

    // Lookups on, then a flood of one key
    core_cycles(RESET_CYCLES);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    core_cycles(8);
    @(negedge clk_reg) reg_req = 1'b1;
    wait (reg_ack);
    @(negedge clk_reg) reg_req = 1'b0;
    wait (!reg_ack);
    core_cycles(4);
    @(negedge clk_core) key_valid = 1'b1;
    core_cycles(30);
    if (!res0_hit || !res1_hit) begin
      $display("ERROR: the flood key does not hit before the reset");
      errors++;
    end

    // Core reset under the flood
    @(negedge clk_core) rst_core_n = 1'b0;
    core_cycles(RESET_CYCLES);
    @(negedge clk_core) rst_core_n = 1'b1;
    wait (!dut.gen_tile[0].u_tile.reset);
    $display("cycle  tile hits port 0  tile hits port 1  keep  res0 valid/hit  res1 valid/hit");
    for (int cycle = 1; cycle <= TRACE_CYCLES; cycle++) begin
      @(negedge clk_core);
      $display("%5d  %8b          %8b          %b%b    %b/%b             %b/%b", cycle, hit0, hit1,
               dut.u_result_merge1.keep, dut.u_result_merge0.keep, res0_valid, res0_hit, res1_valid, res1_hit);
      if (first_hit == 0 && (hit0 != 0 || hit1 != 0))
        first_hit = cycle;
      if (first_keep == 0 && (dut.u_result_merge0.keep || dut.u_result_merge1.keep))
        first_keep = cycle;
      if (res0_hit !== 1'b0 || res1_hit !== 1'b0) begin
        $display("ERROR: a result hit leaves the merge in cycle %0d after the release", cycle);
        errors++;
      end
    end

    $display("first tile hit in cycle %0d, first kept key in cycle %0d after the release", first_hit, first_keep);
    if (first_hit == 0 || first_keep == 0 || first_hit >= first_keep)
      errors++;
    if (errors == 0)
      $display("TRACE PASS");
    else
      $display("TRACE FAIL");
    $finish;
  end

endmodule
