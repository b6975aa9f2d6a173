// Tap registers of the update stream, for the eight (speaker, reference) pairs i = 2r + s. A tap word
// read from the taps SRAM has its leak terms shifted out in one cycle and taken off in the next, where
// its two taps are loaded into their pairs' registers. The lanes return the saturated new taps, which
// feed the tail products, the write-back and, in beat 0, the tap-0 registers used by HEAD. Each register
// group loads on its own clock gate.

module tap_bank (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              load,
  input  logic [1:0]        load_pair,
  input  logic [63:0]       load_data,
  input  logic [1:0]        adapt,
  input  logic [4:0]        leak,

  input  logic [7:0]        update_valid,
  input  logic [7:0][31:0]  update_tap,
  output logic [7:0][31:0]  tap_kept,

  input  logic [7:0]        tap0_load,
  input  logic              tap0_clear,

  output logic [7:0][31:0]  tap_new,
  output logic [7:0][31:0]  tap0
);

  logic [63:0]      word;
  logic [1:0][31:0] leak_term;
  logic             word_valid;
  logic [1:0]       word_pair;
  logic             word_clk;

  // Tap word and its leak terms, w >>> leak for an adapting speaker and 0 otherwise
  cg_wrap u_cg_word (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= load_data;
    for (int s = 0; s < 2; s++) begin
      if (adapt[s] && leak != 5'd0) begin
        leak_term[s] <= 32'($signed(load_data[32 * s +: 32]) >>> leak);
      end else begin
        leak_term[s] <= 32'h0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_pair  <= 2'd0;
    end else begin
      word_valid <= load;
      word_pair  <= load_pair;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_pair
    logic [31:0] kept;
    logic        kept_clk;
    logic        new_clk;
    logic        tap0_clk;

    // Kept tap, w minus its leak
    assign kept = word[32 * (i % 2) +: 32] - leak_term[i % 2];

    cg_wrap u_cg_kept (
      .clk     (clk),
      .enable  (word_valid && (word_pair == 2'(i / 2))),
      .scan_en (scan_en),
      .gclk    (kept_clk)
    );

    always_ff @(posedge kept_clk) begin
      tap_kept[i] <= kept;
    end

    // New tap
    cg_wrap u_cg_new (
      .clk     (clk),
      .enable  (update_valid[i]),
      .scan_en (scan_en),
      .gclk    (new_clk)
    );

    always_ff @(posedge new_clk) begin
      tap_new[i] <= update_tap[i];
    end

    // Tap 0 for HEAD
    cg_wrap u_cg_tap0 (
      .clk     (clk),
      .enable  (tap0_clear | tap0_load[i]),
      .scan_en (scan_en),
      .gclk    (tap0_clk)
    );

    always_ff @(posedge tap0_clk) begin
      tap0[i] <= tap0_clear ? 32'h0 : tap_new[i];
    end
  end

endmodule
