// Interrupt pending and enable bits and the irq output flop

module irq_regs (
  input  logic       clk,
  input  logic       rst_n,

  // [0] overrun, [1] frame error, [2] divergence, [3] BIST done
  input  logic [3:0] set,
  input  logic [3:0] clear,
  input  logic       enable_write,
  input  logic [3:0] enable_data,

  output logic [3:0] pending,
  output logic [3:0] enable,
  output logic       irq
);

  // A new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 4'h0;
      enable  <= 4'h0;
      irq     <= 1'b0;
    end else begin
      pending <= (pending & ~clear) | set;
      if (enable_write) begin
        enable <= enable_data;
      end
      irq <= |(pending & enable);
    end
  end

endmodule
