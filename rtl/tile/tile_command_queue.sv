// Queue of the commands addressed to this tile, taken from the command chain.
module tile_command_queue
  import ecmp_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                push,
  input  logic [2:0]          push_op,
  input  logic [BUCKET_W-1:0] push_bucket,
  input  logic [1:0]          push_slot,
  input  logic [SLOT_W-1:0]   push_data,

  input  logic                pop,
  output logic                head_valid,
  output logic [2:0]          head_op,
  output logic [BUCKET_W-1:0] head_bucket,
  output logic [1:0]          head_slot,
  output logic [SLOT_W-1:0]   head_data
);

  typedef struct packed {
    logic [2:0]          op;
    logic [BUCKET_W-1:0] bucket;
    logic [1:0]          slot;
    logic [SLOT_W-1:0]   data;
  } entry_t;

  localparam int POINTER_W = $clog2(TILE_QUEUE_DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;
  logic                 full;
  logic                 accept;
  entry_t               push_entry;
  entry_t               entries [TILE_QUEUE_DEPTH];

  assign full = count == (POINTER_W + 1)'(TILE_QUEUE_DEPTH);
  assign head_valid = count != '0;
  assign accept = push && !full;

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (accept)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      if (accept && !pop)
        count <= count + 1'b1;
      else if (pop && !accept)
        count <= count - 1'b1;
    end
  end

  // ENTRIES
  assign push_entry.op = push_op;
  assign push_entry.bucket = push_bucket;
  assign push_entry.slot = push_slot;
  assign push_entry.data = push_data;

  for (genvar i = 0; i < TILE_QUEUE_DEPTH; i++) begin : gen_entry
    logic   entry_clk;
    entry_t entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && (write_pointer == POINTER_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_entry;
    end

    assign entries[i] = entry;
  end

  assign head_op = entries[read_pointer].op;
  assign head_bucket = entries[read_pointer].bucket;
  assign head_slot = entries[read_pointer].slot;
  assign head_data = entries[read_pointer].data;

  // CREDIT CHECK
  // The move engine holds one credit for each entry, so a push never meets a full queue.
  // Should it happen, the command is dropped rather than written over the running one.
  // The check waits for a known reset, which reaches the tile a few cycles after power-up.
  queue_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push && full))
    else $error("command queue of tile overflowed");

endmodule
