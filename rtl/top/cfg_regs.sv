// Core-domain register file: configuration, status, counters and the register decode.
// An access from cdc is answered in the next cycle for every address below 0x1000 and in the
// error range 0x1100-0x7FFF. The PHY and coefficient windows are answered by coef_bridge.

module cfg_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // access from cdc
  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [15:2] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,
  output logic        acc_err,

  // configuration
  output logic        ctrl_enable,
  output logic        ctrl_adapt_en,
  output logic [14:0] mu,
  output logic [4:0]  leak,
  output logic [15:0] gain,
  output logic [15:0] gain_step,
  output logic [15:0] div_thresh,
  output logic [3:0]  div_count,
  output logic [23:0] slot_ref,
  output logic [23:0] slot_mic,
  output logic [47:0] tx_slot,

  // status from the units
  input  logic        sample_busy,
  input  logic        init_busy,
  input  logic        bist_busy,
  input  logic [20:0] bist_status,
  input  logic [3:0]  irq_pending,
  input  logic [3:0]  irq_enable,
  input  logic [7:0]  freeze,

  // register strobes
  output logic [3:0]  irq_clear,
  output logic        irq_enable_write,
  output logic [3:0]  irq_enable_data,
  output logic [7:0]  freeze_clear,
  output logic        bist_start,

  // counter events
  input  logic        frame_accepted,
  input  logic        overrun,
  input  logic        frame_error,
  input  logic        sample_counting,
  input  logic        sample_end
);

  localparam logic [31:0] ENGINE_ID = 32'h524E_4301;

  localparam logic [9:0] REG_ID            = 10'd0;
  localparam logic [9:0] REG_CTRL          = 10'd1;
  localparam logic [9:0] REG_STATUS        = 10'd2;
  localparam logic [9:0] REG_IRQ_PENDING   = 10'd3;
  localparam logic [9:0] REG_IRQ_ENABLE    = 10'd4;
  localparam logic [9:0] REG_MU            = 10'd5;
  localparam logic [9:0] REG_LEAK          = 10'd6;
  localparam logic [9:0] REG_GAIN          = 10'd7;
  localparam logic [9:0] REG_GAIN_STEP     = 10'd8;
  localparam logic [9:0] REG_DIV_THRESH    = 10'd9;
  localparam logic [9:0] REG_DIV_COUNT     = 10'd10;
  localparam logic [9:0] REG_FREEZE        = 10'd11;
  localparam logic [9:0] REG_RX_SLOT0      = 10'd12;
  localparam logic [9:0] REG_RX_SLOT1      = 10'd13;
  localparam logic [9:0] REG_TX_SLOT0      = 10'd14;
  localparam logic [9:0] REG_TX_SLOT1      = 10'd15;
  localparam logic [9:0] REG_BIST_CTRL     = 10'd16;
  localparam logic [9:0] REG_BIST_STATUS   = 10'd17;
  localparam logic [9:0] REG_FRAMES        = 10'd18;
  localparam logic [9:0] REG_OVERRUNS      = 10'd19;
  localparam logic [9:0] REG_FRAME_ERRORS  = 10'd20;
  localparam logic [9:0] REG_SAMPLE_CYCLES = 10'd21;
  localparam logic [9:0] REG_COUNT         = 10'd22;

  logic        unit_clk;
  logic        active;
  logic        in_low;
  logic        in_phy;
  logic        in_coef;
  logic        mine;
  logic        listed;
  logic [9:0]  index;
  logic        write;
  logic [31:0] read_value;

  logic [15:0] frames;
  logic [15:0] overruns;
  logic [15:0] frame_errors;
  logic [15:0] sample_count;
  logic [15:0] sample_max;
  logic [15:0] sample_max_base;
  logic        sample_clear;

  // The gate is also open in reset, so that a two-state simulation that starts in reset still
  // applies the reset values behind it.
  assign active = ~rst_n | acc_req | acc_done | (|irq_clear) | irq_enable_write | (|freeze_clear) |
                  bist_start | frame_accepted | overrun | frame_error | sample_counting | sample_end;

  cg_wrap u_cg (
    .clk     (clk),
    .enable  (active),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // Address decode
  assign index   = acc_addr[11:2];
  assign in_low  = (acc_addr[15:12] == 4'h0);
  assign in_phy  = (acc_addr[15:8] == 8'h10);
  assign in_coef = acc_addr[15];
  assign mine    = in_low | (~in_phy & ~in_coef);
  assign listed  = in_low & (index < REG_COUNT);
  assign write   = acc_req & acc_write & listed;

  function automatic logic [31:0] slots_word(input logic [23:0] slots);
    return {2'b00, slots[23:18], 2'b00, slots[17:12], 2'b00, slots[11:6], 2'b00, slots[5:0]};
  endfunction

  function automatic logic [23:0] slots_field(input logic [31:0] word);
    return {word[29:24], word[21:16], word[13:8], word[5:0]};
  endfunction

  always_comb begin
    case (index)
      REG_ID:            read_value = ENGINE_ID;
      REG_CTRL:          read_value = {30'd0, ctrl_adapt_en, ctrl_enable};
      REG_STATUS:        read_value = {29'd0, bist_busy, init_busy, sample_busy};
      REG_IRQ_PENDING:   read_value = {28'd0, irq_pending};
      REG_IRQ_ENABLE:    read_value = {28'd0, irq_enable};
      REG_MU:            read_value = {17'd0, mu};
      REG_LEAK:          read_value = {27'd0, leak};
      REG_GAIN:          read_value = {16'd0, gain};
      REG_GAIN_STEP:     read_value = {16'd0, gain_step};
      REG_DIV_THRESH:    read_value = {16'd0, div_thresh};
      REG_DIV_COUNT:     read_value = {28'd0, div_count};
      REG_FREEZE:        read_value = {24'd0, freeze};
      REG_RX_SLOT0:      read_value = slots_word(slot_ref);
      REG_RX_SLOT1:      read_value = slots_word(slot_mic);
      REG_TX_SLOT0:      read_value = slots_word(tx_slot[23:0]);
      REG_TX_SLOT1:      read_value = slots_word(tx_slot[47:24]);
      REG_BIST_STATUS:   read_value = {11'd0, bist_status};
      REG_FRAMES:        read_value = {16'd0, frames};
      REG_OVERRUNS:      read_value = {16'd0, overruns};
      REG_FRAME_ERRORS:  read_value = {16'd0, frame_errors};
      REG_SAMPLE_CYCLES: read_value = {16'd0, sample_max};
      default:           read_value = 32'h0000_0000;
    endcase
  end

  // Response, one cycle after the access
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
      acc_err  <= 1'b0;
    end else begin
      acc_done <= acc_req & mine;
      acc_err  <= acc_req & mine & ~listed;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (acc_req) begin
      acc_rdata <= (listed & ~acc_write) ? read_value : 32'h0000_0000;
    end
  end

  // Configuration registers
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable   <= 1'b0;
      ctrl_adapt_en <= 1'b0;
      mu            <= 15'd0;
      leak          <= 5'd0;
      gain          <= 16'h8000;
      gain_step     <= 16'h0800;
      div_thresh    <= 16'h4000;
      div_count     <= 4'd8;
      slot_ref      <= {6'd3, 6'd2, 6'd1, 6'd0};
      slot_mic      <= {6'd7, 6'd6, 6'd5, 6'd4};
      tx_slot       <= {6'd7, 6'd6, 6'd5, 6'd4, 6'd3, 6'd2, 6'd1, 6'd0};
    end else if (write) begin
      case (index)
        REG_CTRL: begin
          ctrl_enable   <= acc_wdata[0];
          ctrl_adapt_en <= acc_wdata[1];
        end
        REG_MU:         mu            <= acc_wdata[14:0];
        REG_LEAK:       leak          <= acc_wdata[4:0];
        REG_GAIN:       gain          <= acc_wdata[15:0];
        REG_GAIN_STEP:  gain_step     <= acc_wdata[15:0];
        REG_DIV_THRESH: div_thresh    <= acc_wdata[15:0];
        REG_DIV_COUNT:  div_count     <= acc_wdata[3:0];
        REG_RX_SLOT0:   slot_ref      <= slots_field(acc_wdata);
        REG_RX_SLOT1:   slot_mic      <= slots_field(acc_wdata);
        REG_TX_SLOT0:   tx_slot[23:0]  <= slots_field(acc_wdata);
        REG_TX_SLOT1:   tx_slot[47:24] <= slots_field(acc_wdata);
        default: ;
      endcase
    end
  end

  // Strobes to irq_regs, out_stage and bist_ctrl
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_clear        <= 4'h0;
      irq_enable_write <= 1'b0;
      freeze_clear     <= 8'h00;
      bist_start       <= 1'b0;
    end else begin
      irq_clear        <= (write & (index == REG_IRQ_PENDING)) ? acc_wdata[3:0] : 4'h0;
      irq_enable_write <= write & (index == REG_IRQ_ENABLE);
      freeze_clear     <= (write & (index == REG_FREEZE)) ? acc_wdata[7:0] : 8'h00;
      bist_start       <= write & (index == REG_BIST_CTRL) & acc_wdata[0];
    end
  end

  // cdc holds the access payload until the next access, so the data stays valid with the strobe
  assign irq_enable_data = acc_wdata[3:0];

  // Counters
  assign sample_clear    = write & (index == REG_SAMPLE_CYCLES);
  assign sample_max_base = sample_clear ? 16'h0000 : sample_max;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames       <= 16'h0000;
      overruns     <= 16'h0000;
      frame_errors <= 16'h0000;
      sample_count <= 16'h0000;
      sample_max   <= 16'h0000;
    end else begin
      frames       <= frames + {15'd0, frame_accepted};
      overruns     <= overruns + {15'd0, overrun};
      frame_errors <= frame_errors + {15'd0, frame_error};

      if (sample_end) begin
        sample_count <= 16'h0000;
      end else if (sample_counting & (sample_count != 16'hFFFF)) begin
        sample_count <= sample_count + 16'h0001;
      end

      if (sample_end & (sample_count > sample_max_base)) begin
        sample_max <= sample_count;
      end else begin
        sample_max <= sample_max_base;
      end
    end
  end

endmodule
