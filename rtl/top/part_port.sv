// Top-side registers facing one partition, placed next to its pin edge

module part_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // broadcast from bcast
  input  logic        bc_move,
  input  logic [1:0]  bc_kind_in,
  input  logic [63:0] bc_data_in,
  output logic        slice_ready,
  output logic        slice_empty,

  // coefficient request and response, to and from coef_bridge
  input  logic        coef_start,
  input  logic        coef_we_in,
  input  logic [10:0] coef_addr_in,
  input  logic [31:0] coef_wdata_in,
  output logic        coef_done,
  output logic [31:0] coef_result,

  // speaker sums, to out_stage
  output logic        spk_ready,
  output logic [31:0] spk_sum0,
  output logic [31:0] spk_sum1,

  // configuration and status
  input  logic        cfg_adapt_en_in,
  input  logic [1:0]  cfg_freeze_in,
  input  logic [14:0] cfg_mu_in,
  input  logic [4:0]  cfg_leak_in,
  output logic        busy,
  input  logic        bist_start_in,
  output logic        bist_busy_out,
  output logic [3:0]  bist_fail_out,

  // partition pins
  output logic        bc_valid,
  output logic [1:0]  bc_kind,
  output logic [63:0] bc_data,
  input  logic        bc_ready,
  output logic        coef_req,
  output logic        coef_we,
  output logic [10:0] coef_addr,
  output logic [31:0] coef_wdata,
  input  logic        coef_ack,
  input  logic [31:0] coef_rdata,
  input  logic        spk_valid,
  input  logic [31:0] spk_data0,
  input  logic [31:0] spk_data1,
  output logic        cfg_adapt_en,
  output logic [1:0]  cfg_freeze,
  output logic [14:0] cfg_mu,
  output logic [4:0]  cfg_leak,
  input  logic        sts_busy,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic [3:0]  bist_fail
);

  logic        beat_clk;
  logic        spk_clk;
  logic        skid_valid;
  logic [1:0]  skid_kind;
  logic [63:0] skid_data;
  logic        pop;

  // Broadcast slice: the output register drives the pins, the skid register takes a beat
  // that arrives while the output register is held. The gate is also open in reset, so that a
  // two-state simulation that starts in reset still applies the reset values.
  cg_wrap u_cg_beat (
    .clk     (clk),
    .enable  (~rst_n | bc_move | bc_valid | skid_valid),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  assign pop         = bc_valid & bc_ready;
  assign slice_ready = ~skid_valid;
  assign slice_empty = ~bc_valid & ~skid_valid;

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (~bc_valid | pop) begin
      bc_valid   <= skid_valid | bc_move;
      skid_valid <= 1'b0;
    end else if (bc_move) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge beat_clk) begin
    if (~bc_valid | pop) begin
      bc_kind <= skid_valid ? skid_kind : bc_kind_in;
      bc_data <= skid_valid ? skid_data : bc_data_in;
    end else if (bc_move) begin
      skid_kind <= bc_kind_in;
      skid_data <= bc_data_in;
    end
  end

  // Coefficient request and response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_req  <= 1'b0;
      coef_done <= 1'b0;
    end else begin
      coef_req  <= coef_start;
      coef_done <= coef_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_start) begin
      coef_we    <= coef_we_in;
      coef_addr  <= coef_addr_in;
      coef_wdata <= coef_wdata_in;
    end
    if (coef_ack) begin
      coef_result <= coef_rdata;
    end
  end

  // Speaker sums, held until the next sample
  cg_wrap u_cg_spk (
    .clk     (clk),
    .enable  (spk_valid),
    .scan_en (scan_en),
    .gclk    (spk_clk)
  );

  always_ff @(posedge spk_clk) begin
    spk_sum0 <= spk_data0;
    spk_sum1 <= spk_data1;
  end

  // Configuration, status and BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spk_ready     <= 1'b0;
      cfg_adapt_en  <= 1'b0;
      cfg_freeze    <= 2'b00;
      cfg_mu        <= 15'd0;
      cfg_leak      <= 5'd0;
      busy          <= 1'b0;
      bist_start    <= 1'b0;
      bist_busy_out <= 1'b0;
      bist_fail_out <= 4'b0000;
    end else begin
      spk_ready     <= spk_valid;
      cfg_adapt_en  <= cfg_adapt_en_in;
      cfg_freeze    <= cfg_freeze_in;
      cfg_mu        <= cfg_mu_in;
      cfg_leak      <= cfg_leak_in;
      busy          <= sts_busy;
      bist_start    <= bist_start_in;
      bist_busy_out <= bist_busy;
      bist_fail_out <= bist_fail;
    end
  end

endmodule
