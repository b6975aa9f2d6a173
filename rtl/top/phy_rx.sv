// Receive slot map and frame assembly.
// Each receive word is compared with the eight channel slots in a registered decode stage, then
// the assembly registers collect the frame's four references and four mics. When the references
// are complete the frame is accepted (or dropped as an overrun while the previous sample is still
// being broadcast), and the error samples are handed to err_regs once the mics are complete, at the
// next frame start, or when the engine stops taking frames.

module phy_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // receive word from phy_io
  input  logic        rx_valid,
  input  logic        rx_start,
  input  logic [5:0]  rx_slot,
  input  logic [15:0] rx_value,

  // slot map, reference r at [6r+5:6r], mic m at [6m+5:6m]
  input  logic [23:0] slot_ref,
  input  logic [23:0] slot_mic,

  input  logic        frames_enable,
  input  logic        sample_idle,

  // accepted frame, reference r at [16r+15:16r]
  output logic        accept,
  output logic [63:0] ref_data,

  // error samples, loaded into err_regs in the cycle of err_load
  output logic        err_load,
  output logic [63:0] err_data,
  output logic        err_event,

  output logic        overrun,
  output logic        frame_error
);

  logic        word_clk;
  logic        dec_valid;
  logic        dec_start;
  logic [3:0]  dec_ref_hit;
  logic [3:0]  dec_mic_hit;
  logic [15:0] dec_value;

  logic        frame_open;
  logic        refs_done;
  logic        err_pending;
  logic        error_counted;
  logic [3:0]  ref_have;
  logic [3:0]  mic_have;
  logic [15:0] ref_value [4];
  logic [15:0] mic_value [4];

  logic        word;
  logic        open_now;
  logic        in_frame;
  logic        close_now;
  logic [3:0]  ref_take;
  logic [3:0]  mic_take;
  logic [3:0]  ref_have_next;
  logic [3:0]  mic_have_next;
  logic        refs_complete;
  logic        accept_now;
  logic        overrun_now;
  logic        err_close;
  logic        err_complete;
  logic        err_at_accept;
  logic        err_force;
  logic        duplicate;
  logic        mics_missing;
  logic        refs_missing;
  logic        error_now;

  // The decode stage and value registers run only with receive words. The gate is also open in
  // reset, so that a two-state simulation that starts in reset still applies the reset values.
  cg_wrap u_cg (
    .clk     (clk),
    .enable  (~rst_n | rx_valid | dec_valid),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_start <= 1'b0;
    end else begin
      dec_valid <= rx_valid;
      dec_start <= rx_start;
    end
  end

  always_ff @(posedge word_clk) begin
    dec_value <= rx_value;
    for (int i = 0; i < 4; i++) begin
      dec_ref_hit[i] <= (rx_slot == slot_ref[6*i +: 6]);
      dec_mic_hit[i] <= (rx_slot == slot_mic[6*i +: 6]);
    end
  end

  // Frame events
  assign word      = dec_valid & frames_enable;
  assign open_now  = word & dec_start;
  assign in_frame  = word & ~dec_start & frame_open;
  assign close_now = open_now & frame_open;

  assign ref_take = open_now ? dec_ref_hit : (in_frame ? (dec_ref_hit & ~ref_have) : 4'b0000);
  assign mic_take = open_now ? dec_mic_hit : (in_frame ? (dec_mic_hit & ~mic_have) : 4'b0000);

  assign ref_have_next = (open_now ? 4'b0000 : ref_have) | ref_take;
  assign mic_have_next = (open_now ? 4'b0000 : mic_have) | mic_take;

  assign refs_complete = (open_now | (in_frame & ~refs_done)) & (&ref_have_next);
  assign accept_now    = refs_complete & sample_idle;
  assign overrun_now   = refs_complete & ~sample_idle;

  assign err_close     = close_now & err_pending;
  assign err_complete  = in_frame & err_pending & (&mic_have_next);
  assign err_at_accept = accept_now & (&mic_have_next);
  assign err_force     = ~frames_enable & err_pending;
  assign err_load      = err_close | err_complete | err_at_accept | err_force;

  // At a frame start the old frame's mics go out, otherwise the word's own mic is included
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (err_close) begin
        err_data[16*i +: 16] = mic_have[i] ? mic_value[i] : 16'h0000;
      end else if (mic_take[i]) begin
        err_data[16*i +: 16] = dec_value;
      end else if (mic_have[i] & ~open_now) begin
        err_data[16*i +: 16] = mic_value[i];
      end else begin
        err_data[16*i +: 16] = 16'h0000;
      end
    end
  end

  // Frame errors, at most one per frame
  assign duplicate    = in_frame & (|((dec_ref_hit & ref_have) | (dec_mic_hit & mic_have)));
  assign mics_missing = err_close & ~(&mic_have);
  assign refs_missing = close_now & ~refs_done;
  assign error_now    = (duplicate | mics_missing | refs_missing) & ~error_counted;

  // Assembly state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open    <= 1'b0;
      refs_done     <= 1'b0;
      err_pending   <= 1'b0;
      error_counted <= 1'b0;
      ref_have      <= 4'b0000;
      mic_have      <= 4'b0000;
    end else if (!frames_enable) begin
      frame_open    <= 1'b0;
      refs_done     <= 1'b0;
      err_pending   <= 1'b0;
      error_counted <= 1'b0;
      ref_have      <= 4'b0000;
      mic_have      <= 4'b0000;
    end else if (open_now | in_frame) begin
      frame_open    <= ~overrun_now;
      refs_done     <= (refs_done & ~open_now) | refs_complete;
      err_pending   <= (err_pending & ~err_load) | (accept_now & ~(&mic_have_next));
      error_counted <= (error_counted & ~open_now) | duplicate;
      ref_have      <= ref_have_next;
      mic_have      <= mic_have_next;
    end
  end

  always_ff @(posedge word_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (ref_take[i]) begin
        ref_value[i] <= dec_value;
      end
      if (mic_take[i]) begin
        mic_value[i] <= dec_value;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ref_data[16*i +: 16] = ref_value[i];
    end
  end

  // Event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept      <= 1'b0;
      overrun     <= 1'b0;
      frame_error <= 1'b0;
      err_event   <= 1'b0;
    end else begin
      accept      <= accept_now;
      overrun     <= overrun_now;
      frame_error <= error_now;
      err_event   <= err_load;
    end
  end

endmodule
