// Four-state reset run of the tile netlist: from all X, through a reset, to idle traffic.
`timescale 1ns/1ps

module xcheck_tile_tb;
  import xcheck_pkg::*;

  localparam realtime PERIOD = 0.909;
  localparam int RESET_CYCLES = 32;    // core reset minimum, ECMP classifier interface, section Resets
  localparam int SETTLE_CYCLES = 3;    // the core leaves reset three cycles after the release
  localparam int IDLE_CYCLES = 400;

  logic clk_core = 1'b0;
  logic core_reset = 1'b1;
  logic check = 1'b0;

  always begin
    #0.455 clk_core = 1'b1;
    #0.454 clk_core = 1'b0;
  end

  // DEVICE
  // Inputs are idle and known, except the scan inputs, which must not matter with scan_en at 0.
  logic         key0_out_valid, key0_out_search, key1_out_valid, key1_out_search;
  logic [23:0]  key0_out_exact, key1_out_exact;
  logic [15:0]  key0_out_src_port, key0_out_dst_port, key1_out_src_port, key1_out_dst_port;
  logic [7:0]   key0_out_tag, key1_out_tag;
  logic         res0_out_hit, res1_out_hit;
  logic [9:0]   res0_out_group, res1_out_group;
  logic         cmd_out_valid;
  logic [2:0]   cmd_out_op, cmd_out_tile;
  logic [7:0]   cmd_out_addr;
  logic [1:0]   cmd_out_slot;
  logic [127:0] cmd_out_data;
  logic         rsp_out_valid;
  logic [2:0]   rsp_out_tile;
  logic [127:0] rsp_out_data;
  logic [3:0]   scan_out;

  bank_tile dut (
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .tile_id           (3'd5),
    .key0_in_valid     (1'b0),
    .key0_in_search    (1'b0),
    .key0_in_exact     ('0),
    .key0_in_src_port  ('0),
    .key0_in_dst_port  ('0),
    .key0_in_tag       ('0),
    .key0_out_valid    (key0_out_valid),
    .key0_out_search   (key0_out_search),
    .key0_out_exact    (key0_out_exact),
    .key0_out_src_port (key0_out_src_port),
    .key0_out_dst_port (key0_out_dst_port),
    .key0_out_tag      (key0_out_tag),
    .res0_in_hit       (1'b0),
    .res0_in_group     ('0),
    .res0_out_hit      (res0_out_hit),
    .res0_out_group    (res0_out_group),
    .key1_in_valid     (1'b0),
    .key1_in_search    (1'b0),
    .key1_in_exact     ('0),
    .key1_in_src_port  ('0),
    .key1_in_dst_port  ('0),
    .key1_in_tag       ('0),
    .key1_out_valid    (key1_out_valid),
    .key1_out_search   (key1_out_search),
    .key1_out_exact    (key1_out_exact),
    .key1_out_src_port (key1_out_src_port),
    .key1_out_dst_port (key1_out_dst_port),
    .key1_out_tag      (key1_out_tag),
    .res1_in_hit       (1'b0),
    .res1_in_group     ('0),
    .res1_out_hit      (res1_out_hit),
    .res1_out_group    (res1_out_group),
    .cmd_in_valid      (1'b0),
    .cmd_in_op         ('0),
    .cmd_in_tile       ('0),
    .cmd_in_addr       ('0),
    .cmd_in_slot       ('0),
    .cmd_in_data       ('0),
    .cmd_out_valid     (cmd_out_valid),
    .cmd_out_op        (cmd_out_op),
    .cmd_out_tile      (cmd_out_tile),
    .cmd_out_addr      (cmd_out_addr),
    .cmd_out_slot      (cmd_out_slot),
    .cmd_out_data      (cmd_out_data),
    .rsp_in_valid      (1'b0),
    .rsp_in_tile       ('0),
    .rsp_in_data       ('0),
    .rsp_out_valid     (rsp_out_valid),
    .rsp_out_tile      (rsp_out_tile),
    .rsp_out_data      (rsp_out_data),
    .scan_en           (1'b0),
    .scan_in           (4'bxxxx),
    .scan_out          (scan_out)
  );

  // MONITORS
  xcheck_port #("key0_out_valid", 1)      u_key0_out_valid (clk_core, check, key0_out_valid);
  xcheck_port #("key0_out_search", 1)     u_key0_out_search (clk_core, check, key0_out_search);
  xcheck_port #("key0_out_exact", 24)     u_key0_out_exact (clk_core, check, key0_out_exact);
  xcheck_port #("key0_out_src_port", 16)  u_key0_out_src_port (clk_core, check, key0_out_src_port);
  xcheck_port #("key0_out_dst_port", 16)  u_key0_out_dst_port (clk_core, check, key0_out_dst_port);
  xcheck_port #("key0_out_tag", 8)        u_key0_out_tag (clk_core, check, key0_out_tag);
  xcheck_port #("key1_out_valid", 1)      u_key1_out_valid (clk_core, check, key1_out_valid);
  xcheck_port #("key1_out_search", 1)     u_key1_out_search (clk_core, check, key1_out_search);
  xcheck_port #("key1_out_exact", 24)     u_key1_out_exact (clk_core, check, key1_out_exact);
  xcheck_port #("key1_out_src_port", 16)  u_key1_out_src_port (clk_core, check, key1_out_src_port);
  xcheck_port #("key1_out_dst_port", 16)  u_key1_out_dst_port (clk_core, check, key1_out_dst_port);
  xcheck_port #("key1_out_tag", 8)        u_key1_out_tag (clk_core, check, key1_out_tag);
  xcheck_port #("res0_out_hit", 1)        u_res0_out_hit (clk_core, check, res0_out_hit);
  xcheck_port #("res0_out_group", 10)     u_res0_out_group (clk_core, check, res0_out_group);
  xcheck_port #("res1_out_hit", 1)        u_res1_out_hit (clk_core, check, res1_out_hit);
  xcheck_port #("res1_out_group", 10)     u_res1_out_group (clk_core, check, res1_out_group);
  xcheck_port #("cmd_out_valid", 1)       u_cmd_out_valid (clk_core, check, cmd_out_valid);
  xcheck_port #("cmd_out_op", 3)          u_cmd_out_op (clk_core, check, cmd_out_op);
  xcheck_port #("cmd_out_tile", 3)        u_cmd_out_tile (clk_core, check, cmd_out_tile);
  xcheck_port #("cmd_out_addr", 8)        u_cmd_out_addr (clk_core, check, cmd_out_addr);
  xcheck_port #("cmd_out_slot", 2)        u_cmd_out_slot (clk_core, check, cmd_out_slot);
  xcheck_port #("cmd_out_data", 128)      u_cmd_out_data (clk_core, check, cmd_out_data);
  xcheck_port #("rsp_out_valid", 1)       u_rsp_out_valid (clk_core, check, rsp_out_valid);
  xcheck_port #("rsp_out_tile", 3)        u_rsp_out_tile (clk_core, check, rsp_out_tile);
  xcheck_port #("rsp_out_data", 128)      u_rsp_out_data (clk_core, check, rsp_out_data);
  xcheck_port #("scan_out", 4)            u_scan_out (clk_core, check, scan_out);

  // SEQUENCE
  realtime release_time;

  initial begin
    int failing;

    $display("xcheck: bank_tile from all X, core_reset held for %0d cycles, then %0d idle cycles", RESET_CYCLES,
             IDLE_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    core_reset = 1'b0;
    release_time = $realtime;

    repeat (SETTLE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    check = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    check = 1'b0;

    failing = report_group("search port 0", '{u_key0_out_valid.result, u_key0_out_search.result,
      u_key0_out_exact.result, u_key0_out_src_port.result, u_key0_out_dst_port.result, u_key0_out_tag.result,
      u_res0_out_hit.result, u_res0_out_group.result}, "core", release_time, PERIOD);
    failing += report_group("search port 1", '{u_key1_out_valid.result, u_key1_out_search.result,
      u_key1_out_exact.result, u_key1_out_src_port.result, u_key1_out_dst_port.result, u_key1_out_tag.result,
      u_res1_out_hit.result, u_res1_out_group.result}, "core", release_time, PERIOD);
    failing += report_group("command chain", '{u_cmd_out_valid.result, u_cmd_out_op.result, u_cmd_out_tile.result,
      u_cmd_out_addr.result, u_cmd_out_slot.result, u_cmd_out_data.result}, "core", release_time, PERIOD);
    failing += report_group("response chain", '{u_rsp_out_valid.result, u_rsp_out_tile.result,
      u_rsp_out_data.result}, "core", release_time, PERIOD);
    void'(report_group("scan with scan_en at 0 and scan_in unknown", '{u_scan_out.result}, "core", release_time,
                       PERIOD, 0));

    if (failing == 0) begin
      $display("xcheck: PASS bank_tile: every output but scan_out known from core edge %0d after the release for %0d cycles",
               SETTLE_CYCLES + 1, IDLE_CYCLES);
    end else begin
      $display("xcheck: FAIL bank_tile: %0d outputs unknown after the release", failing);
      $error("unknown outputs");
    end
    $finish;
  end

endmodule
