// Error samples of the current sample, mic m at [16m+15:16m]

module err_regs (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic [63:0] load_data,
  output logic [63:0] data
);

  logic load_clk;

  cg_wrap u_cg (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (load_clk)
  );

  // Read only in the ERR beat, which always follows a load
  always_ff @(posedge load_clk) begin
    data <= load_data;
  end

endmodule
