// Proof wrapper: no valid key reaches the result merges in the first cycles after a core reset.
module classifier_reset_keep_check #(
  parameter int RESET_CYCLES = 32,      // shortest low time of rst_core_n
  parameter int QUIET = 13              // cycles after the release without a kept result
) (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        key0_valid,
  input  logic [23:0] key0_exact,
  input  logic [15:0] key0_src_port,
  input  logic [15:0] key0_dst_port,
  input  logic [7:0]  key0_tag,
  input  logic        key1_valid,
  input  logic [23:0] key1_exact,
  input  logic [15:0] key1_src_port,
  input  logic [15:0] key1_dst_port,
  input  logic [7:0]  key1_tag,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        scan_en,
  input  logic [3:0]  scan_in
);

  logic       res0_valid;
  logic       res0_hit;
  logic       res1_valid;
  logic       res1_hit;
  logic       core_reset;
  logic       lookup_enable;
  logic [7:0] tile_reset;
  logic [7:0] search0;
  logic [7:0] search1;
  logic [1:0] keep;

  // DESIGN
  ecmp_classifier u_design (
    .clk_core                         (clk),
    .rst_core_n                       (rst_core_n),
    .key0_valid                       (key0_valid),
    .key0_exact                       (key0_exact),
    .key0_src_port                    (key0_src_port),
    .key0_dst_port                    (key0_dst_port),
    .key0_tag                         (key0_tag),
    .key1_valid                       (key1_valid),
    .key1_exact                       (key1_exact),
    .key1_src_port                    (key1_src_port),
    .key1_dst_port                    (key1_dst_port),
    .key1_tag                         (key1_tag),
    .res0_valid                       (res0_valid),
    .res0_hit                         (res0_hit),
    .res0_group                       (),
    .res0_tag                         (),
    .res1_valid                       (res1_valid),
    .res1_hit                         (res1_hit),
    .res1_group                       (),
    .res1_tag                         (),
    .clk_reg                          (clk),
    .rst_reg_n                        (rst_reg_n),
    .reg_req                          (reg_req),
    .reg_write                        (reg_write),
    .reg_addr                         (reg_addr),
    .reg_wdata                        (reg_wdata),
    .reg_ack                          (),
    .reg_rdata                        (),
    .scan_en                          (scan_en),
    .scan_in                          (scan_in),
    .scan_out                         (),
    .core_reset                       (core_reset),
    .lookup_enable                    (lookup_enable),
    .\u_result_merge0.keep            (keep[0]),
    .\u_result_merge1.keep            (keep[1]),
    .\gen_tile[0].u_tile.reset        (tile_reset[0]),
    .\gen_tile[1].u_tile.reset        (tile_reset[1]),
    .\gen_tile[2].u_tile.reset        (tile_reset[2]),
    .\gen_tile[3].u_tile.reset        (tile_reset[3]),
    .\gen_tile[4].u_tile.reset        (tile_reset[4]),
    .\gen_tile[5].u_tile.reset        (tile_reset[5]),
    .\gen_tile[6].u_tile.reset        (tile_reset[6]),
    .\gen_tile[7].u_tile.reset        (tile_reset[7]),
    .\gen_tile[0].u_tile.key0_in_search (search0[0]),
    .\gen_tile[1].u_tile.key0_in_search (search0[1]),
    .\gen_tile[2].u_tile.key0_in_search (search0[2]),
    .\gen_tile[3].u_tile.key0_in_search (search0[3]),
    .\gen_tile[4].u_tile.key0_in_search (search0[4]),
    .\gen_tile[5].u_tile.key0_in_search (search0[5]),
    .\gen_tile[6].u_tile.key0_in_search (search0[6]),
    .\gen_tile[7].u_tile.key0_in_search (search0[7]),
    .\gen_tile[0].u_tile.key1_in_search (search1[0]),
    .\gen_tile[1].u_tile.key1_in_search (search1[1]),
    .\gen_tile[2].u_tile.key1_in_search (search1[2]),
    .\gen_tile[3].u_tile.key1_in_search (search1[3]),
    .\gen_tile[4].u_tile.key1_in_search (search1[4]),
    .\gen_tile[5].u_tile.key1_in_search (search1[5]),
    .\gen_tile[6].u_tile.key1_in_search (search1[6]),
    .\gen_tile[7].u_tile.key1_in_search (search1[7])
  );

  // CORE RESET PULSES
  // The pin starts low, and every low pulse lasts at least RESET_CYCLES cycles.
  logic [5:0] low_cycles = 6'd0;

  always @(posedge clk) begin
    if (rst_core_n)
      low_cycles <= 6'd0;
    else if (low_cycles != 6'd63)
      low_cycles <= low_cycles + 6'd1;
  end

  initial assume (!rst_core_n);

  always @(*) begin
    if (low_cycles != 6'd0 && low_cycles < RESET_CYCLES)
      assume (!rst_core_n);
  end

  // CYCLES SINCE THE RELEASE
  // since is 1 in the first cycle without core_reset after at least four cycles with it, then
  // counts up to 31, and is 0 in reset and before the first such release (the power-up state is
  // unknown). enabled records a CTRL enable bit of 1 since the release.
  logic [2:0] reset_run = 3'd0;
  logic [4:0] after = 5'd0;
  logic [4:0] since;
  logic       enabled = 1'b0;

  assign since = core_reset ? 5'd0 : (reset_run >= 3'd4) ? 5'd1 : after;

  always @(posedge clk) begin
    if (core_reset)
      reset_run <= (reset_run == 3'd7) ? reset_run : reset_run + 3'd1;
    else
      reset_run <= 3'd0;
    after <= (since == 5'd0 || since == 5'd31) ? since : since + 5'd1;
    enabled <= !core_reset && (enabled || lookup_enable);
  end

  // PROPERTIES
  always @(*) begin
    if (since != 5'd0) begin
      if (since <= QUIET)
        assert (keep == 2'b00);
      if (since <= QUIET + 1)
        assert (!res0_valid && !res0_hit && !res1_valid && !res1_hit);
      if (!enabled)
        assert (search0 == 8'd0 && search1 == 8'd0);
    end
  end

  // A hit leaves a merge only with a key kept in the cycle before.
  logic [1:0] keep_before = 2'b00;
  logic       keep_known = 1'b0;

  always @(posedge clk) begin
    keep_before <= keep;
    keep_known <= 1'b1;
  end

  always @(*) begin
    if (keep_known) begin
      assert (tile_reset == {8{core_reset}});
      assert (!res0_hit || keep_before[0]);
      assert (!res1_hit || keep_before[1]);
    end
  end

endmodule
