// Registers at the PHY boundary, placed in the fence just north of the PHY halo

module phy_io (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PHY pins
  input  logic [31:8] phy_rx_data,
  output logic [31:0] phy_tx_data,
  output logic        phy_reg_req,
  output logic        phy_reg_we,
  output logic [5:0]  phy_reg_addr,
  output logic [15:0] phy_reg_wdata,
  input  logic        phy_reg_ack,
  input  logic [15:0] phy_reg_rdata,

  // receive word, second stage
  output logic        rx_valid,
  output logic        rx_start,
  output logic [5:0]  rx_slot,
  output logic [15:0] rx_value,

  // transmit word
  input  logic [31:0] tx_word,

  // PHY register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata
);

  logic        cap_valid;
  logic        cap_start;
  logic [5:0]  cap_slot;
  logic [15:0] cap_value;
  logic        stage_clk;
  logic        tx_clk;

  // Receive capture, straight from the PHY pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      cap_start <= 1'b0;
    end else begin
      cap_valid <= phy_rx_data[30];
      cap_start <= phy_rx_data[31];
    end
  end

  always_ff @(posedge clk) begin
    cap_slot  <= phy_rx_data[29:24];
    cap_value <= phy_rx_data[23:8];
  end

  // Second receive stage. Both gates are also open in reset, so that a two-state simulation that
  // starts in reset still applies the reset values.
  cg_wrap u_cg_stage (
    .clk     (clk),
    .enable  (~rst_n | cap_valid | rx_valid),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_start <= 1'b0;
    end else begin
      rx_valid <= cap_valid;
      rx_start <= cap_start;
    end
  end

  always_ff @(posedge stage_clk) begin
    rx_slot  <= cap_slot;
    rx_value <= cap_value;
  end

  // Transmit launch
  cg_wrap u_cg_tx (
    .clk     (clk),
    .enable  (~rst_n | tx_word[30] | phy_tx_data[30]),
    .scan_en (scan_en),
    .gclk    (tx_clk)
  );

  always_ff @(posedge tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_tx_data <= '0;
    end else begin
      phy_tx_data <= tx_word;
    end
  end

  // PHY register port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_reg_req <= 1'b0;
      phy_reg_we  <= 1'b0;
      reg_ack     <= 1'b0;
    end else begin
      phy_reg_req <= reg_req;
      phy_reg_we  <= reg_we;
      reg_ack     <= phy_reg_ack;
    end
  end

  always_ff @(posedge clk) begin
    phy_reg_addr  <= reg_addr;
    phy_reg_wdata <= reg_wdata;
    reg_rdata     <= phy_reg_rdata;
  end

endmodule
