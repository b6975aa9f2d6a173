// Packs the 32 new filtered-x values, read out of the lanes in order p = 16s + 4r + m, into the
// four-mic words of the filtered-x histories. Each saturated value is registered beside the sum tree
// first, because the packed word is placed towards both histories.

module fx_pack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        value_valid,
  input  logic [4:0]  value_index,
  input  logic [47:0] value,

  output logic        word_valid,
  output logic [2:0]  word_pair,
  output logic [63:0] word
);

  logic [15:0] saturated;
  logic [47:0] shifted;
  logic        held_valid;
  logic [4:0]  held_index;
  logic [15:0] held;
  logic [47:0] collect;
  logic        last;
  logic        collect_clk;
  logic        word_clk;

  // sat16(acc >>> 15)
  assign shifted = 48'($signed(value) >>> 15);

  always_comb begin
    if (shifted[47:15] == '0 || shifted[47:15] == '1) begin
      saturated = shifted[15:0];
    end else if (shifted[47]) begin
      saturated = 16'h8000;
    end else begin
      saturated = 16'h7fff;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= value_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_index <= value_index;
    held       <= saturated;
  end

  assign last = held_valid & (held_index[1:0] == 2'd3);

  cg_wrap u_cg_collect (
    .clk     (clk),
    .enable  (held_valid),
    .scan_en (scan_en),
    .gclk    (collect_clk)
  );

  cg_wrap u_cg_word (
    .clk     (clk),
    .enable  (last),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge collect_clk) begin
    collect <= {held, collect[47:16]};
  end

  always_ff @(posedge word_clk) begin
    word <= {held, collect[47:0]};
  end

  // Pair i = 2r + s of the finished word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_pair  <= 3'd0;
    end else begin
      word_valid <= last;
      word_pair  <= {held_index[3:2], held_index[4]};
    end
  end

endmodule
