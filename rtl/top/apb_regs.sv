// APB3 slave. Every access is passed to the core domain through cdc, except while the synchronized
// core reset shows the core in reset, when it ends with an error after one wait state.

module apb_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        core_up,

  // cdc, APB side
  output logic        cdc_start,
  output logic        cdc_abort,
  output logic        cdc_write,
  output logic [15:2] cdc_addr,
  output logic [31:0] cdc_wdata,
  input  logic        cdc_idle,
  input  logic        cdc_done,
  input  logic [31:0] cdc_rdata,
  input  logic        cdc_err
);

  logic access;
  logic waiting;

  // pready marks the last cycle of a transfer, so that cycle is not taken as a new access
  assign access    = psel & penable & ~pready;
  assign cdc_start = access & ~waiting & core_up & cdc_idle;
  assign cdc_abort = waiting & ~core_up;
  assign cdc_write = pwrite;
  assign cdc_addr  = paddr[15:2];
  assign cdc_wdata = pwdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'h0000_0000;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'h0000_0000;
      if (access & ~core_up) begin
        waiting <= 1'b0;
        pready  <= 1'b1;
        pslverr <= 1'b1;
      end else if (cdc_start) begin
        waiting <= 1'b1;
      end else if (waiting & cdc_done) begin
        waiting <= 1'b0;
        pready  <= 1'b1;
        pslverr <= cdc_err;
        prdata  <= cdc_rdata;
      end
    end
  end

endmodule
