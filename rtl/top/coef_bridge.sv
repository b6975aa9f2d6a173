// Core side of the coefficient and PHY register windows. An access is passed as a one-cycle
// request to the addressed partition's port or to the PHY register port, and answered when that
// side acknowledges. A coefficient access waits while a BIST run is pending, running or
// followed by its init, so it sees the zeroed memories.

module coef_bridge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // access from cdc
  input  logic         acc_req,
  input  logic         acc_write,
  input  logic [15:2]  acc_addr,
  input  logic [31:0]  acc_wdata,
  input  logic         coef_hold,
  output logic         coef_busy,
  output logic         acc_done,
  output logic [31:0]  acc_rdata,

  // partition ports
  output logic [3:0]   coef_start,
  output logic         coef_we,
  output logic [10:0]  coef_addr,
  output logic [31:0]  coef_wdata,
  input  logic [3:0]   coef_done,
  input  logic [127:0] coef_result,

  // PHY register port
  output logic         reg_req,
  output logic         reg_we,
  output logic [5:0]   reg_addr,
  output logic [15:0]  reg_wdata,
  input  logic         reg_ack,
  input  logic [15:0]  reg_rdata
);

  logic       in_phy;
  logic       in_coef;
  logic       wait_coef;
  logic       coef_queued;
  logic       wait_phy;
  logic [1:0] part;
  logic       coef_answer;
  logic       unit_clk;

  // The gate is also open in reset, so that a two-state simulation that starts in reset still
  // applies the reset values behind it.
  cg_wrap u_cg (
    .clk     (clk),
    .enable  (~rst_n | acc_req | wait_coef | wait_phy | acc_done | (|coef_start) | reg_req),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  assign in_phy  = (acc_addr[15:8] == 8'h10);
  assign in_coef = acc_addr[15];

  assign coef_answer = wait_coef & ~coef_queued & coef_done[part];
  assign coef_busy   = wait_coef & ~coef_queued;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_coef   <= 1'b0;
      coef_queued <= 1'b0;
      wait_phy    <= 1'b0;
      coef_start <= 4'h0;
      reg_req    <= 1'b0;
      reg_we     <= 1'b0;
      acc_done   <= 1'b0;
    end else begin
      coef_start <= 4'h0;
      reg_req    <= 1'b0;
      acc_done   <= coef_answer | (wait_phy & reg_ack);
      if (acc_req & in_coef) begin
        wait_coef   <= 1'b1;
        coef_queued <= 1'b1;
      end else if (coef_queued & ~coef_hold) begin
        coef_queued      <= 1'b0;
        coef_start[part] <= 1'b1;
      end else if (coef_answer) begin
        wait_coef <= 1'b0;
      end
      if (acc_req & in_phy) begin
        wait_phy <= 1'b1;
        reg_req  <= 1'b1;
        reg_we   <= acc_write;
      end else if (reg_ack) begin
        wait_phy <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (acc_req & in_coef) begin
      part       <= acc_addr[14:13];
      coef_we    <= acc_write;
      coef_addr  <= acc_addr[12:2];
      coef_wdata <= acc_wdata;
    end
    if (acc_req & in_phy) begin
      reg_addr  <= acc_addr[7:2];
      reg_wdata <= acc_wdata[15:0];
    end
    if (coef_answer) begin
      acc_rdata <= coef_result[32*part +: 32];
    end else if (wait_phy & reg_ack) begin
      acc_rdata <= {16'h0000, reg_rdata};
    end
  end

endmodule
