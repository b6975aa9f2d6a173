// Road-noise cancellation engine, top level.
// The PHY's receive words are mapped to references and mics, accepted frames go into the
// reference history and start a sample that is broadcast to the four partitions, and their
// speaker sums come back through the output stage to the PHY. Registers are reached from APB
// through a handshake into the core domain.

module rnc_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,
  inout  wire         line_p,
  inout  wire         line_n
);

  // Resets
  logic         core_rst_sync_n;
  logic         apb_rst_sync_n;
  logic         core_down;
  logic         core_up;

  // PHY pins
  logic [31:0]  phy_rx_data;
  logic [31:0]  phy_tx_data;
  logic         phy_reg_req;
  logic         phy_reg_we;
  logic [5:0]   phy_reg_addr;
  logic [15:0]  phy_reg_wdata;
  logic         phy_reg_ack;
  logic [15:0]  phy_reg_rdata;

  // Receive path
  logic         rx_valid;
  logic         rx_start;
  logic [5:0]   rx_slot;
  logic [15:0]  rx_value;
  logic         frames_enable;
  logic         accept;
  logic [63:0]  ref_data;
  logic         err_load;
  logic [63:0]  err_load_data;
  logic         err_event;
  logic [63:0]  err_data;
  logic         overrun;
  logic         frame_error;

  // History and broadcast
  logic         hist_zero_start;
  logic         hist_zero_busy;
  logic         beat_req;
  logic [6:0]   beat_k;
  logic         beat_ready;
  logic         beat_valid;
  logic [63:0]  beat_data;
  logic         hist_bist_en;
  logic         hist_bist_req;
  logic         hist_bist_we;
  logic [7:0]   hist_bist_addr;
  logic         hist_bist_data;
  logic         hist_bist_check;
  logic         hist_bist_error;
  logic         bc_move;
  logic [1:0]   bc_kind_hub;
  logic [63:0]  bc_data_hub;
  logic [3:0]   slice_ready;
  logic [3:0]   slice_empty;
  logic [3:0]   part_busy;
  logic         sample_busy;
  logic         sample_idle;
  logic         sample_counting;
  logic         sample_end;

  // Output stage
  logic [3:0]   spk_ready;
  logic [255:0] spk_sum;
  logic [7:0]   freeze;
  logic [7:0]   freeze_clear;
  logic         div_event;
  logic [31:0]  tx_word;

  // Configuration
  logic         ctrl_enable;
  logic         ctrl_adapt_en;
  logic [14:0]  mu;
  logic [4:0]   leak;
  logic [15:0]  gain;
  logic [15:0]  gain_step;
  logic [15:0]  div_thresh;
  logic [3:0]   div_count;
  logic [23:0]  slot_ref;
  logic [23:0]  slot_mic;
  logic [47:0]  tx_slot;

  // Register access
  logic         cdc_start;
  logic         cdc_abort;
  logic         cdc_write;
  logic [15:2]  cdc_addr;
  logic [31:0]  cdc_wdata;
  logic         cdc_idle;
  logic         cdc_done;
  logic [31:0]  cdc_rdata;
  logic         cdc_err;
  logic         acc_req;
  logic         acc_write;
  logic [15:2]  acc_addr;
  logic [31:0]  acc_wdata;
  logic         acc_done;
  logic [31:0]  acc_rdata;
  logic         cfg_done;
  logic [31:0]  cfg_rdata;
  logic         cfg_err;
  logic         window_done;
  logic [31:0]  window_rdata;
  logic [3:0]   coef_start;
  logic         coef_we_hub;
  logic [10:0]  coef_addr_hub;
  logic [31:0]  coef_wdata_hub;
  logic [3:0]   coef_done;
  logic [127:0] coef_result;
  logic         reg_req;
  logic         reg_we;
  logic [5:0]   reg_addr;
  logic [15:0]  reg_wdata;
  logic         reg_ack;
  logic [15:0]  reg_rdata;

  // Status, interrupts and BIST
  logic         engine_ready;
  logic         init_busy;
  logic         bist_busy;
  logic         coef_busy;
  logic [20:0]  bist_status;
  logic         bist_done;
  logic         bist_start;
  logic [3:0]   irq_pending;
  logic [3:0]   irq_enable;
  logic [3:0]   irq_clear;
  logic         irq_enable_write;
  logic [3:0]   irq_enable_data;
  logic         part_bist_start;
  logic [3:0]   part_bist_busy;
  logic [15:0]  part_bist_fail;

  // Partition pins
  logic         p0_bc_valid;
  logic [1:0]   p0_bc_kind;
  logic [63:0]  p0_bc_data;
  logic         p0_bc_ready;
  logic         p0_coef_req;
  logic         p0_coef_we;
  logic [10:0]  p0_coef_addr;
  logic [31:0]  p0_coef_wdata;
  logic         p0_coef_ack;
  logic [31:0]  p0_coef_rdata;
  logic         p0_spk_valid;
  logic [31:0]  p0_spk_data0;
  logic [31:0]  p0_spk_data1;
  logic         p0_cfg_adapt_en;
  logic [1:0]   p0_cfg_freeze;
  logic [14:0]  p0_cfg_mu;
  logic [4:0]   p0_cfg_leak;
  logic         p0_sts_busy;
  logic         p0_bist_start;
  logic         p0_bist_busy;
  logic [3:0]   p0_bist_fail;
  logic [1:0]   p0_scan_out;

  logic         p1_bc_valid;
  logic [1:0]   p1_bc_kind;
  logic [63:0]  p1_bc_data;
  logic         p1_bc_ready;
  logic         p1_coef_req;
  logic         p1_coef_we;
  logic [10:0]  p1_coef_addr;
  logic [31:0]  p1_coef_wdata;
  logic         p1_coef_ack;
  logic [31:0]  p1_coef_rdata;
  logic         p1_spk_valid;
  logic [31:0]  p1_spk_data0;
  logic [31:0]  p1_spk_data1;
  logic         p1_cfg_adapt_en;
  logic [1:0]   p1_cfg_freeze;
  logic [14:0]  p1_cfg_mu;
  logic [4:0]   p1_cfg_leak;
  logic         p1_sts_busy;
  logic         p1_bist_start;
  logic         p1_bist_busy;
  logic [3:0]   p1_bist_fail;
  logic [1:0]   p1_scan_out;

  logic         p2_bc_valid;
  logic [1:0]   p2_bc_kind;
  logic [63:0]  p2_bc_data;
  logic         p2_bc_ready;
  logic         p2_coef_req;
  logic         p2_coef_we;
  logic [10:0]  p2_coef_addr;
  logic [31:0]  p2_coef_wdata;
  logic         p2_coef_ack;
  logic [31:0]  p2_coef_rdata;
  logic         p2_spk_valid;
  logic [31:0]  p2_spk_data0;
  logic [31:0]  p2_spk_data1;
  logic         p2_cfg_adapt_en;
  logic [1:0]   p2_cfg_freeze;
  logic [14:0]  p2_cfg_mu;
  logic [4:0]   p2_cfg_leak;
  logic         p2_sts_busy;
  logic         p2_bist_start;
  logic         p2_bist_busy;
  logic [3:0]   p2_bist_fail;
  logic [1:0]   p2_scan_out;

  logic         p3_bc_valid;
  logic [1:0]   p3_bc_kind;
  logic [63:0]  p3_bc_data;
  logic         p3_bc_ready;
  logic         p3_coef_req;
  logic         p3_coef_we;
  logic [10:0]  p3_coef_addr;
  logic [31:0]  p3_coef_wdata;
  logic         p3_coef_ack;
  logic [31:0]  p3_coef_rdata;
  logic         p3_spk_valid;
  logic [31:0]  p3_spk_data0;
  logic [31:0]  p3_spk_data1;
  logic         p3_cfg_adapt_en;
  logic [1:0]   p3_cfg_freeze;
  logic [14:0]  p3_cfg_mu;
  logic [4:0]   p3_cfg_leak;
  logic         p3_sts_busy;
  logic         p3_bist_start;
  logic         p3_bist_busy;
  logic [3:0]   p3_bist_fail;
  logic [1:0]   p3_scan_out;

  // Chains are stitched in the layout flow
  assign scan_out = 9'h000;

  // Reset synchronizers
  rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  rst_sync u_apb_rst_sync (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  // The APB side takes the core reset through a two-flop synchronizer, so that all its flops see the
  // assertion and the release in the same cycle. An APB reset clears it to core up, and the APB side
  // then starts no access until it sees the core handshake idle through a synchronizer of the same
  // depth, by which time a core reset shows here.
  sync_2ff u_sync_core_down (
    .clk   (apb_clk),
    .rst_n (apb_rst_sync_n),
    .d     (~core_rst_sync_n),
    .q     (core_down)
  );

  assign core_up = ~core_down;

  // PHY and its boundary registers
  abus_phy u_phy (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .rx_data   (phy_rx_data),
    .tx_data   (phy_tx_data),
    .reg_req   (phy_reg_req),
    .reg_we    (phy_reg_we),
    .reg_addr  (phy_reg_addr),
    .reg_wdata (phy_reg_wdata),
    .reg_ack   (phy_reg_ack),
    .reg_rdata (phy_reg_rdata),
    .line_p    (line_p),
    .line_n    (line_n)
  );

  phy_io u_phy_io (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .phy_rx_data   (phy_rx_data[31:8]),
    .phy_tx_data   (phy_tx_data),
    .phy_reg_req   (phy_reg_req),
    .phy_reg_we    (phy_reg_we),
    .phy_reg_addr  (phy_reg_addr),
    .phy_reg_wdata (phy_reg_wdata),
    .phy_reg_ack   (phy_reg_ack),
    .phy_reg_rdata (phy_reg_rdata),
    .rx_valid      (rx_valid),
    .rx_start      (rx_start),
    .rx_slot       (rx_slot),
    .rx_value      (rx_value),
    .tx_word       (tx_word),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // Receive, history and broadcast
  assign frames_enable = ctrl_enable & engine_ready;

  phy_rx u_phy_rx (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .rx_valid      (rx_valid),
    .rx_start      (rx_start),
    .rx_slot       (rx_slot),
    .rx_value      (rx_value),
    .slot_ref      (slot_ref),
    .slot_mic      (slot_mic),
    .frames_enable (frames_enable),
    .sample_idle   (sample_idle),
    .accept        (accept),
    .ref_data      (ref_data),
    .err_load      (err_load),
    .err_data      (err_load_data),
    .err_event     (err_event),
    .overrun       (overrun),
    .frame_error   (frame_error)
  );

  err_regs u_err_regs (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .load      (err_load),
    .load_data (err_load_data),
    .data      (err_data)
  );

  ref_hist u_ref_hist (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .zero_start (hist_zero_start),
    .zero_busy  (hist_zero_busy),
    .accept     (accept),
    .ref_data   (ref_data),
    .beat_req   (beat_req),
    .beat_k     (beat_k),
    .beat_ready (beat_ready),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .bist_en    (hist_bist_en),
    .bist_req   (hist_bist_req),
    .bist_we    (hist_bist_we),
    .bist_addr  (hist_bist_addr),
    .bist_data  (hist_bist_data),
    .bist_check (hist_bist_check),
    .bist_error (hist_bist_error)
  );

  bcast u_bcast (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .accept          (accept),
    .head_data       (ref_data),
    .err_event       (err_event),
    .err_data        (err_data),
    .beat_req        (beat_req),
    .beat_k          (beat_k),
    .beat_ready      (beat_ready),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .slice_ready     (slice_ready),
    .slice_empty     (slice_empty),
    .part_busy       (part_busy),
    .bc_move         (bc_move),
    .bc_kind         (bc_kind_hub),
    .bc_data         (bc_data_hub),
    .sample_busy     (sample_busy),
    .sample_idle     (sample_idle),
    .sample_counting (sample_counting),
    .sample_end      (sample_end)
  );

  // Partition 0, speakers 0 and 1
  part_port u_port0 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .bc_move         (bc_move),
    .bc_kind_in      (bc_kind_hub),
    .bc_data_in      (bc_data_hub),
    .slice_ready     (slice_ready[0]),
    .slice_empty     (slice_empty[0]),
    .coef_start      (coef_start[0]),
    .coef_we_in      (coef_we_hub),
    .coef_addr_in    (coef_addr_hub),
    .coef_wdata_in   (coef_wdata_hub),
    .coef_done       (coef_done[0]),
    .coef_result     (coef_result[31:0]),
    .spk_ready       (spk_ready[0]),
    .spk_sum0        (spk_sum[31:0]),
    .spk_sum1        (spk_sum[63:32]),
    .cfg_adapt_en_in (ctrl_adapt_en),
    .cfg_freeze_in   (freeze[1:0]),
    .cfg_mu_in       (mu),
    .cfg_leak_in     (leak),
    .busy            (part_busy[0]),
    .bist_start_in   (part_bist_start),
    .bist_busy_out   (part_bist_busy[0]),
    .bist_fail_out   (part_bist_fail[3:0]),
    .bc_valid        (p0_bc_valid),
    .bc_kind         (p0_bc_kind),
    .bc_data         (p0_bc_data),
    .bc_ready        (p0_bc_ready),
    .coef_req        (p0_coef_req),
    .coef_we         (p0_coef_we),
    .coef_addr       (p0_coef_addr),
    .coef_wdata      (p0_coef_wdata),
    .coef_ack        (p0_coef_ack),
    .coef_rdata      (p0_coef_rdata),
    .spk_valid       (p0_spk_valid),
    .spk_data0       (p0_spk_data0),
    .spk_data1       (p0_spk_data1),
    .cfg_adapt_en    (p0_cfg_adapt_en),
    .cfg_freeze      (p0_cfg_freeze),
    .cfg_mu          (p0_cfg_mu),
    .cfg_leak        (p0_cfg_leak),
    .sts_busy        (p0_sts_busy),
    .bist_start      (p0_bist_start),
    .bist_busy       (p0_bist_busy),
    .bist_fail       (p0_bist_fail)
  );

  rnc_partition u_part0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .bc_valid     (p0_bc_valid),
    .bc_kind      (p0_bc_kind),
    .bc_data      (p0_bc_data),
    .bc_ready     (p0_bc_ready),
    .coef_req     (p0_coef_req),
    .coef_we      (p0_coef_we),
    .coef_addr    (p0_coef_addr),
    .coef_wdata   (p0_coef_wdata),
    .coef_ack     (p0_coef_ack),
    .coef_rdata   (p0_coef_rdata),
    .spk_valid    (p0_spk_valid),
    .spk_data0    (p0_spk_data0),
    .spk_data1    (p0_spk_data1),
    .cfg_adapt_en (p0_cfg_adapt_en),
    .cfg_freeze   (p0_cfg_freeze),
    .cfg_mu       (p0_cfg_mu),
    .cfg_leak     (p0_cfg_leak),
    .sts_busy     (p0_sts_busy),
    .bist_start   (p0_bist_start),
    .bist_busy    (p0_bist_busy),
    .bist_fail    (p0_bist_fail),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (2'b00),
    .scan_out     (p0_scan_out)
  );

  // Partition 1, speakers 2 and 3
  part_port u_port1 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .bc_move         (bc_move),
    .bc_kind_in      (bc_kind_hub),
    .bc_data_in      (bc_data_hub),
    .slice_ready     (slice_ready[1]),
    .slice_empty     (slice_empty[1]),
    .coef_start      (coef_start[1]),
    .coef_we_in      (coef_we_hub),
    .coef_addr_in    (coef_addr_hub),
    .coef_wdata_in   (coef_wdata_hub),
    .coef_done       (coef_done[1]),
    .coef_result     (coef_result[63:32]),
    .spk_ready       (spk_ready[1]),
    .spk_sum0        (spk_sum[95:64]),
    .spk_sum1        (spk_sum[127:96]),
    .cfg_adapt_en_in (ctrl_adapt_en),
    .cfg_freeze_in   (freeze[3:2]),
    .cfg_mu_in       (mu),
    .cfg_leak_in     (leak),
    .busy            (part_busy[1]),
    .bist_start_in   (part_bist_start),
    .bist_busy_out   (part_bist_busy[1]),
    .bist_fail_out   (part_bist_fail[7:4]),
    .bc_valid        (p1_bc_valid),
    .bc_kind         (p1_bc_kind),
    .bc_data         (p1_bc_data),
    .bc_ready        (p1_bc_ready),
    .coef_req        (p1_coef_req),
    .coef_we         (p1_coef_we),
    .coef_addr       (p1_coef_addr),
    .coef_wdata      (p1_coef_wdata),
    .coef_ack        (p1_coef_ack),
    .coef_rdata      (p1_coef_rdata),
    .spk_valid       (p1_spk_valid),
    .spk_data0       (p1_spk_data0),
    .spk_data1       (p1_spk_data1),
    .cfg_adapt_en    (p1_cfg_adapt_en),
    .cfg_freeze      (p1_cfg_freeze),
    .cfg_mu          (p1_cfg_mu),
    .cfg_leak        (p1_cfg_leak),
    .sts_busy        (p1_sts_busy),
    .bist_start      (p1_bist_start),
    .bist_busy       (p1_bist_busy),
    .bist_fail       (p1_bist_fail)
  );

  rnc_partition u_part1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .bc_valid     (p1_bc_valid),
    .bc_kind      (p1_bc_kind),
    .bc_data      (p1_bc_data),
    .bc_ready     (p1_bc_ready),
    .coef_req     (p1_coef_req),
    .coef_we      (p1_coef_we),
    .coef_addr    (p1_coef_addr),
    .coef_wdata   (p1_coef_wdata),
    .coef_ack     (p1_coef_ack),
    .coef_rdata   (p1_coef_rdata),
    .spk_valid    (p1_spk_valid),
    .spk_data0    (p1_spk_data0),
    .spk_data1    (p1_spk_data1),
    .cfg_adapt_en (p1_cfg_adapt_en),
    .cfg_freeze   (p1_cfg_freeze),
    .cfg_mu       (p1_cfg_mu),
    .cfg_leak     (p1_cfg_leak),
    .sts_busy     (p1_sts_busy),
    .bist_start   (p1_bist_start),
    .bist_busy    (p1_bist_busy),
    .bist_fail    (p1_bist_fail),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (2'b00),
    .scan_out     (p1_scan_out)
  );

  // Partition 2, speakers 4 and 5
  part_port u_port2 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .bc_move         (bc_move),
    .bc_kind_in      (bc_kind_hub),
    .bc_data_in      (bc_data_hub),
    .slice_ready     (slice_ready[2]),
    .slice_empty     (slice_empty[2]),
    .coef_start      (coef_start[2]),
    .coef_we_in      (coef_we_hub),
    .coef_addr_in    (coef_addr_hub),
    .coef_wdata_in   (coef_wdata_hub),
    .coef_done       (coef_done[2]),
    .coef_result     (coef_result[95:64]),
    .spk_ready       (spk_ready[2]),
    .spk_sum0        (spk_sum[159:128]),
    .spk_sum1        (spk_sum[191:160]),
    .cfg_adapt_en_in (ctrl_adapt_en),
    .cfg_freeze_in   (freeze[5:4]),
    .cfg_mu_in       (mu),
    .cfg_leak_in     (leak),
    .busy            (part_busy[2]),
    .bist_start_in   (part_bist_start),
    .bist_busy_out   (part_bist_busy[2]),
    .bist_fail_out   (part_bist_fail[11:8]),
    .bc_valid        (p2_bc_valid),
    .bc_kind         (p2_bc_kind),
    .bc_data         (p2_bc_data),
    .bc_ready        (p2_bc_ready),
    .coef_req        (p2_coef_req),
    .coef_we         (p2_coef_we),
    .coef_addr       (p2_coef_addr),
    .coef_wdata      (p2_coef_wdata),
    .coef_ack        (p2_coef_ack),
    .coef_rdata      (p2_coef_rdata),
    .spk_valid       (p2_spk_valid),
    .spk_data0       (p2_spk_data0),
    .spk_data1       (p2_spk_data1),
    .cfg_adapt_en    (p2_cfg_adapt_en),
    .cfg_freeze      (p2_cfg_freeze),
    .cfg_mu          (p2_cfg_mu),
    .cfg_leak        (p2_cfg_leak),
    .sts_busy        (p2_sts_busy),
    .bist_start      (p2_bist_start),
    .bist_busy       (p2_bist_busy),
    .bist_fail       (p2_bist_fail)
  );

  rnc_partition u_part2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .bc_valid     (p2_bc_valid),
    .bc_kind      (p2_bc_kind),
    .bc_data      (p2_bc_data),
    .bc_ready     (p2_bc_ready),
    .coef_req     (p2_coef_req),
    .coef_we      (p2_coef_we),
    .coef_addr    (p2_coef_addr),
    .coef_wdata   (p2_coef_wdata),
    .coef_ack     (p2_coef_ack),
    .coef_rdata   (p2_coef_rdata),
    .spk_valid    (p2_spk_valid),
    .spk_data0    (p2_spk_data0),
    .spk_data1    (p2_spk_data1),
    .cfg_adapt_en (p2_cfg_adapt_en),
    .cfg_freeze   (p2_cfg_freeze),
    .cfg_mu       (p2_cfg_mu),
    .cfg_leak     (p2_cfg_leak),
    .sts_busy     (p2_sts_busy),
    .bist_start   (p2_bist_start),
    .bist_busy    (p2_bist_busy),
    .bist_fail    (p2_bist_fail),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (2'b00),
    .scan_out     (p2_scan_out)
  );

  // Partition 3, speakers 6 and 7
  part_port u_port3 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .bc_move         (bc_move),
    .bc_kind_in      (bc_kind_hub),
    .bc_data_in      (bc_data_hub),
    .slice_ready     (slice_ready[3]),
    .slice_empty     (slice_empty[3]),
    .coef_start      (coef_start[3]),
    .coef_we_in      (coef_we_hub),
    .coef_addr_in    (coef_addr_hub),
    .coef_wdata_in   (coef_wdata_hub),
    .coef_done       (coef_done[3]),
    .coef_result     (coef_result[127:96]),
    .spk_ready       (spk_ready[3]),
    .spk_sum0        (spk_sum[223:192]),
    .spk_sum1        (spk_sum[255:224]),
    .cfg_adapt_en_in (ctrl_adapt_en),
    .cfg_freeze_in   (freeze[7:6]),
    .cfg_mu_in       (mu),
    .cfg_leak_in     (leak),
    .busy            (part_busy[3]),
    .bist_start_in   (part_bist_start),
    .bist_busy_out   (part_bist_busy[3]),
    .bist_fail_out   (part_bist_fail[15:12]),
    .bc_valid        (p3_bc_valid),
    .bc_kind         (p3_bc_kind),
    .bc_data         (p3_bc_data),
    .bc_ready        (p3_bc_ready),
    .coef_req        (p3_coef_req),
    .coef_we         (p3_coef_we),
    .coef_addr       (p3_coef_addr),
    .coef_wdata      (p3_coef_wdata),
    .coef_ack        (p3_coef_ack),
    .coef_rdata      (p3_coef_rdata),
    .spk_valid       (p3_spk_valid),
    .spk_data0       (p3_spk_data0),
    .spk_data1       (p3_spk_data1),
    .cfg_adapt_en    (p3_cfg_adapt_en),
    .cfg_freeze      (p3_cfg_freeze),
    .cfg_mu          (p3_cfg_mu),
    .cfg_leak        (p3_cfg_leak),
    .sts_busy        (p3_sts_busy),
    .bist_start      (p3_bist_start),
    .bist_busy       (p3_bist_busy),
    .bist_fail       (p3_bist_fail)
  );

  rnc_partition u_part3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .bc_valid     (p3_bc_valid),
    .bc_kind      (p3_bc_kind),
    .bc_data      (p3_bc_data),
    .bc_ready     (p3_bc_ready),
    .coef_req     (p3_coef_req),
    .coef_we      (p3_coef_we),
    .coef_addr    (p3_coef_addr),
    .coef_wdata   (p3_coef_wdata),
    .coef_ack     (p3_coef_ack),
    .coef_rdata   (p3_coef_rdata),
    .spk_valid    (p3_spk_valid),
    .spk_data0    (p3_spk_data0),
    .spk_data1    (p3_spk_data1),
    .cfg_adapt_en (p3_cfg_adapt_en),
    .cfg_freeze   (p3_cfg_freeze),
    .cfg_mu       (p3_cfg_mu),
    .cfg_leak     (p3_cfg_leak),
    .sts_busy     (p3_sts_busy),
    .bist_start   (p3_bist_start),
    .bist_busy    (p3_bist_busy),
    .bist_fail    (p3_bist_fail),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (2'b00),
    .scan_out     (p3_scan_out)
  );

  // Output stage
  out_stage u_out_stage (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .spk_ready    (spk_ready),
    .spk_sum      (spk_sum),
    .accept       (accept),
    .overrun      (overrun),
    .gain         (gain),
    .gain_step    (gain_step),
    .div_thresh   (div_thresh),
    .div_count    (div_count),
    .tx_slot      (tx_slot),
    .freeze_clear (freeze_clear),
    .freeze       (freeze),
    .div_event    (div_event),
    .tx_word      (tx_word)
  );

  // Register access
  apb_regs u_apb_regs (
    .clk       (apb_clk),
    .rst_n     (apb_rst_sync_n),
    .psel      (apb_psel),
    .penable   (apb_penable),
    .pwrite    (apb_pwrite),
    .paddr     (apb_paddr),
    .pwdata    (apb_pwdata),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr),
    .core_up   (core_up),
    .cdc_start (cdc_start),
    .cdc_abort (cdc_abort),
    .cdc_write (cdc_write),
    .cdc_addr  (cdc_addr),
    .cdc_wdata (cdc_wdata),
    .cdc_idle  (cdc_idle),
    .cdc_done  (cdc_done),
    .cdc_rdata (cdc_rdata),
    .cdc_err   (cdc_err)
  );

  cdc u_cdc (
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_sync_n),
    .scan_en    (scan_en),
    .start      (cdc_start),
    .abort      (cdc_abort),
    .write      (cdc_write),
    .addr       (cdc_addr),
    .wdata      (cdc_wdata),
    .idle       (cdc_idle),
    .done       (cdc_done),
    .rdata      (cdc_rdata),
    .err        (cdc_err),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .acc_req    (acc_req),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata),
    .acc_err    (cfg_err)
  );

  // Exactly one of cfg_regs and coef_bridge answers each access
  assign acc_done  = cfg_done | window_done;
  assign acc_rdata = cfg_done ? cfg_rdata : window_rdata;

  cfg_regs u_cfg_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .acc_req          (acc_req),
    .acc_write        (acc_write),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_done         (cfg_done),
    .acc_rdata        (cfg_rdata),
    .acc_err          (cfg_err),
    .ctrl_enable      (ctrl_enable),
    .ctrl_adapt_en    (ctrl_adapt_en),
    .mu               (mu),
    .leak             (leak),
    .gain             (gain),
    .gain_step        (gain_step),
    .div_thresh       (div_thresh),
    .div_count        (div_count),
    .slot_ref         (slot_ref),
    .slot_mic         (slot_mic),
    .tx_slot          (tx_slot),
    .sample_busy      (sample_busy),
    .init_busy        (init_busy),
    .bist_busy        (bist_busy),
    .bist_status      (bist_status),
    .irq_pending      (irq_pending),
    .irq_enable       (irq_enable),
    .freeze           (freeze),
    .irq_clear        (irq_clear),
    .irq_enable_write (irq_enable_write),
    .irq_enable_data  (irq_enable_data),
    .freeze_clear     (freeze_clear),
    .bist_start       (bist_start),
    .frame_accepted   (accept),
    .overrun          (overrun),
    .frame_error      (frame_error),
    .sample_counting  (sample_counting),
    .sample_end       (sample_end)
  );

  coef_bridge u_coef_bridge (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .acc_req     (acc_req),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .coef_hold   (bist_busy),
    .coef_busy   (coef_busy),
    .acc_done    (window_done),
    .acc_rdata   (window_rdata),
    .coef_start  (coef_start),
    .coef_we     (coef_we_hub),
    .coef_addr   (coef_addr_hub),
    .coef_wdata  (coef_wdata_hub),
    .coef_done   (coef_done),
    .coef_result (coef_result),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata)
  );

  // Interrupts: [0] overrun, [1] frame error, [2] divergence, [3] BIST done
  irq_regs u_irq_regs (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .set          ({bist_done, div_event, frame_error, overrun}),
    .clear        (irq_clear),
    .enable_write (irq_enable_write),
    .enable_data  (irq_enable_data),
    .pending      (irq_pending),
    .enable       (irq_enable),
    .irq          (irq)
  );

  bist_ctrl u_bist_ctrl (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .start           (bist_start),
    .sample_idle     (sample_idle),
    .coef_busy       (coef_busy),
    .ready           (engine_ready),
    .init_busy       (init_busy),
    .bist_busy       (bist_busy),
    .bist_status     (bist_status),
    .bist_done       (bist_done),
    .hist_zero_start (hist_zero_start),
    .hist_zero_busy  (hist_zero_busy),
    .hist_bist_en    (hist_bist_en),
    .hist_bist_req   (hist_bist_req),
    .hist_bist_we    (hist_bist_we),
    .hist_bist_addr  (hist_bist_addr),
    .hist_bist_data  (hist_bist_data),
    .hist_bist_check (hist_bist_check),
    .hist_bist_error (hist_bist_error),
    .part_busy       (part_busy),
    .part_bist_start (part_bist_start),
    .part_bist_busy  (part_bist_busy),
    .part_bist_fail  (part_bist_fail)
  );

endmodule
