// Behavioral model of the 256x128 counter SRAM, with the bench's preload hook.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];
  int unsigned seen_epoch = 0;
  string path;
  int tile;

  initial begin
    path = $sformatf("%m");
    tile = mem_image_pkg::tile_of(path);
  end

  // PRELOAD
  // The image is copied in when the bench advances the epoch, even while the clock is gated.
  always @(mem_image_pkg::load_epoch) begin
    if (mem_image_pkg::load_epoch != seen_epoch) begin
      seen_epoch = mem_image_pkg::load_epoch;
      if (tile >= 0)
        for (int a = 0; a < 256; a++)
          mem[a] = mem_image_pkg::counter_image[tile][a];
      mem_image_pkg::count_load(tile, mem_image_pkg::ROLE_COUNTER);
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
