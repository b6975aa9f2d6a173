// Coefficient access to the taps and secondary-path SRAMs. A request is held until no beat is in process
// or waiting, with the sequencer idle or between two windows of a sample. It then holds the broadcast
// ready low, makes one SRAM access once ready is low, and is answered by one acknowledge five cycles
// later, after which ready may rise again. Writes and
// accesses to the unused address range are acknowledged with zero read data.

module coef_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        coef_req,
  input  logic        coef_we,
  input  logic [10:0] coef_addr,
  input  logic [31:0] coef_wdata,
  output logic        coef_ack,
  output logic [31:0] coef_rdata,

  input  logic        serve_en,
  input  logic        bc_ready,
  output logic        active,
  output logic        hold_ready,

  output logic        taps_req,
  output logic        spath_req,
  output logic        mem_we,
  output logic [1:0]  mem_wmask,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_wdata,

  input  logic [63:0] taps_rdata,
  input  logic [63:0] spath_rdata
);

  logic        request_in;
  logic        we_in;
  logic [10:0] addr_in;
  logic [31:0] wdata_in;
  logic        pending;
  logic        pending_we;
  logic [10:0] pending_addr;
  logic [31:0] pending_wdata;
  logic        issue;
  logic [4:0]  in_flight;
  logic        high_half;
  logic        request_clk;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= coef_req;
    end
  end

  always_ff @(posedge clk) begin
    we_in    <= coef_we;
    addr_in  <= coef_addr;
    wdata_in <= coef_wdata;
  end

  // Held request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (request_in) begin
      pending <= 1'b1;
    end else if (issue) begin
      pending <= 1'b0;
    end
  end

  cg_wrap u_cg_request (
    .clk     (clk),
    .enable  (request_in),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    pending_we    <= we_in;
    pending_addr  <= addr_in;
    pending_wdata <= wdata_in;
  end

  // No beat can move in the issue cycle, because ready is already low
  assign issue      = pending & serve_en & ~bc_ready;
  assign active     = in_flight != 5'd0;
  assign hold_ready = (pending & serve_en) | active;

  // SRAM access, taps for a[10] = 0 and secondary path for a[10:9] = 2'b10. The request leaves through a
  // register because the SRAMs are far from the sequencer state behind the issue. The held request stays
  // as it is until the acknowledge, so address and data need no register of their own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps_req  <= 1'b0;
      spath_req <= 1'b0;
    end else begin
      taps_req  <= issue & ~pending_addr[10];
      spath_req <= issue & (pending_addr[10:9] == 2'b10);
    end
  end
  assign mem_we    = pending_we;
  assign high_half = pending_addr[10] ? pending_addr[0] : pending_addr[9];
  assign mem_wmask = high_half ? 2'b10 : 2'b01;
  assign mem_addr  = pending_addr[10] ? {1'b0, pending_addr[8:1]} : pending_addr[8:0];
  assign mem_wdata = {pending_wdata, pending_wdata};

  // Read data returns five cycles after the issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 5'd0;
    end else begin
      in_flight <= {in_flight[3:0], issue};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_ack   <= 1'b0;
      coef_rdata <= 32'h0;
    end else begin
      coef_ack <= in_flight[4];
      if (in_flight[4]) begin
        if (pending_we || pending_addr[10:9] == 2'b11) begin
          coef_rdata <= 32'h0;
        end else if (pending_addr[10]) begin
          coef_rdata <= high_half ? spath_rdata[63:32] : spath_rdata[31:0];
        end else begin
          coef_rdata <= high_half ? taps_rdata[63:32] : taps_rdata[31:0];
        end
      end
    end
  end

endmodule
