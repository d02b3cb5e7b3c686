// Counts the unknown samples of one output port at the rising edges of its clock.
module xcheck_port #(
  parameter string NAME = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             check,
  input logic [WIDTH-1:0] value
);

  xcheck_pkg::port_result_t result = '{NAME, 0, 0, -1, -1};

  always @(posedge clk) begin
    if ($isunknown(value))
      result.last_unknown = $realtime;
    if (check === 1'b1) begin
      result.samples++;
      if ($isunknown(value)) begin
        result.unknown++;
        if (result.first_unknown < 0)
          result.first_unknown = $realtime;
      end
    end
  end

endmodule
