// 256x64 SRAM with its own clock gate, registered requests and registered read data
// (read data is valid in the third cycle after the request cycle)

module sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic        we,
  input  logic [1:0]  wmask,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data
);

  logic        req_q;
  logic        we_q;
  logic [1:0]  wmask_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic        bist_en_q;
  logic        bist_req_q;
  logic        bist_we_q;
  logic [7:0]  bist_addr_q;
  logic        bist_data_q;
  logic        read_pending;
  logic        gclk;
  logic        wdata_clk;
  logic        rdata_clk;
  logic [63:0] mem_dout;
  logic [63:0] bit_mask;

  // Request registers next to the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q        <= 1'b0;
      we_q         <= 1'b0;
      bist_en_q    <= 1'b0;
      bist_req_q   <= 1'b0;
      bist_we_q    <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      req_q        <= req;
      we_q         <= we;
      bist_en_q    <= bist_en;
      bist_req_q   <= bist_req;
      bist_we_q    <= bist_we;
      read_pending <= (req_q & ~we_q) | (bist_req_q & ~bist_we_q);
    end
  end

  always_ff @(posedge clk) begin
    if (req) begin
      addr_q  <= addr;
      wmask_q <= wmask;
    end
    if (bist_req) begin
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
    end
  end

  // Write data
  cg_wrap u_cg_wdata (
    .clk     (clk),
    .enable  (req & we),
    .scan_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= wdata;
  end

  // Clock gate, open for any functional, coefficient or BIST access
  cg_wrap u_cg (
    .clk     (clk),
    .enable  (req_q | bist_req_q),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  assign bit_mask = {{32{wmask_q[1]}}, {32{wmask_q[0]}}};

  RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
    .A_CLK       (gclk),
    .A_MEN       (req_q),
    .A_WEN       (we_q),
    .A_REN       (~we_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (mem_dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (gclk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_req_q),
    .A_BIST_WEN  (bist_we_q),
    .A_BIST_REN  (~bist_we_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({64{bist_data_q}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Read data register at the macro outputs, because the macro's clock-to-output leaves no time for a route
  cg_wrap u_cg_rdata (
    .clk     (clk),
    .enable  (read_pending),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= mem_dout;
  end

endmodule
