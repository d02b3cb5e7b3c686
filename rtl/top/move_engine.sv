// Move engine: runs insert, delete, find and clear over the tile command chains and the stash.
module move_engine
  import ecmp_pkg::*;
#(
  parameter int STASH_DEPTH = 8
) (
  input  logic                              clk,
  input  logic                              reset,          // synchronous, active high

  // COMMAND FROM THE REGISTER FILE
  input  logic                              cmd_start,      // one-cycle pulse, only while busy is 0
  input  logic [1:0]                        cmd_op,         // OP_INSERT, OP_DELETE, OP_FIND, OP_CLEAR
  input  logic [KEY_W-1:0]                  cmd_key,
  input  tail_t                             cmd_tail0,
  input  tail_t                             cmd_tail1,
  input  logic                              lookup_enable,  // CTRL[0]; a clear is refused while set

  // STATUS TO THE REGISTER FILE
  output logic                              busy,           // high from the cycle after cmd_start until done
  output logic                              done,           // one-cycle pulse; the fields below are valid with it
  output logic [3:0]                        outcome,
  output logic [3:0]                        moves,
  output logic [15:0]                       location,       // LOCATION register layout
  output logic [11:0]                       occupancy,      // entries in the table
  output logic [3:0]                        stash_count,

  // TILE CHAINS, ONE A ROW (ROW 0 TILES 0 TO 3, ROW 1 TILES 4 TO 7)
  output cmd_word_t                         row_cmd [2],    // registered, into column 3's cmd_in
  input  rsp_word_t                         row_rsp [2],    // from column 3's rsp_out

  // STASH STORAGE
  input  slot_t [STASH_DEPTH-1:0]           stash_entries,
  output logic                              stash_we,
  output logic [3:0]                        stash_index,
  output slot_t                             stash_wdata
);

endmodule
