// Task sequencer. Each sample runs a HEAD window, 128 FX windows, the read-out of the 32 new filtered-x
// values, and 130 update windows: the ERR beat, the 128 UPD beats and one window without a beat that
// finishes the last tail products. A window starts when its beat is at the head of the skid buffer and
// lasts a fixed number of cycles, in which the lanes follow their programs and the SRAM accesses sit at
// fixed cycles. Coefficient accesses are served while idle and in the gaps between windows. A BIST
// request ends the sample in process and drops its beats. Reset and every BIST run are followed by
// zeroing all four SRAMs. Every control of the datapath leaves through a register, so the datapath runs
// one cycle behind the state here, and the lanes take their own copies of the window.

module seq (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [4:0]      head_len,
  input  logic [4:0]      fx_len,
  input  logic [4:0]      upd_len,
  input  logic [4:0]      spath_read0,
  input  logic [4:0]      spath_read1,
  input  logic [7:0][4:0] fxh_read_cycle,

  input  logic            beat_valid,
  input  logic [1:0]      beat_kind,
  input  logic            beat_waiting,
  output logic            beat_pop,
  output logic            accept_en,
  output logic            flush,

  input  logic            coef_active,
  output logic            coef_serve_en,
  input  logic            coef_tap_write,
  input  logic [8:0]      coef_tap_addr,
  input  logic [1:0]      coef_tap_mask,

  input  logic            bist_start,
  output logic            collar_start,
  input  logic            collar_done,

  output logic            head_window,
  output logic            fx_window,
  output logic            upd_window,
  output logic [4:0]      window_cycle,
  output logic            fx_first,
  output logic            grad_en,
  output logic            update_en,
  output logic            tail_en,
  output logic            tap0_refresh,
  output logic            parity,

  output logic            beat_load,
  output logic            beat_shift,
  output logic            error_load,
  output logic            init_clear,

  output logic            tail_read,
  output logic            tail_speaker,
  output logic            fx_read,
  output logic [4:0]      fx_read_index,

  input  logic            pack_valid,
  input  logic [2:0]      pack_pair,

  output logic [1:0]      fxh_req,
  output logic            fxh_we,
  output logic [8:0]      fxh_addr [2],
  output logic            taps_req,
  output logic            taps_we,
  output logic [1:0]      taps_wmask,
  output logic [8:0]      taps_addr,
  output logic            taps_from_update,
  output logic            spath_req,
  output logic            spath_we,
  output logic [7:0]      spath_addr,

  output logic [1:0]      spath_load,
  output logic [7:0]      fx_load,
  output logic            fx_from_pack,
  output logic            taps_load,
  output logic [1:0]      taps_load_pair,

  output logic            zeroing,
  output logic            busy,
  output logic            bist_busy
);

  typedef enum logic [2:0] {
    ST_INIT,
    ST_BIST,
    ST_IDLE,
    ST_HEAD,
    ST_FX,
    ST_FXOUT,
    ST_UPD
  } state_t;

  state_t      state;
  logic        in_window;
  logic [4:0]  wc;
  logic [4:0]  window_len;
  logic        window_end;
  logic        window_start;
  logic [7:0]  index;
  logic [7:0]  next_index;
  logic [8:0]  count;
  logic [6:0]  pointer;
  logic        bist_pending;
  logic        init_after_bist;
  logic        needs_beat;
  logic        last_window;
  logic [6:0]  fx_slot;
  logic [2:0]  settle;
  logic        gap;
  logic [7:0]  keep_next;
  logic [7:0]  keep_later;
  logic [7:0]  keep_write;

  logic [1:0]  spath_tag [4];
  logic [3:0]  fxh_tag [2][4];
  logic [2:0]  taps_tag [4];
  logic        abort;
  logic [1:0]  fxh_request;
  logic        fxh_write;
  logic [8:0]  fxh_address [2];
  logic        taps_request;
  logic        taps_write;
  logic [1:0]  taps_write_mask;
  logic [8:0]  taps_address;
  logic        taps_update_data;
  logic        spath_request;
  logic        spath_write;
  logic [7:0]  spath_address;
  logic [7:0]  fx_destination;

  // Window length and end
  always_comb begin
    unique case (state)
      ST_HEAD: window_len = head_len;
      ST_FX:   window_len = fx_len;
      default: window_len = upd_len;
    endcase
  end

  assign window_end  = in_window & (wc == window_len - 5'd1);
  assign next_index  = window_end ? index + 8'd1 : index;
  assign needs_beat  = ~(state == ST_UPD && next_index == 8'd129);
  assign last_window = (state == ST_FX && index == 8'd127) || (state == ST_UPD && index == 8'd129) || state == ST_HEAD;

  // A new window starts on the last cycle of the previous one if its beat is there
  always_comb begin
    window_start = 1'b0;
    if ((state == ST_FX || state == ST_UPD) && (!in_window || (window_end && !last_window))) begin
      window_start = needs_beat ? beat_valid : 1'b1;
    end
  end

  // State
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= ST_INIT;
      in_window       <= 1'b0;
      wc              <= 5'd0;
      index           <= 8'd0;
      count           <= 9'd0;
      pointer         <= 7'd0;
      bist_pending    <= 1'b0;
      init_after_bist <= 1'b0;
    end else begin
      if (bist_start) begin
        bist_pending <= 1'b1;
      end

      if (in_window) begin
        wc <= wc + 5'd1;
      end
      if (window_end) begin
        in_window <= 1'b0;
        wc        <= 5'd0;
      end
      if (window_start) begin
        in_window <= 1'b1;
        wc        <= 5'd0;
      end
      if (window_end && !last_window) begin
        index <= index + 8'd1;
      end

      unique case (state)
        ST_INIT: begin
          count <= count + 9'd1;
          if (count == 9'd511) begin
            state           <= ST_IDLE;
            init_after_bist <= 1'b0;
          end
        end

        ST_BIST: begin
          if (collar_done) begin
            state           <= ST_INIT;
            count           <= 9'd0;
            init_after_bist <= 1'b1;
          end
        end

        ST_IDLE: begin
          if (bist_pending && !coef_active) begin
            state        <= ST_BIST;
            bist_pending <= 1'b0;
          end else if (beat_valid && beat_kind == 2'd0) begin
            state     <= ST_HEAD;
            in_window <= 1'b1;
            wc        <= 5'd0;
            pointer   <= pointer + 7'd1;
          end
        end

        ST_HEAD: begin
          if (window_end) begin
            state <= ST_FX;
            index <= 8'd0;
          end
        end

        ST_FX: begin
          if (window_end && last_window) begin
            state <= ST_FXOUT;
            count <= 9'd0;
          end
        end

        ST_FXOUT: begin
          count <= count + 9'd1;
          if (pack_valid && pack_pair == 3'd7) begin
            state <= ST_UPD;
            index <= 8'd0;
          end
        end

        default: begin
          if (window_end && last_window) begin
            state <= ST_IDLE;
          end
        end
      endcase

      // A BIST request ends a sample in process once a coefficient access served in a gap is done
      if (bist_pending && state != ST_BIST && state != ST_INIT && state != ST_IDLE && !coef_active) begin
        state        <= ST_BIST;
        bist_pending <= 1'b0;
        in_window    <= 1'b0;
      end

    end
  end

  // Beat handshake
  assign beat_pop      = (window_start & needs_beat) | (state == ST_IDLE && beat_valid && !bist_pending);
  assign error_load    = window_start & (state == ST_UPD) & (next_index == 8'd0);
  assign accept_en     = (state != ST_INIT) & (state != ST_BIST) & ~bist_pending;
  assign flush         = (state == ST_BIST);
  assign gap           = (state == ST_FX || state == ST_UPD) && !in_window && settle == 3'd0;
  assign coef_serve_en = ((state == ST_IDLE) | gap) & ~beat_waiting & ~bist_pending;

  // A sample that BIST ends issues no more SRAM accesses, so none reaches a macro beside the collar's
  assign abort = bist_pending & (state != ST_BIST) & (state != ST_INIT) & (state != ST_IDLE);

  // Lane program selection, which each lane registers for itself
  assign head_window  = (state == ST_HEAD) & in_window;
  assign fx_window    = (state == ST_FX) & in_window;
  assign upd_window   = (state == ST_UPD) & in_window;
  assign window_cycle = wc;
  assign fx_first     = index == 8'd0;
  assign grad_en      = index <= 8'd127;
  assign update_en    = (index >= 8'd1) && (index <= 8'd128);
  assign tail_en      = index >= 8'd3;
  assign tap0_refresh = index == 8'd2;
  assign parity       = index[0];

  // Filtered-x histories: zeroing, new words from the read-out, and the words of the next window's gradients
  assign fx_slot = pointer - 7'(index + 8'd1);

  always_comb begin
    fxh_request    = 2'b00;
    fxh_write      = 1'b0;
    fxh_address[0] = count;
    fxh_address[1] = count;
    if (state == ST_INIT) begin
      fxh_request = 2'b11;
      fxh_write   = 1'b1;
    end else if (abort) begin
      fxh_request = 2'b00;
    end else if (state == ST_FXOUT) begin
      fxh_request[pack_pair[0]] = pack_valid;
      fxh_write                 = 1'b1;
      fxh_address[0]            = {pack_pair[2:1], pointer};
      fxh_address[1]            = {pack_pair[2:1], pointer};
    end else if (upd_window && index <= 8'd126) begin
      for (int i = 0; i < 8; i++) begin
        if (wc == fxh_read_cycle[i]) begin
          fxh_request[i % 2] = 1'b1;
          fxh_address[i % 2] = {2'(i / 2), fx_slot};
        end
      end
    end
  end

  // Coefficient writes in a gap of the update stream to taps already read. In the gap before window
  // index, the taps of index-2 wait for their write-back and those of index-1 for their update. The
  // write-back then leaves the written half alone, so the write lands after the update.
  assign keep_write = 8'(coef_tap_mask) << {coef_tap_addr[8:7], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep_next  <= 8'h00;
      keep_later <= 8'h00;
    end else if (state != ST_UPD) begin
      keep_next  <= 8'h00;
      keep_later <= 8'h00;
    end else if (window_end) begin
      keep_next  <= keep_later;
      keep_later <= 8'h00;
    end else if (coef_tap_write) begin
      if (index >= 8'd2 && coef_tap_addr[6:0] == 7'(index - 8'd2)) begin
        keep_next <= keep_next | keep_write;
      end
      if (index >= 8'd1 && coef_tap_addr[6:0] == 7'(index - 8'd1)) begin
        keep_later <= keep_later | keep_write;
      end
    end
  end

  // Taps: zeroing, write-back of the taps updated two windows before, read of the next window's taps
  always_comb begin
    taps_request     = 1'b0;
    taps_write       = 1'b0;
    taps_write_mask  = 2'b11;
    taps_address     = count;
    taps_update_data = 1'b0;
    if (state == ST_INIT) begin
      taps_request = 1'b1;
      taps_write   = 1'b1;
    end else if (abort) begin
      taps_request = 1'b0;
    end else if (upd_window && wc <= 5'd3 && index >= 8'd2) begin
      taps_request     = 1'b1;
      taps_write       = 1'b1;
      taps_write_mask  = ~2'(keep_next >> {wc[1:0], 1'b0});
      taps_address     = {wc[1:0], 7'(index - 8'd2)};
      taps_update_data = 1'b1;
    end else if (upd_window && wc >= upd_len - 5'd4 && index <= 8'd127) begin
      taps_request = 1'b1;
      taps_address = {2'(wc - (upd_len - 5'd4)), index[6:0]};
    end
  end

  // Secondary path: zeroing, and the next beat's words during HEAD and FX
  always_comb begin
    spath_request = 1'b0;
    spath_write   = 1'b0;
    spath_address = count[7:0];
    if (state == ST_INIT) begin
      spath_request = ~count[8];
      spath_write   = 1'b1;
    end else if (abort) begin
      spath_request = 1'b0;
    end else if (head_window && wc <= 5'd1) begin
      spath_request = 1'b1;
      spath_address = {wc[0], 7'd0};
    end else if (fx_window && index <= 8'd126 && (wc == spath_read0 || wc == spath_read1)) begin
      spath_request = 1'b1;
      spath_address = {wc == spath_read1, 7'(index + 8'd1)};
    end
  end

  // Read destinations, four cycles behind the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 4; d++) begin
        spath_tag[d]  <= 2'b00;
        taps_tag[d]   <= 3'b000;
        fxh_tag[0][d] <= 4'b0000;
        fxh_tag[1][d] <= 4'b0000;
      end
    end else begin
      spath_tag[0]  <= {spath_request & ~spath_write, spath_address[7]};
      taps_tag[0]   <= {taps_request & ~taps_write, taps_address[8:7]};
      fxh_tag[0][0] <= {fxh_request[0] & ~fxh_write, fxh_address[0][8:7], 1'b0};
      fxh_tag[1][0] <= {fxh_request[1] & ~fxh_write, fxh_address[1][8:7], 1'b1};
      for (int d = 1; d < 4; d++) begin
        spath_tag[d]  <= spath_tag[d - 1];
        taps_tag[d]   <= taps_tag[d - 1];
        fxh_tag[0][d] <= fxh_tag[0][d - 1];
        fxh_tag[1][d] <= fxh_tag[1][d - 1];
      end
    end
  end

  always_comb begin
    fx_destination = 8'h00;
    if (state == ST_FXOUT) begin
      fx_destination[pack_pair] = pack_valid;
    end else begin
      fx_destination[fxh_tag[0][3][2:0]] = fxh_tag[0][3][3];
      fx_destination[fxh_tag[1][3][2:0]] = fxh_tag[1][3][3];
    end
  end

  // Datapath controls, registered here so that no decode of the state reaches far into the partition.
  // The pack signals come back from the datapath one cycle late, which the packed word tolerates because
  // it holds for four cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_load        <= 1'b0;
      beat_shift       <= 1'b0;
      init_clear       <= 1'b0;
      tail_read        <= 1'b0;
      fx_read          <= 1'b0;
      fxh_req          <= 2'b00;
      fxh_we           <= 1'b0;
      taps_req         <= 1'b0;
      taps_we          <= 1'b0;
      taps_wmask       <= 2'b11;
      taps_from_update <= 1'b0;
      spath_req        <= 1'b0;
      spath_we         <= 1'b0;
      spath_load       <= 2'b00;
      fx_load          <= 8'h00;
      fx_from_pack     <= 1'b0;
      taps_load        <= 1'b0;
      zeroing          <= 1'b0;
    end else begin
      beat_load        <= beat_pop;
      beat_shift       <= window_start & (state == ST_UPD) & (next_index != 8'd0);
      init_clear       <= (state == ST_INIT) && (count == 9'd0);
      tail_read        <= head_window & (wc >= head_len - 5'd2);
      fx_read          <= (state == ST_FXOUT) && (count >= 9'd2) && (count <= 9'd33);
      fxh_req          <= fxh_request;
      fxh_we           <= fxh_write;
      taps_req         <= taps_request;
      taps_we          <= taps_write;
      taps_wmask       <= taps_write_mask;
      taps_from_update <= taps_update_data;
      spath_req        <= spath_request;
      spath_we         <= spath_write;
      spath_load       <= {spath_tag[3][1] & spath_tag[3][0], spath_tag[3][1] & ~spath_tag[3][0]};
      fx_load          <= fx_destination;
      fx_from_pack     <= state == ST_FXOUT;
      taps_load        <= taps_tag[3][2];
      zeroing          <= state == ST_INIT;
    end
  end

  always_ff @(posedge clk) begin
    tail_speaker   <= wc == head_len - 5'd1;
    fx_read_index  <= 5'(count - 9'd2);
    fxh_addr[0]    <= fxh_address[0];
    fxh_addr[1]    <= fxh_address[1];
    taps_addr      <= taps_address;
    spath_addr     <= spath_address;
    taps_load_pair <= taps_tag[3][1:0];
  end

  // Busy covers work in hand, not the wait for a beat. After each window its last lane results and SRAM
  // reads take up to seven more cycles to land.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 3'd0;
    end else if (in_window) begin
      settle <= 3'd7;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  assign busy      = (state == ST_INIT) | (state == ST_BIST) | (state == ST_FXOUT) | in_window | beat_waiting | (settle != 3'd0) | bist_pending;
  assign bist_busy = bist_pending | (state == ST_BIST) | ((state == ST_INIT) & init_after_bist);
  assign collar_start = bist_pending & (state != ST_BIST) & (state != ST_INIT) & ~coef_active;

endmodule
