// Stash lookup of one search port, delayed to line up with the results of the tile rows.
module stash_search
  import ecmp_pkg::*;
#(
  parameter int STASH_DEPTH = 12
) (
  input  logic                     clk,
  input  logic                     reset,
  input  slot_t [STASH_DEPTH-1:0]  entries,

  // KEY LEAVING COLUMN 3 OF THE NORTH ROW
  input  logic                     key_valid,
  input  logic                     key_search,
  input  logic [KEY_W-1:0]         key_exact,
  input  logic [PORT_W-1:0]        key_src_port,
  input  logic [PORT_W-1:0]        key_dst_port,
  input  logic [TAG_W-1:0]         key_tag,

  // RESULT AT EDGE 13
  output logic                     result_valid,
  output logic                     result_hit,
  output logic [GROUP_W-1:0]       result_group,
  output logic [TAG_W-1:0]         result_tag
);

  localparam int DELAY_STAGES = 5;    // edges 9 to 13

  function automatic logic in_range(logic [PORT_W-1:0] port, logic [PORT_W-1:0] low, logic [PORT_W-1:0] high);
    return port >= low && port <= high;
  endfunction

  // EDGE 6: KEY REGISTER
  logic              valid_6;
  logic              search_6;
  logic [KEY_W-1:0]  exact_6;
  logic [PORT_W-1:0] src_port_6;
  logic [PORT_W-1:0] dst_port_6;
  logic [TAG_W-1:0]  tag_6;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_6 <= 1'b0;
      search_6 <= 1'b0;
    end else begin
      valid_6 <= key_valid;
      search_6 <= key_search;
    end
  end

  always_ff @(posedge clk) begin
    exact_6 <= key_exact;
    src_port_6 <= key_src_port;
    dst_port_6 <= key_dst_port;
    tag_6 <= key_tag;
  end

  // EDGE 7: ENTRY COMPARES
  // Each entry's group is registered with its match, so that an entry rewritten between
  // edges 7 and 8 gives either its old or its new result and never a mix of the two.
  logic [STASH_DEPTH-1:0]   entry_hit_7;
  logic [GROUP_W-1:0]       entry_group_7 [STASH_DEPTH];
  logic                     valid_7;
  logic [TAG_W-1:0]         tag_7;

  for (genvar e = 0; e < STASH_DEPTH; e++) begin : gen_compare
    tail_t             tail0;
    tail_t             tail1;
    logic [PORT_W-1:0] tail0_port;
    logic [PORT_W-1:0] tail1_port;
    logic              key_equal;
    logic              tail0_match;
    logic              tail1_match;
    logic              take_tail1;

    assign key_equal = entries[e].valid && entries[e].key == exact_6;
    assign tail0 = entries[e].tail0;
    assign tail1 = entries[e].tail1;
    assign tail0_port = tail0.dst_sel ? dst_port_6 : src_port_6;
    assign tail1_port = tail1.dst_sel ? dst_port_6 : src_port_6;
    assign tail0_match = key_equal && tail0.valid && in_range(tail0_port, tail0.low, tail0.high);
    assign tail1_match = key_equal && tail1.valid && in_range(tail1_port, tail1.low, tail1.high);
    assign take_tail1 = tail1_match && (!tail0_match || tail1.prio > tail0.prio);

    always_ff @(posedge clk) begin
      entry_hit_7[e] <= search_6 && (tail0_match || tail1_match);
      entry_group_7[e] <= take_tail1 ? tail1.group : tail0.group;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_7 <= 1'b0;
    end else begin
      valid_7 <= valid_6;
    end
  end

  always_ff @(posedge clk) begin
    tag_7 <= tag_6;
  end

  // EDGE 8: ENTRY SELECT
  // A key is held at most once, or twice with equal content during a move, so the hits and
  // groups are simply ORed.
  logic               any_hit;
  logic [GROUP_W-1:0] hit_group;

  always_comb begin
    any_hit = |entry_hit_7;
    hit_group = '0;
    for (int e = 0; e < STASH_DEPTH; e++) begin
      hit_group = hit_group | (entry_hit_7[e] ? entry_group_7[e] : '0);
    end
  end

  // EDGES 8 TO 13: DELAY LINE
  logic [DELAY_STAGES:0] valid_delay;
  logic [DELAY_STAGES:0] hit_delay;
  logic [GROUP_W-1:0]    group_delay [DELAY_STAGES+1];
  logic [TAG_W-1:0]      tag_delay [DELAY_STAGES+1];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[DELAY_STAGES-1:0], valid_7};
    end
  end

  always_ff @(posedge clk) begin
    hit_delay <= {hit_delay[DELAY_STAGES-1:0], any_hit};
    group_delay[0] <= hit_group;
    tag_delay[0] <= tag_7;
    for (int s = 1; s <= DELAY_STAGES; s++) begin
      group_delay[s] <= group_delay[s-1];
      tag_delay[s] <= tag_delay[s-1];
    end
  end

  assign result_valid = valid_delay[DELAY_STAGES];
  assign result_hit = hit_delay[DELAY_STAGES];
  assign result_group = group_delay[DELAY_STAGES];
  assign result_tag = tag_delay[DELAY_STAGES];

endmodule
