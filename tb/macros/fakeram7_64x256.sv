// Behavioral model of the 64x256 bucket SRAM, with the bench's preload hook.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [64];
  int unsigned seen_epoch = 0;
  string path;
  int tile;
  int copy;
  int bank;

  initial begin
    path = $sformatf("%m");
    tile = mem_image_pkg::tile_of(path);
    copy = (mem_image_pkg::path_has(path, "bucket_a1") || mem_image_pkg::path_has(path, "bucket_b1")) ? 1 : 0;
    bank = (mem_image_pkg::path_has(path, "bucket_b0") || mem_image_pkg::path_has(path, "bucket_b1")) ? 1 : 0;
  end

  // PRELOAD
  // The image is copied in when the bench advances the epoch, even while the clock is gated.
  // Every invalid slot of the image must be zero, as a clear and the engine's writes leave it.
  always @(mem_image_pkg::load_epoch) begin
    if (mem_image_pkg::load_epoch != seen_epoch) begin
      seen_epoch = mem_image_pkg::load_epoch;
      if (tile >= 0)
        for (int a = 0; a < 64; a++) begin
          mem[a] = mem_image_pkg::bucket_image[tile][copy][bank][a];
          for (int s = 0; s < 2; s++)
            invalid_slot_zero: assert (mem[a][128 * s + 127] === 1'b1 || mem[a][128 * s +: 128] === '0)
              else $error("preload of tile %0d, copy %0d, SRAM %0d, word %0d holds an invalid slot that is not zero",
                          tile, copy, bank, a);
        end
      mem_image_pkg::count_load(tile, mem_image_pkg::bucket_role(copy, bank));
    end
  end

  // READ AND WRITE
  // The output is undefined after a write or an idle cycle, so that no user relies on it.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
