// Pins of the classifier as the bench drives and samples them.
interface ecmp_bench_if;

  logic        clk_core;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_reg_n;

  // KEYS AND RESULTS
  logic        key_valid [2];
  logic [23:0] key_exact [2];
  logic [15:0] key_src [2];
  logic [15:0] key_dst [2];
  logic [7:0]  key_tag [2];
  logic        res_valid [2];
  logic        res_hit [2];
  logic [9:0]  res_group [2];
  logic [7:0]  res_tag [2];

  // REGISTER PORT
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

endinterface
