// One multiply-accumulate lane. An operation enters with a 16-bit and a 32-bit signed operand, is
// multiplied in two stages (four 8x16 partial products, then their 48-bit sum) and then either adds into
// an entry of the caller's accumulator file or leaves as a product for the tap update. The entry is read
// beside the product sum and taken from the accumulate stage when that stage is writing it, so
// back-to-back sums into one entry need no stall. The lane runs on its own clock gate, open while an
// operation is in flight, so its stage registers load on every edge and only the valid bits count.

module lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        op_valid,
  input  logic        op_accumulate,
  input  logic        op_first,
  input  logic [4:0]  op_entry,
  input  logic [2:0]  op_tag,
  input  logic [15:0] op_a,
  input  logic [31:0] op_b,

  output logic        acc_read,
  output logic [4:0]  acc_read_entry,
  input  logic [47:0] acc_in,
  output logic        acc_we,
  output logic [4:0]  acc_entry,
  output logic [47:0] acc_sum,

  output logic        product_valid,
  output logic [2:0]  product_tag,
  output logic [47:0] product
);

  logic        gclk;
  logic        valid0;
  logic        valid1;
  logic        valid2;
  logic        accumulate0;
  logic        accumulate1;
  logic        accumulate2;
  logic        first0;
  logic        first1;
  logic        first2;
  logic [4:0]  entry0;
  logic [4:0]  entry1;
  logic [4:0]  entry2;
  logic [2:0]  tag0;
  logic [2:0]  tag1;
  logic [2:0]  tag2;
  logic [15:0] a0;
  logic [31:0] b0;
  logic [23:0] partial_ll;
  logic [24:0] partial_hl;
  logic [24:0] partial_lh;
  logic [23:0] partial_hh;
  logic [47:0] product2;
  logic [47:0] acc2;
  logic [39:0] product_upper;

  cg_wrap u_cg (
    .clk     (clk),
    .enable  (op_valid | valid0 | valid1 | valid2),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Valid bits
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else begin
      valid0 <= op_valid;
      valid1 <= valid0;
      valid2 <= valid1;
    end
  end

  // Operand stage
  always_ff @(posedge gclk) begin
    accumulate0 <= op_accumulate;
    first0      <= op_first;
    entry0      <= op_entry;
    tag0        <= op_tag;
    a0          <= op_a;
    b0          <= op_b;
  end

  // Partial products of the halves of a and b, the low halves taken as unsigned
  always_ff @(posedge gclk) begin
    accumulate1 <= accumulate0;
    first1      <= first0;
    entry1      <= entry0;
    tag1        <= tag0;
    partial_ll  <= a0[7:0] * b0[15:0];
    partial_hl  <= 25'($signed(a0[15:8]) * $signed({1'b0, b0[15:0]}));
    partial_lh  <= 25'($signed({1'b0, a0[7:0]}) * $signed(b0[31:16]));
    partial_hh  <= 24'($signed(a0[15:8]) * $signed(b0[31:16]));
  end

  // Full product, whose low 8 bits are those of the lowest partial product
  assign product_upper = 40'({8'h00, partial_ll[23:8]}) + 40'($signed(partial_hl)) + 40'($signed({partial_lh, 8'h00})) + $signed({partial_hh, 16'h0000});

  assign acc_read       = valid1 & accumulate1;
  assign acc_read_entry = entry1;

  always_ff @(posedge gclk) begin
    accumulate2 <= accumulate1;
    first2      <= first1;
    entry2      <= entry1;
    tag2        <= tag1;
    product2    <= {product_upper, partial_ll[7:0]};
    if (acc_we && entry2 == entry1) begin
      acc2 <= acc_sum;
    end else begin
      acc2 <= acc_in;
    end
  end

  // Accumulate into the caller's file
  assign acc_we    = valid2 & accumulate2;
  assign acc_entry = entry2;
  assign acc_sum   = (first2 ? 48'h0 : acc2) + product2;

  assign product_valid = valid2 & ~accumulate2;
  assign product_tag   = tag2;
  assign product       = product2;

endmodule
