// Output stage: gain, saturation, divergence monitor and transmit order.
// Once all four partitions have delivered their sums, the eight speakers pass one per cycle
// through a five-stage pipeline (select, four partial products, two pair sums, product, saturate
// and transmit word), speaker 0 first. The gain ramp steps once per accepted frame, well before the sums arrive. An
// overrun sends the last eight transmitted samples again through the same final stage.

module out_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // speaker sums, speaker j at [32j+31:32j]
  input  logic [3:0]   spk_ready,
  input  logic [255:0] spk_sum,

  input  logic         accept,
  input  logic         overrun,

  input  logic [15:0]  gain,
  input  logic [15:0]  gain_step,
  input  logic [15:0]  div_thresh,
  input  logic [3:0]   div_count,
  input  logic [47:0]  tx_slot,
  input  logic [7:0]   freeze_clear,

  output logic [7:0]   freeze,
  output logic         div_event,
  output logic [31:0]  tx_word
);

  logic        unit_clk;
  logic        active;

  // gathering and sequencing
  logic [3:0]  got;
  logic        all_got;
  logic        start_normal;
  logic        start_repeat;
  logic        repeat_pending;
  logic        run;
  logic        run_repeat;
  logic [2:0]  speaker;
  logic [2:0]  issue_speaker;

  // gain ramp
  logic        ramp_go;
  logic [15:0] gain_now;
  logic        ramp_up;
  logic        ramp_down;
  logic [16:0] ramp_sum;
  logic [16:0] ramp_diff;

  // pipeline
  logic        p1_valid;
  logic        p1_repeat;
  logic [2:0]  p1_speaker;
  logic [31:0] p1_sum;
  logic        p2_valid;
  logic        p2_repeat;
  logic [2:0]  p2_speaker;
  logic [35:0] p2_part [4];
  logic [16:0] p2_magnitude;
  logic        p3_valid;
  logic        p3_repeat;
  logic [2:0]  p3_speaker;
  logic [39:0] p3_pair_low;
  logic [39:0] p3_pair_high;
  logic        p3_over;
  logic        p4_valid;
  logic        p4_repeat;
  logic [2:0]  p4_speaker;
  logic [47:0] product;
  logic [25:0] p4_scaled;
  logic        p4_over;

  logic [23:0] last_sample [8];
  logic [3:0]  over_count [8];
  logic [23:0] saturated;
  logic [23:0] sample;
  logic [3:0]  count_now;
  logic [3:0]  count_next;
  logic        freeze_now;

  // The gate is also open in reset, so that a two-state simulation that starts in reset still
  // applies the reset values behind it.
  assign active = ~rst_n | (|spk_ready) | (|got) | run | repeat_pending | overrun | accept | ramp_go |
                  p1_valid | p2_valid | p3_valid | p4_valid | tx_word[30] | (|freeze_clear);

  cg_wrap u_cg (
    .clk     (clk),
    .enable  (active),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // Gather the four partitions' sums
  assign all_got       = &(got | spk_ready);
  assign start_normal  = ~run & all_got;
  assign start_repeat  = ~run & ~all_got & repeat_pending;
  assign issue_speaker = run ? speaker : 3'd0;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      got            <= 4'b0000;
      repeat_pending <= 1'b0;
      run            <= 1'b0;
      run_repeat     <= 1'b0;
      speaker        <= 3'd0;
    end else begin
      if (start_normal) begin
        got <= 4'b0000;
      end else begin
        got <= got | spk_ready;
      end

      if (overrun) begin
        repeat_pending <= 1'b1;
      end else if (start_repeat) begin
        repeat_pending <= 1'b0;
      end

      if (start_normal | start_repeat) begin
        run        <= 1'b1;
        run_repeat <= start_repeat;
        speaker    <= 3'd1;
      end else if (run) begin
        run     <= (speaker != 3'd7);
        speaker <= speaker + 3'd1;
      end
    end
  end

  // Gain ramp, one step per accepted frame
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_go  <= 1'b0;
      gain_now <= 16'h0000;
    end else begin
      ramp_go <= accept;
      if (ramp_go) begin
        if (ramp_up) begin
          gain_now <= (ramp_sum > {1'b0, gain}) ? gain : ramp_sum[15:0];
        end else if (ramp_down) begin
          gain_now <= (ramp_diff[16] | (ramp_diff[15:0] < gain)) ? gain : ramp_diff[15:0];
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (accept) begin
      ramp_up   <= gain_now < gain;
      ramp_down <= gain_now > gain;
      ramp_sum  <= {1'b0, gain_now} + {1'b0, gain_step};
      ramp_diff <= {1'b0, gain_now} - {1'b0, gain_step};
    end
  end

  // Pipeline valid and tags
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
    end else begin
      p1_valid <= start_normal | start_repeat | run;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    p1_repeat  <= run ? run_repeat : start_repeat;
    p1_speaker <= issue_speaker;
    p2_repeat  <= p1_repeat;
    p2_speaker <= p1_speaker;
    p3_repeat  <= p2_repeat;
    p3_speaker <= p2_speaker;
    p4_repeat  <= p3_repeat;
    p4_speaker <= p3_speaker;
  end

  // Select, then the 32x16 gain product in three stages: four 32x4 partial products, two pair
  // sums and the full product. The partial products fit in 36 bits, the pairs in 40 and the
  // product in 48.
  assign product = {p3_pair_high, 8'h00} + {{8{p3_pair_low[39]}}, p3_pair_low};

  always_ff @(posedge unit_clk) begin
    p1_sum <= spk_sum[32*issue_speaker +: 32];
    for (int i = 0; i < 4; i++) begin
      p2_part[i] <= $signed(p1_sum) * $signed({1'b0, gain_now[4*i +: 4]});
    end
    p2_magnitude <= p1_sum[31] ? (17'd0 - {p1_sum[31], p1_sum[31:16]}) : {1'b0, p1_sum[31:16]};
    p3_pair_low  <= {p2_part[1], 4'h0} + {{4{p2_part[0][35]}}, p2_part[0]};
    p3_pair_high <= {p2_part[3], 4'h0} + {{4{p2_part[2][35]}}, p2_part[2]};
    p3_over      <= (div_thresh != 16'h0000) & (p2_magnitude >= {1'b0, div_thresh});
    p4_scaled    <= product[47:22];
    p4_over      <= p3_over;
  end

  // Saturation to 24 bits of the product shifted right by 22

  always_comb begin
    if ((p4_scaled[25:23] == 3'b000) | (p4_scaled[25:23] == 3'b111)) begin
      saturated = p4_scaled[23:0];
    end else if (p4_scaled[25]) begin
      saturated = 24'h80_0000;
    end else begin
      saturated = 24'h7F_FFFF;
    end
  end

  assign sample = p4_repeat ? last_sample[p4_speaker] : saturated;

  // Divergence count of the speaker in the last stage
  assign count_now  = over_count[p4_speaker];
  assign count_next = p4_over ? (count_now + {3'b000, (count_now != 4'd15)}) : 4'd0;
  assign freeze_now = p4_valid & ~p4_repeat & p4_over & (div_count != 4'd0) & (count_next >= div_count);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_word   <= 32'h0000_0000;
      freeze    <= 8'h00;
      div_event <= 1'b0;
      for (int j = 0; j < 8; j++) begin
        last_sample[j] <= 24'h00_0000;
        over_count[j]  <= 4'd0;
      end
    end else begin
      if (p4_valid) begin
        tx_word <= {(p4_speaker == 3'd0), 1'b1, tx_slot[6*p4_speaker +: 6], sample};
      end else begin
        tx_word <= 32'h0000_0000;
      end

      div_event <= freeze_now;

      // A clear in the cycle of a new divergence event of that speaker leaves FREEZE set, and a
      // clear meeting any update of the speaker's count leaves the count as updated
      for (int j = 0; j < 8; j++) begin
        if (p4_valid & ~p4_repeat & (p4_speaker == j[2:0])) begin
          last_sample[j] <= saturated;
          over_count[j]  <= count_next;
        end else if (freeze_clear[j]) begin
          over_count[j]  <= 4'd0;
        end
        freeze[j] <= (freeze[j] & ~freeze_clear[j]) | (freeze_now & (p4_speaker == j[2:0]));
      end
    end
  end

endmodule
