// Behavioral model of the 128x64 bitmap SRAM, with the bench's preload hook.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] mem [128];
  int unsigned seen_epoch = 0;
  string path;
  int tile;
  int copy;

  initial begin
    path = $sformatf("%m");
    tile = mem_image_pkg::tile_of(path);
    copy = mem_image_pkg::path_has(path, "bitmap1") ? 1 : 0;
  end

  // PRELOAD
  // The image is copied in when the bench advances the epoch, even while the clock is gated.
  always @(mem_image_pkg::load_epoch) begin
    if (mem_image_pkg::load_epoch != seen_epoch) begin
      seen_epoch = mem_image_pkg::load_epoch;
      if (tile >= 0)
        for (int a = 0; a < 128; a++)
          mem[a] = mem_image_pkg::bitmap_image[tile][copy][a];
      mem_image_pkg::count_load(tile, mem_image_pkg::ROLE_BITMAP + copy);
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
