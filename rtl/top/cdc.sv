// Register access handshake between the APB and core clock domains.
// The APB side raises a request level with a one-bit tag over a payload that stays still until
// the access ends. The core side synchronizes the request, captures the payload, performs the
// access and raises an acknowledge level that echoes the tag, over read data that stays still
// until the request drops. The core side also reports when its handshake is idle, and the APB
// side starts a request only then, so an acknowledge left over from an access cut by an APB
// reset can never complete a new one.

module cdc (
  // APB side
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        abort,
  input  logic        write,
  input  logic [15:2] addr,
  input  logic [31:0] wdata,
  output logic        idle,
  output logic        done,
  output logic [31:0] rdata,
  output logic        err,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        acc_req,
  output logic        acc_write,
  output logic [15:2] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic        acc_err
);

  // APB side
  logic        apb_payload_clk;
  logic        req;
  logic        req_tag;
  logic        req_write;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic        ack_seen;
  logic        core_idle_seen;

  // core side
  logic        core_payload_clk;
  logic        req_seen;
  logic        capture;
  logic        finish;
  logic        serving;
  logic        ack;
  logic        ack_tag;
  logic        core_idle;
  logic        acc_tag;
  logic [31:0] acc_rdata_held;
  logic        acc_err_held;

  // Request
  cg_wrap u_cg_apb (
    .clk     (apb_clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (apb_payload_clk)
  );

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      req     <= 1'b0;
      req_tag <= 1'b0;
    end else if (start) begin
      req     <= 1'b1;
      req_tag <= ~req_tag;
    end else if (done | abort) begin
      req     <= 1'b0;
    end
  end

  always_ff @(posedge apb_payload_clk) begin
    req_write <= write;
    req_addr  <= addr;
    req_wdata <= wdata;
  end

  sync_2ff u_sync_ack (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // Resets to busy, so that after an APB reset nothing starts before the core side is seen idle
  sync_2ff u_sync_idle (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (core_idle),
    .q     (core_idle_seen)
  );

  assign idle  = ~req & ~ack_seen & core_idle_seen;
  assign done  = req & ack_seen & (ack_tag == req_tag);
  assign rdata = acc_rdata_held;
  assign err   = acc_err_held;

  // Core side
  sync_2ff u_sync_req (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req),
    .q     (req_seen)
  );

  assign capture = core_idle & req_seen;
  assign finish  = serving & acc_done;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_idle <= 1'b1;
      serving   <= 1'b0;
      ack       <= 1'b0;
      acc_req   <= 1'b0;
    end else begin
      acc_req <= capture;
      if (capture) begin
        core_idle <= 1'b0;
        serving   <= 1'b1;
      end else if (finish) begin
        serving <= 1'b0;
        ack     <= 1'b1;
      end else if (ack & ~req_seen) begin
        ack       <= 1'b0;
        core_idle <= 1'b1;
      end
    end
  end

  cg_wrap u_cg_core (
    .clk     (core_clk),
    .enable  (capture | finish),
    .scan_en (scan_en),
    .gclk    (core_payload_clk)
  );

  always_ff @(posedge core_payload_clk) begin
    if (capture) begin
      acc_tag   <= req_tag;
      acc_write <= req_write;
      acc_addr  <= req_addr;
      acc_wdata <= req_wdata;
    end
    if (finish) begin
      ack_tag        <= acc_tag;
      acc_rdata_held <= acc_rdata;
      acc_err_held   <= acc_err;
    end
  end

endmodule
