// Engine initialization and memory BIST.
// After reset, and again after every BIST run, the history SRAM is written with zero and the
// engine waits until no partition reports busy; only then are frames taken. A BIST start waits
// for the sample in process and any coefficient access in flight to finish, starts the
// partitions' collars, runs March C- on the
// history SRAM through the macro's BIST port and then waits for the partitions' BIST to end.
// The partitions raise bist_busy long before the 2,560-cycle March is over, so their busy flags
// are only read after it.

module bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        sample_idle,
  input  logic        coef_busy,
  output logic        ready,
  output logic        init_busy,
  output logic        bist_busy,
  output logic [20:0] bist_status,
  output logic        bist_done,

  // history SRAM
  output logic        hist_zero_start,
  input  logic        hist_zero_busy,
  output logic        hist_bist_en,
  output logic        hist_bist_req,
  output logic        hist_bist_we,
  output logic [7:0]  hist_bist_addr,
  output logic        hist_bist_data,
  input  logic        hist_bist_check,
  input  logic        hist_bist_error,

  // partitions
  input  logic [3:0]  part_busy,
  output logic        part_bist_start,
  input  logic [3:0]  part_bist_busy,
  input  logic [15:0] part_bist_fail
);

  typedef enum logic [2:0] {
    STATE_ZERO_START,
    STATE_ZERO,
    STATE_INIT_PARTS,
    STATE_READY,
    STATE_MARCH,
    STATE_MARCH_DRAIN,
    STATE_BIST_PARTS
  } state_t;

  state_t      state;
  logic        unit_clk;
  logic        pending;
  logic        after_bist;
  logic        done;
  logic [16:0] fail_map;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second;
  logic [2:0]  drain;

  logic        single;
  logic        op_write;
  logic        op_value;
  logic        descending;
  logic        element_end;
  logic        march_end;

  // The gate is also open in reset, so that a two-state simulation that starts in reset still
  // applies the reset values behind it.
  cg_wrap u_cg (
    .clk     (clk),
    .enable  (~rst_n | (state != STATE_READY) | start | pending | bist_done),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  assign hist_zero_start = (state == STATE_ZERO_START);
  assign ready           = (state == STATE_READY) & ~pending;
  assign init_busy       = (state == STATE_ZERO_START) | (state == STATE_ZERO) | (state == STATE_INIT_PARTS);
  assign bist_busy       = pending | (state == STATE_MARCH) | (state == STATE_MARCH_DRAIN) |
                           (state == STATE_BIST_PARTS) | (after_bist & init_busy);
  assign bist_status     = {fail_map, 2'b00, |fail_map, done};

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign single      = (element == 3'd0) | (element == 3'd5);
  assign op_write    = (element == 3'd0) | second;
  assign op_value    = ((element == 3'd1) | (element == 3'd3)) ? second :
                       (((element == 3'd2) | (element == 3'd4)) ? ~second : 1'b0);
  assign descending  = (element == 3'd3) | (element == 3'd4);
  assign element_end = (single | second) & (address == 8'd255);
  assign march_end   = element_end & (element == 3'd5);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= STATE_ZERO_START;
      pending         <= 1'b0;
      after_bist      <= 1'b0;
      done            <= 1'b0;
      bist_done      <= 1'b0;
      fail_map        <= 17'd0;
      element         <= 3'd0;
      address         <= 8'd0;
      second          <= 1'b0;
      drain           <= 3'd0;
      part_bist_start <= 1'b0;
      hist_bist_en    <= 1'b0;
      hist_bist_req   <= 1'b0;
      hist_bist_we    <= 1'b0;
      hist_bist_addr  <= 8'd0;
      hist_bist_data  <= 1'b0;
    end else begin
      bist_done      <= 1'b0;
      part_bist_start <= 1'b0;
      hist_bist_req   <= 1'b0;

      if (start & ~bist_busy) begin
        pending  <= 1'b1;
        done     <= 1'b0;
        fail_map <= 17'd0;
      end

      if (hist_bist_check & hist_bist_error) begin
        fail_map[0] <= 1'b1;
      end

      case (state)
        STATE_ZERO_START: begin
          state <= STATE_ZERO;
        end
        STATE_ZERO: begin
          if (!hist_zero_busy) begin
            state <= STATE_INIT_PARTS;
          end
        end
        STATE_INIT_PARTS: begin
          if (part_busy == 4'h0) begin
            state      <= STATE_READY;
            after_bist <= 1'b0;
            done       <= done | after_bist;
            bist_done <= after_bist;
          end
        end
        STATE_READY: begin
          if (pending & sample_idle & ~coef_busy) begin
            state           <= STATE_MARCH;
            pending         <= 1'b0;
            part_bist_start <= 1'b1;
            hist_bist_en    <= 1'b1;
            element         <= 3'd0;
            address         <= 8'd0;
            second          <= 1'b0;
          end
        end
        STATE_MARCH: begin
          hist_bist_req  <= 1'b1;
          hist_bist_we   <= op_write;
          hist_bist_addr <= descending ? ~address : address;
          hist_bist_data <= op_value;
          if (single | second) begin
            second  <= 1'b0;
            address <= address + 8'd1;
          end else begin
            second <= 1'b1;
          end
          if (element_end) begin
            element <= element + 3'd1;
          end
          if (march_end) begin
            state <= STATE_MARCH_DRAIN;
            drain <= 3'd0;
          end
        end
        STATE_MARCH_DRAIN: begin
          drain <= drain + 3'd1;
          if (drain == 3'd5) begin
            state        <= STATE_BIST_PARTS;
            hist_bist_en <= 1'b0;
          end
        end
        default: begin
          if (part_bist_busy == 4'h0) begin
            state          <= STATE_ZERO_START;
            after_bist     <= 1'b1;
            fail_map[16:1] <= part_bist_fail;
          end
        end
      endcase
    end
  end

endmodule
