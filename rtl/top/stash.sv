// Stash entries in flops, written by the move engine and read by the stash searches.
module stash
  import ecmp_pkg::*;
#(
  parameter int STASH_DEPTH = 12
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // WRITE PORT FROM THE MOVE ENGINE
  input  logic                    write_enable,
  input  logic [3:0]              write_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_t                   write_data,    // reserved bits are not stored
  /* verilator lint_on UNUSEDSIGNAL */

  output slot_t [STASH_DEPTH-1:0] entries
);

  for (genvar e = 0; e < STASH_DEPTH; e++) begin : gen_entry
    logic             load;
    logic             entry_clk;
    logic             valid;
    logic [KEY_W-1:0] key;
    tail_t            tail1;
    tail_t            tail0;

    // Reset enables the gate too, so that the valid bit can be cleared through it.
    assign load = reset || (write_enable && write_index == 4'(e));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      valid <= write_data.valid && !reset;
      key <= write_data.key;
      tail1 <= write_data.tail1;
      tail0 <= write_data.tail0;
    end

    assign entries[e].valid = valid;
    assign entries[e].key = key;
    assign entries[e].tail1 = tail1;
    assign entries[e].tail0 = tail0;
    assign entries[e].reserved = '0;
  end

  // ASSERTIONS
  stash_index_in_range: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    write_enable |-> write_index < 4'(STASH_DEPTH));

endmodule
