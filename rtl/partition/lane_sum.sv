// Registered 48-bit adder, one node of the cross-lane sum tree

module lane_sum (
  input  logic        clk,
  input  logic [47:0] left,
  input  logic [47:0] right,
  output logic [47:0] sum
);

  always_ff @(posedge clk) begin
    sum <= left + right;
  end

endmodule
