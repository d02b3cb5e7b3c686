// Compares one stored slot against a search key and its L4 ports.
module tile_slot_compare
  import ecmp_pkg::*;
(
  input  slot_t               slot,
  input  logic [KEY_W-1:0]    exact,
  input  logic [PORT_W-1:0]   src_port,
  input  logic [PORT_W-1:0]   dst_port,
  output logic                tail0_hit,
  output logic                tail1_hit,
  output logic                tail1_wins,    // tail 1 has strictly the higher priority
  output logic [GROUP_W-1:0]  tail0_group,
  output logic [GROUP_W-1:0]  tail1_group
);

  logic              key_match;
  logic [PORT_W-1:0] tail0_port;
  logic [PORT_W-1:0] tail1_port;
  logic              tail0_in_range;
  logic              tail1_in_range;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]        reserved_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign reserved_unused = slot.reserved;

  assign key_match = slot.valid && (slot.key == exact);

  // RANGE TESTS
  assign tail0_port = slot.tail0.dst_sel ? dst_port : src_port;
  assign tail1_port = slot.tail1.dst_sel ? dst_port : src_port;
  assign tail0_in_range = (tail0_port >= slot.tail0.low) && (tail0_port <= slot.tail0.high);
  assign tail1_in_range = (tail1_port >= slot.tail1.low) && (tail1_port <= slot.tail1.high);

  assign tail0_hit = key_match && slot.tail0.valid && tail0_in_range;
  assign tail1_hit = key_match && slot.tail1.valid && tail1_in_range;
  assign tail1_wins = slot.tail1.prio > slot.tail0.prio;
  assign tail0_group = slot.tail0.group;
  assign tail1_group = slot.tail1.group;

endmodule
