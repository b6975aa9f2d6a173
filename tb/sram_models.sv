// Simulation models of the kit's single-port SRAMs that the design uses, for the benches.
//
// Each behaves as the kit's functional model describes the macro: the BIST port takes over every
// input while A_BIST_EN is 1, a write on the rising clock edge writes the bits that the bit mask
// selects, a read returns the addressed word after the edge, a write with the read enable also
// returns the written word, and A_DOUT holds its value otherwise. A_DLY is not read.
//
// One cell of one SRAM size can be made stuck, so that a bench can check that BIST finds it:
//   +sram_stuck=WORDS:BITS:ADDRESS:BIT:VALUE      for example +sram_stuck=512:64:300:5:0
// The cell then reads VALUE in every instance of that size, whatever was written.
//
// One idempotent coupling fault can be added the same way:
//   +sram_coupling=WORDS:BITS:AGGRESSOR:VICTIM:BIT:VALUE  for example +sram_coupling=256:64:200:20:40:0
// A write that takes bit BIT of word AGGRESSOR from 0 to 1 then also sets bit BIT of word VICTIM
// to VALUE. Without the plusargs the models have no fault.

module rnc_sram_model #(
  parameter int WORDS = 256,
  parameter int BITS  = 32,
  parameter int AW    = 8
) (
  input  logic            A_CLK,
  input  logic            A_MEN,
  input  logic            A_WEN,
  input  logic            A_REN,
  input  logic [AW-1:0]   A_ADDR,
  input  logic [BITS-1:0] A_DIN,
  input  logic [BITS-1:0] A_BM,
  output logic [BITS-1:0] A_DOUT,
  input  logic            A_BIST_CLK,
  input  logic            A_BIST_EN,
  input  logic            A_BIST_MEN,
  input  logic            A_BIST_WEN,
  input  logic            A_BIST_REN,
  input  logic [AW-1:0]   A_BIST_ADDR,
  input  logic [BITS-1:0] A_BIST_DIN,
  input  logic [BITS-1:0] A_BIST_BM
);

  logic [BITS-1:0] memory [WORDS];
  logic [BITS-1:0] dout;

  // Stuck cell, from the plusarg
  bit              stuck;
  int              stuck_address;
  int              stuck_bit;
  int              stuck_value;

  // Coupling fault, from the plusarg
  bit              coupled;
  int              aggressor;
  int              victim;
  int              coupled_bit;
  int              coupled_value;

  initial begin
    string arg;
    int    words;
    int    bits;
    stuck = 1'b0;
    coupled = 1'b0;
    if ($value$plusargs("sram_stuck=%s", arg)) begin
      if ($sscanf(arg, "%d:%d:%d:%d:%d", words, bits, stuck_address, stuck_bit, stuck_value) != 5) begin
        $error("sram_stuck=%s: expected WORDS:BITS:ADDRESS:BIT:VALUE", arg);
      end else if (words == WORDS && bits == BITS) begin
        if (stuck_address < 0 || stuck_address >= WORDS || stuck_bit < 0 || stuck_bit >= BITS ||
            stuck_value < 0 || stuck_value > 1) begin
          $error("sram_stuck=%s: cell outside a %0dx%0d SRAM", arg, WORDS, BITS);
        end else begin
          stuck = 1'b1;
        end
      end
    end
    if ($value$plusargs("sram_coupling=%s", arg)) begin
      if ($sscanf(arg, "%d:%d:%d:%d:%d:%d", words, bits, aggressor, victim, coupled_bit, coupled_value) != 6) begin
        $error("sram_coupling=%s: expected WORDS:BITS:AGGRESSOR:VICTIM:BIT:VALUE", arg);
      end else if (words == WORDS && bits == BITS) begin
        if (aggressor < 0 || aggressor >= WORDS || victim < 0 || victim >= WORDS || aggressor == victim ||
            coupled_bit < 0 || coupled_bit >= BITS || coupled_value < 0 || coupled_value > 1) begin
          $error("sram_coupling=%s: cells outside a %0dx%0d SRAM", arg, WORDS, BITS);
        end else begin
          coupled = 1'b1;
        end
      end
    end
  end

  logic            clk;
  logic            men;
  logic            wen;
  logic            ren;
  logic [AW-1:0]   addr;
  logic [BITS-1:0] din;
  logic [BITS-1:0] bm;
  logic [BITS-1:0] written;

  assign clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  assign men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

  // The word as the cells hold it after a write: the stuck cell keeps its value
  function automatic logic [BITS-1:0] held(input logic [AW-1:0] a, input logic [BITS-1:0] word);
    logic [BITS-1:0] result;
    result = word;
    if (stuck && int'(a) == stuck_address) begin
      result[stuck_bit] = stuck_value[0];
    end
    return result;
  endfunction

  // The victim word after the aggressor's rising bit
  function automatic logic [BITS-1:0] coupled_word(input logic [BITS-1:0] word);
    logic [BITS-1:0] result;
    result = word;
    result[coupled_bit] = coupled_value[0];
    return result;
  endfunction

  assign written = held(addr, (memory[addr] & ~bm) | (din & bm));

  always @(posedge clk) begin
    if (men && wen) begin
      memory[addr] <= written;
      if (coupled && int'(addr) == aggressor && !memory[addr][coupled_bit] && written[coupled_bit]) begin
        memory[victim] <= held(AW'(victim), coupled_word(memory[victim]));
      end
      if (ren) begin
        dout <= written;
      end
    end else if (men && ren) begin
      dout <= held(addr, memory[addr]);
    end
  end

  assign A_DOUT = dout;

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  rnc_sram_model #(.WORDS(512), .BITS(64), .AW(9)) u_model (.*);
endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  rnc_sram_model #(.WORDS(256), .BITS(64), .AW(8)) u_model (.*);
endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);
  rnc_sram_model #(.WORDS(256), .BITS(32), .AW(8)) u_model (.*);
endmodule
