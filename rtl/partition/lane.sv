// One multiply-accumulate lane. An operation enters with a 16-bit and a 32-bit signed operand, is
// multiplied in two stages (a carry-save tree down to a sum and a carry word, then their 48-bit sum) and
// then either adds into an entry of the caller's accumulator file or leaves as a product for the tap
// update. The entry is read beside the product sum and taken from the accumulate stage when that stage
// is writing it, so back-to-back sums into one entry need no stall. The lane runs on its own clock gate, open while an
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
  localparam int ROWS [5] = '{9, 6, 4, 3, 2};

  logic [16:0] booth_source;
  logic [2:0]  digit;
  logic [32:0] magnitude;
  logic [32:0] signed_row;
  logic [47:0] row [5][9];
  logic [47:0] partial_sum;
  logic [47:0] partial_carry;
  logic [47:0] product_sum;
  logic [47:0] product2;
  logic [47:0] acc2;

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

  // Partial products of the radix-4 digits of a, each row with its sign bit inverted so that no row needs
  // sign extension. The corrections for those bits add -2^32 * 0x5555 modulo 2^48, which shares the last
  // row with the ones that complete each negated row.
  always_comb begin
    booth_source = {a0, 1'b0};
    row[0][8]    = 48'hAAAB_0000_0000;
    for (int j = 0; j < 8; j++) begin
      digit = booth_source[2 * j +: 3];
      if (digit == 3'b001 || digit == 3'b010 || digit == 3'b101 || digit == 3'b110) begin
        magnitude = {b0[31], b0};
      end else if (digit == 3'b011 || digit == 3'b100) begin
        magnitude = {b0, 1'b0};
      end else begin
        magnitude = 33'h0;
      end
      signed_row = magnitude ^ {33{digit[2]}};
      row[0][j] = 48'({~signed_row[32], signed_row[31:0]}) << (2 * j);
      row[0][8][2 * j] = digit[2];
    end

    // Carry-save tree, 9 rows down to 2 in four levels of full adders
    for (int j = 0; j < 4; j++) begin
      for (int r = 0; r < 9; r++) begin
        row[j + 1][r] = 48'h0;
      end
      for (int g = 0; g < 3; g++) begin
        if (g < ROWS[j] / 3) begin
          row[j + 1][2 * g]     = row[j][3 * g] ^ row[j][3 * g + 1] ^ row[j][3 * g + 2];
          row[j + 1][2 * g + 1] = ((row[j][3 * g] & row[j][3 * g + 1]) | (row[j][3 * g] & row[j][3 * g + 2]) | (row[j][3 * g + 1] & row[j][3 * g + 2])) << 1;
        end
      end
      for (int r = 0; r < 9; r++) begin
        if (r >= 3 * (ROWS[j] / 3) && r < ROWS[j]) begin
          row[j + 1][r - ROWS[j] / 3] = row[j][r];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    accumulate1   <= accumulate0;
    first1        <= first0;
    entry1        <= entry0;
    tag1          <= tag0;
    partial_sum   <= row[4][0];
    partial_carry <= row[4][1];
  end

  // Full product
  assign product_sum = partial_sum + partial_carry;

  assign acc_read       = valid1 & accumulate1;
  assign acc_read_entry = entry1;

  always_ff @(posedge gclk) begin
    accumulate2 <= accumulate1;
    first2      <= first1;
    entry2      <= entry1;
    tag2        <= tag1;
    product2    <= product_sum;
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
