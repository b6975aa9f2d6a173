// Operand registers shared by the lanes: the current beat and the two before it in the update stream,
// the error samples, the secondary-path words of the FX beat, the filtered-x words of the gradient and
// the adaptation settings taken with the ERR beat. Each group loads on its own clock gate.

module operand_regs (
  input  logic             clk,
  input  logic             scan_en,

  input  logic             beat_pop,
  input  logic             beat_load,
  input  logic             beat_shift,
  input  logic [63:0]      beat_data,
  input  logic             error_load,

  input  logic             cfg_adapt_en,
  input  logic [1:0]       cfg_freeze,
  input  logic [14:0]      cfg_mu,
  input  logic [4:0]       cfg_leak,

  input  logic [1:0]       spath_load,
  input  logic [63:0]      spath_data,

  input  logic [7:0]       fx_load,
  input  logic [1:0][63:0] fx_sram_data,
  input  logic             fx_from_pack,
  input  logic [63:0]      fx_pack_data,

  output logic [63:0]      current,
  output logic [63:0]      older,
  output logic [63:0]      error,
  output logic [1:0][63:0] spath,
  output logic [7:0][63:0] fx,
  output logic [1:0]       adapt,
  output logic [14:0]      mu,
  output logic [4:0]       leak
);

  logic [63:0] taken;
  logic [63:0] previous;
  logic        taken_clk;
  logic        current_clk;
  logic        shift_clk;
  logic        error_clk;

  // Beat history for the tail products. The sequencer's load and shift come a cycle after the beat left the
  // skid buffer, so the beat is held here until then.
  cg_wrap u_cg_taken (
    .clk     (clk),
    .enable  (beat_pop),
    .scan_en (scan_en),
    .gclk    (taken_clk)
  );

  always_ff @(posedge taken_clk) begin
    taken <= beat_data;
  end

  cg_wrap u_cg_current (
    .clk     (clk),
    .enable  (beat_load),
    .scan_en (scan_en),
    .gclk    (current_clk)
  );

  cg_wrap u_cg_shift (
    .clk     (clk),
    .enable  (beat_shift),
    .scan_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= taken;
  end

  always_ff @(posedge shift_clk) begin
    previous <= current;
    older    <= previous;
  end

  // Error samples and settings of this sample's update
  cg_wrap u_cg_error (
    .clk     (clk),
    .enable  (error_load),
    .scan_en (scan_en),
    .gclk    (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error <= beat_data;
    adapt <= {cfg_adapt_en & ~cfg_freeze[1], cfg_adapt_en & ~cfg_freeze[0]};
    mu    <= cfg_mu;
    leak  <= cfg_leak;
  end

  // Secondary-path words
  for (genvar s = 0; s < 2; s++) begin : g_spath
    logic spath_clk;

    cg_wrap u_cg (
      .clk     (clk),
      .enable  (spath_load[s]),
      .scan_en (scan_en),
      .gclk    (spath_clk)
    );

    always_ff @(posedge spath_clk) begin
      spath[s] <= spath_data;
    end
  end

  // Filtered-x words, from the read-out for the newest sample and from the histories for older ones
  for (genvar i = 0; i < 8; i++) begin : g_fx
    logic fx_clk;

    cg_wrap u_cg (
      .clk     (clk),
      .enable  (fx_load[i]),
      .scan_en (scan_en),
      .gclk    (fx_clk)
    );

    always_ff @(posedge fx_clk) begin
      fx[i] <= fx_from_pack ? fx_pack_data : fx_sram_data[i % 2];
    end
  end

endmodule
