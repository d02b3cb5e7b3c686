// Free slot, key match and victim key of one key-read response.
module engine_bucket_scan
  import ecmp_pkg::*;
(
  input  logic [SLOT_W-1:0] data,           // slot s: valid and key in bits 25s+24 to 25s
  input  logic [KEY_W-1:0]  compare_key,
  input  logic [1:0]        victim_slot,

  output logic              free_any,
  output logic [1:0]        free_slot,      // lowest free slot
  output logic              match_any,
  output logic [1:0]        match_slot,
  output logic [KEY_W-1:0]  victim_key
);

  localparam int FIELD_W = KEY_W + 1;

  logic [SLOTS_PER_BUCKET-1:0] slot_valid;
  logic [SLOTS_PER_BUCKET-1:0] slot_match;
  logic [KEY_W-1:0]            slot_key [SLOTS_PER_BUCKET];

  for (genvar s = 0; s < SLOTS_PER_BUCKET; s++) begin : gen_slot
    assign slot_valid[s] = data[FIELD_W*s+KEY_W];
    assign slot_key[s] = data[FIELD_W*s+:KEY_W];
    assign slot_match[s] = slot_valid[s] && slot_key[s] == compare_key;
  end

  // FREE SLOT
  assign free_any = !(&slot_valid);

  always_comb begin
    free_slot = 2'd3;
    for (int s = SLOTS_PER_BUCKET - 2; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        free_slot = 2'(s);
      end
    end
  end

  // KEY MATCH
  // A key is held once in the table, so the match vector is at most one-hot.
  assign match_any = |slot_match;
  assign match_slot[0] = slot_match[1] || slot_match[3];
  assign match_slot[1] = slot_match[2] || slot_match[3];

  // VICTIM KEY
  assign victim_key = slot_key[victim_slot];

endmodule
