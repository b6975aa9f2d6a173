// Reference history in the 256x32 SRAM, a circular buffer of 128 slots.
// Slot t holds {x1, x0} in word 2t and {x3, x2} in word 2t+1. An accepted frame writes both
// words of the slot after the newest one, and each FX or UPD beat k reads both words of slot
// (newest - k), so a beat's 64 bits come out four cycles after its request. After reset and
// after BIST every word is written with zero and the pointer restarts.

module ref_hist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // zeroing
  input  logic        zero_start,
  output logic        zero_busy,

  // accepted frame
  input  logic        accept,
  input  logic [63:0] ref_data,

  // beat reads
  input  logic        beat_req,
  input  logic [6:0]  beat_k,
  output logic        beat_ready,
  output logic        beat_valid,
  output logic [63:0] beat_data,

  // March test through the macro's BIST port
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_check,
  output logic        bist_error
);

  logic        unit_clk;
  logic        active;
  logic [6:0]  newest;
  logic [6:0]  read_slot;
  logic        write_high;
  logic        read_high;
  logic [31:0] write_buffer;
  logic [7:0]  zero_addr;
  logic [3:0]  read_pipe;
  logic [31:0] low_word;
  logic [2:0]  bist_pipe;
  logic [2:0]  bist_expect;

  logic        mem_req;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;
  logic [6:0]  slot_plus;
  logic [6:0]  slot_minus;

  // The gate is also open in reset, so that a two-state simulation that starts in reset still
  // applies the reset values behind it.
  assign active = ~rst_n | zero_start | zero_busy | accept | write_high | beat_req | read_high |
                  (|read_pipe) | bist_req | (|bist_pipe) | bist_check;

  cg_wrap u_cg (
    .clk     (clk),
    .enable  (active),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  assign slot_plus  = newest + 7'd1;
  assign slot_minus = newest - beat_k;

  // Requests take the order zeroing, frame write, beat read. bcast never asks for a beat in the
  // cycle of accept, because it is still idle then.
  assign beat_ready = ~zero_busy & ~write_high & ~read_high;

  always_comb begin
    mem_req   = 1'b0;
    mem_we    = 1'b0;
    mem_addr  = {read_slot, 1'b1};
    mem_wdata = write_buffer;
    if (zero_busy) begin
      mem_req   = 1'b1;
      mem_we    = 1'b1;
      mem_addr  = zero_addr;
      mem_wdata = 32'h0000_0000;
    end else if (accept) begin
      mem_req   = 1'b1;
      mem_we    = 1'b1;
      mem_addr  = {slot_plus, 1'b0};
      mem_wdata = ref_data[31:0];
    end else if (write_high) begin
      mem_req   = 1'b1;
      mem_we    = 1'b1;
      mem_addr  = {newest, 1'b1};
    end else if (beat_req) begin
      mem_req   = 1'b1;
      mem_addr  = {slot_minus, 1'b0};
    end else if (read_high) begin
      mem_req   = 1'b1;
    end
  end

  // Pointer, write and read sequencing
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest     <= 7'd0;
      write_high <= 1'b0;
      read_high  <= 1'b0;
      zero_busy  <= 1'b0;
      zero_addr  <= 8'd0;
      read_pipe  <= 4'b0000;
    end else begin
      if (zero_start) begin
        newest <= 7'd0;
      end else if (accept) begin
        newest <= slot_plus;
      end
      write_high <= accept & ~zero_busy;
      read_high  <= beat_req & beat_ready;
      if (zero_start) begin
        zero_busy <= 1'b1;
        zero_addr <= 8'd0;
      end else if (zero_busy) begin
        zero_busy <= (zero_addr != 8'd255);
        zero_addr <= zero_addr + 8'd1;
      end
      read_pipe <= {read_pipe[2:0], beat_req & beat_ready};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (accept) begin
      write_buffer <= ref_data[63:32];
    end
    if (beat_req & beat_ready) begin
      read_slot <= slot_minus;
    end
    if (read_pipe[2]) begin
      low_word <= mem_rdata;
    end
  end

  // The high word arrives one cycle after the low word
  assign beat_valid = read_pipe[3];
  assign beat_data  = {mem_rdata, low_word};

  // March read check, next to the macro so that only two flags travel to bist_ctrl
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_pipe  <= 3'b000;
      bist_check <= 1'b0;
      bist_error <= 1'b0;
    end else begin
      bist_pipe  <= {bist_pipe[1:0], bist_req & ~bist_we};
      bist_check <= bist_pipe[2];
      bist_error <= bist_pipe[2] & (mem_rdata != {32{bist_expect[2]}});
    end
  end

  always_ff @(posedge unit_clk) begin
    bist_expect <= {bist_expect[1:0], bist_data};
  end

  sram_256x32 u_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req       (mem_req),
    .we        (mem_we),
    .addr      (mem_addr),
    .wdata     (mem_wdata),
    .rdata     (mem_rdata),
    .bist_en   (bist_en),
    .bist_req  (bist_req),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

endmodule
