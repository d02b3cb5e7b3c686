// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,    // asynchronous, active low
  output logic reset_out_n    // released at the second rising edge after reset_in_n rises
);

  logic first_stage_n;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage_n <= 1'b0;
      reset_out_n <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      reset_out_n <= first_stage_n;
    end
  end

endmodule
