// Slot positions of an insert's relocation path, with the check that keeps a path free of repeats.
module engine_path
  import ecmp_pkg::*;
#(
  parameter int POSITION_W = TILE_W + BUCKET_W + 2    // {tile, bucket, slot}
) (
  input  logic                  clk,

  // APPEND
  input  logic                  write,
  input  logic [3:0]            write_index,
  input  logic [POSITION_W-1:0] write_position,

  // READ PORTS
  input  logic [3:0]            source_index,
  output logic [POSITION_W-1:0] source_position,
  input  logic [3:0]            dest_index,
  output logic [POSITION_W-1:0] dest_position,

  // REPEAT CHECK AGAINST ENTRIES BELOW LENGTH
  input  logic [3:0]            length,
  input  logic [POSITION_W-1:0] candidate,
  output logic                  on_path
);

  localparam int ENTRIES = MAX_MOVES + 1;            // eight victims and the free end

  logic [POSITION_W-1:0] positions [ENTRIES];

  // STORAGE
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (write && write_index == 4'(i)) begin
        positions[i] <= write_position;
      end
    end
  end

  // READS
  always_comb begin
    source_position = positions[0];
    dest_position = positions[0];
    for (int i = 1; i < ENTRIES; i++) begin
      if (source_index == 4'(i)) begin
        source_position = positions[i];
      end
      if (dest_index == 4'(i)) begin
        dest_position = positions[i];
      end
    end
  end

  // REPEAT CHECK
  // Only victims are compared, so entry MAX_MOVES (a free end) is left out.
  always_comb begin
    on_path = 1'b0;
    for (int i = 0; i < MAX_MOVES; i++) begin
      if (4'(i) < length && positions[i] == candidate) begin
        on_path = 1'b1;
      end
    end
  end

endmodule
