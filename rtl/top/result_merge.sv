// East-edge merge of the two tile rows and the stash for one search port.
module result_merge
  import ecmp_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  // ROW RESULTS FROM COLUMN 3
  input  logic               north_hit,
  input  logic [GROUP_W-1:0] north_group,
  input  logic               south_hit,
  input  logic [GROUP_W-1:0] south_group,

  // STASH RESULT, VALID AND TAG, REGISTERED AT EDGE 13
  input  logic               stash_valid,
  input  logic               stash_hit,
  input  logic [GROUP_W-1:0] stash_group,
  input  logic [TAG_W-1:0]   stash_tag,

  // RESULT TO THE MEMBER SELECTOR
  output logic               res_valid,
  output logic               res_hit,
  output logic [GROUP_W-1:0] res_group,
  output logic [TAG_W-1:0]   res_tag
);

  // EDGE 13: ROW RESULT REGISTERS
  logic               north_hit_13;
  logic [GROUP_W-1:0] north_group_13;
  logic               south_hit_13;
  logic [GROUP_W-1:0] south_group_13;

  always_ff @(posedge clk) begin
    north_hit_13 <= north_hit;
    north_group_13 <= north_group;
    south_hit_13 <= south_hit;
    south_group_13 <= south_group;
  end

  // EDGE 14: MERGE AND OUTPUT REGISTERS
  logic               keep;
  logic               any_hit;
  logic [GROUP_W-1:0] hit_group;

  assign keep = stash_valid && !reset;
  assign any_hit = north_hit_13 || south_hit_13 || stash_hit;
  assign hit_group = (north_hit_13 ? north_group_13 : '0) | (south_hit_13 ? south_group_13 : '0) | (stash_hit ? stash_group : '0);

  always_ff @(posedge clk) begin
    res_valid <= keep;
    res_hit <= keep && any_hit;
    res_group <= keep ? hit_group : '0;
    res_tag <= keep ? stash_tag : '0;
  end

endmodule
