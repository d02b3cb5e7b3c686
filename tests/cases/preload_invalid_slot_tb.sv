// Loads one bucket image whose word 5 holds an invalid slot with a key, which the model must reject.
module preload_invalid_slot_tb;

  logic         clk = 1'b0;
  logic [255:0] read_data;

  fakeram7_64x256 u_tile3_bucket_a0 (
    .rd_out  (read_data),
    .addr_in (6'd0),
    .we_in   (1'b0),
    .wd_in   ('0),
    .clk     (clk),
    .ce_in   (1'b0)
  );

  initial begin
    for (int a = 0; a < 64; a++)
      mem_image_pkg::bucket_image[3][0][0][a] = '0;
    mem_image_pkg::bucket_image[3][0][0][4] = {1'b1, 127'd77, 128'd0};
    mem_image_pkg::bucket_image[3][0][0][5] = {128'd0, 1'b0, 24'h00abcd, 103'd0};
    #1 mem_image_pkg::load_epoch++;
    #1 $display("preload done");
    $finish;
  end

endmodule
