// Bit-accurate reference model of the road-noise cancellation engine

package rnc_model_pkg;

  // Register map
  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CTRL          = 16'h0004;
  localparam logic [15:0] ADDR_STATUS        = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_PENDING   = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE    = 16'h0010;
  localparam logic [15:0] ADDR_MU            = 16'h0014;
  localparam logic [15:0] ADDR_LEAK          = 16'h0018;
  localparam logic [15:0] ADDR_GAIN          = 16'h001C;
  localparam logic [15:0] ADDR_GAIN_STEP     = 16'h0020;
  localparam logic [15:0] ADDR_DIV_THRESH    = 16'h0024;
  localparam logic [15:0] ADDR_DIV_COUNT     = 16'h0028;
  localparam logic [15:0] ADDR_FREEZE        = 16'h002C;
  localparam logic [15:0] ADDR_RX_SLOT0      = 16'h0030;
  localparam logic [15:0] ADDR_RX_SLOT1      = 16'h0034;
  localparam logic [15:0] ADDR_TX_SLOT0      = 16'h0038;
  localparam logic [15:0] ADDR_TX_SLOT1      = 16'h003C;
  localparam logic [15:0] ADDR_BIST_CTRL     = 16'h0040;
  localparam logic [15:0] ADDR_BIST_STATUS   = 16'h0044;
  localparam logic [15:0] ADDR_FRAMES        = 16'h0048;
  localparam logic [15:0] ADDR_OVERRUNS      = 16'h004C;
  localparam logic [15:0] ADDR_FRAME_ERRORS  = 16'h0050;
  localparam logic [15:0] ADDR_SAMPLE_CYCLES = 16'h0054;
  localparam logic [15:0] ADDR_PHY           = 16'h1000;
  localparam logic [15:0] ADDR_COEF          = 16'h8000;

  localparam logic [31:0] ID_VALUE     = 32'h524E_4301;
  localparam logic [15:0] PHY_ID_VALUE = 16'h0AB5;
  localparam logic [31:0] SLOT_MASK    = 32'h3F3F_3F3F;

  // Interrupt bits
  localparam int IRQ_OVERRUN     = 0;
  localparam int IRQ_FRAME_ERROR = 1;
  localparam int IRQ_DIVERGENCE  = 2;
  localparam int IRQ_BIST_DONE   = 3;

  // Sample timing bounds, in core cycles. A sample is surely finished
  // FINISH_BOUND cycles after both its HEAD and its ERR trigger. That is the
  // five-lane sample time (about 2,650 cycles) with more than 1,000 cycles of
  // margin, and the bench fails a run whose SAMPLE_CYCLES eats into that
  // margin. It is surely still running within BUSY_HEAD_BOUND cycles of its
  // HEAD or BUSY_ERR_BOUND cycles of its ERR, because the FX stream alone
  // needs two history reads for each of its 128 beats and the UPD stream has
  // 128 beats behind the ERR. The bench keeps every frame clear of the gap
  // between the two, and the model flags it.
  localparam longint FINISH_BOUND    = 4000;
  localparam longint BUSY_HEAD_BOUND = 250;
  localparam longint BUSY_ERR_BOUND  = 120;

  localparam int TAPS = 128;

  // Saturation and wrap helpers
  function automatic longint wrap48(longint value);
    return (value <<< 16) >>> 16;
  endfunction

  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low  = -(longint'(1) <<< (width - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  typedef struct {
    logic [7:0][31:0] words;
    longint           trigger_cycle;
    bit               repeated;
    int unsigned      frame_number;
  } tx_group_t;

  typedef enum int {FRAME_ASSEMBLING, FRAME_ACCEPTED, FRAME_DROPPED} frame_state_t;

  class rnc_model;

    // Core-domain registers
    logic [1:0]  ctrl;
    logic [3:0]  irq_pending;
    logic [3:0]  irq_enable;
    logic [14:0] mu;
    logic [4:0]  leak;
    logic [15:0] gain;
    logic [15:0] gain_step;
    logic [15:0] div_thresh;
    logic [3:0]  div_count;
    logic [7:0]  freeze;
    logic [31:0] rx_slot0;
    logic [31:0] rx_slot1;
    logic [31:0] tx_slot0;
    logic [31:0] tx_slot1;
    logic [31:0] bist_status;
    logic [15:0] frames;
    logic [15:0] overruns;
    logic [15:0] frame_errors;
    int unsigned samples_since_clear;
    logic [15:0] phy_regs [64];

    bit init_running;
    bit bist_running;

    // Memories and datapath state (history index t = sample pointer mod 128)
    shortint ref_hist [4][TAPS];
    int      taps     [4][2][4][TAPS];
    shortint spath    [4][2][4][TAPS];
    shortint fx_hist  [4][2][4][4][TAPS];
    int      tap0     [4][2][4];
    longint  tail     [4][2];
    int      pointer;

    // Sample in process and the configuration sampled with its ERR beat
    bit      sample_pending;
    bit      err_taken;
    shortint err_value [4];
    bit      cfg_adapt;
    bit      cfg_frozen [4][2];
    int      cfg_mu;
    int      cfg_leak;

    // Coefficient writes that land after the sample in process
    logic [1:0]  deferred_part [$];
    logic [10:0] deferred_addr [$];
    logic [31:0] deferred_data [$];

    // Output stage
    int          gain_now;
    int          div_counter [8];
    logic [23:0] last_out [8];
    int          last_speaker_sum [8];

    // Completes the model's sample once the engine is surely idle
    function void settle(longint cycle);
      if (sample_pending && err_taken && previous_finished(cycle) == 1) begin
        finish();
      end
    endfunction

    // Frame assembly
    bit           armed;
    frame_state_t frame_state;
    bit           ref_seen [4];
    shortint      ref_value [4];
    bit           mic_seen [4];
    shortint      mic_value [4];
    bit           frame_error_counted;
    bit           err_waiting;
    bit           any_sample;
    longint       head_cycle;
    longint       err_cycle;
    int unsigned  frame_number;

    tx_group_t expected [$];
    string     faults [$];

    function new();
      reset();
    endfunction

    function rnc_model clone();
      rnc_model copy;
      copy = new();
      copy.ctrl = ctrl;
      copy.irq_pending = irq_pending;
      copy.irq_enable = irq_enable;
      copy.mu = mu;
      copy.leak = leak;
      copy.gain = gain;
      copy.gain_step = gain_step;
      copy.div_thresh = div_thresh;
      copy.div_count = div_count;
      copy.freeze = freeze;
      copy.rx_slot0 = rx_slot0;
      copy.rx_slot1 = rx_slot1;
      copy.tx_slot0 = tx_slot0;
      copy.tx_slot1 = tx_slot1;
      copy.bist_status = bist_status;
      copy.frames = frames;
      copy.overruns = overruns;
      copy.frame_errors = frame_errors;
      copy.samples_since_clear = samples_since_clear;
      copy.phy_regs = phy_regs;
      copy.init_running = init_running;
      copy.bist_running = bist_running;
      foreach (ref_hist[r, t]) begin
        copy.ref_hist[r][t] = ref_hist[r][t];
      end
      foreach (taps[p, sp, r, k]) begin
        copy.taps[p][sp][r][k] = taps[p][sp][r][k];
        copy.spath[p][sp][r][k] = spath[p][sp][r][k];
      end
      foreach (fx_hist[p, sp, r, m, t]) begin
        copy.fx_hist[p][sp][r][m][t] = fx_hist[p][sp][r][m][t];
      end
      foreach (tap0[p, sp, r]) begin
        copy.tap0[p][sp][r] = tap0[p][sp][r];
      end
      foreach (tail[p, sp]) begin
        copy.tail[p][sp] = tail[p][sp];
      end
      copy.pointer = pointer;
      copy.sample_pending = sample_pending;
      copy.err_taken = err_taken;
      copy.err_value = err_value;
      copy.cfg_adapt = cfg_adapt;
      copy.cfg_frozen = cfg_frozen;
      copy.cfg_mu = cfg_mu;
      copy.cfg_leak = cfg_leak;
      copy.deferred_part = deferred_part;
      copy.deferred_addr = deferred_addr;
      copy.deferred_data = deferred_data;
      copy.gain_now = gain_now;
      copy.div_counter = div_counter;
      copy.last_out = last_out;
      copy.last_speaker_sum = last_speaker_sum;
      copy.armed = armed;
      copy.frame_state = frame_state;
      copy.ref_seen = ref_seen;
      copy.ref_value = ref_value;
      copy.mic_seen = mic_seen;
      copy.mic_value = mic_value;
      copy.frame_error_counted = frame_error_counted;
      copy.err_waiting = err_waiting;
      copy.any_sample = any_sample;
      copy.head_cycle = head_cycle;
      copy.err_cycle = err_cycle;
      copy.frame_number = frame_number;
      copy.expected = expected;
      copy.faults = faults;
      return copy;
    endfunction

    // Whether another outcome has reached the same state, so one of the two can go
    function bit same_as(rnc_model other);
      if (freeze != other.freeze || irq_pending != other.irq_pending || sample_pending != other.sample_pending) begin
        return 0;
      end
      if (deferred_addr.size() != 0 || other.deferred_addr.size() != 0 || expected.size() != other.expected.size()) begin
        return 0;
      end
      foreach (last_out[j]) begin
        if (last_out[j] != other.last_out[j] || div_counter[j] != other.div_counter[j]) begin
          return 0;
        end
      end
      foreach (tail[p, sp]) begin
        if (tail[p][sp] != other.tail[p][sp]) begin
          return 0;
        end
      end
      foreach (tap0[p, sp, r]) begin
        if (tap0[p][sp][r] != other.tap0[p][sp][r]) begin
          return 0;
        end
      end
      foreach (taps[p, sp, r, k]) begin
        if (taps[p][sp][r][k] != other.taps[p][sp][r][k] || spath[p][sp][r][k] != other.spath[p][sp][r][k]) begin
          return 0;
        end
      end
      foreach (fx_hist[p, sp, r, m, t]) begin
        if (fx_hist[p][sp][r][m][t] != other.fx_hist[p][sp][r][m][t]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Core reset returns the registers to their defaults, and the init after it zeroes the memories
    function void reset();
      ctrl = '0;
      irq_pending = '0;
      irq_enable = '0;
      mu = '0;
      leak = '0;
      gain = 16'h8000;
      gain_step = 16'h0800;
      div_thresh = 16'h4000;
      div_count = 4'd8;
      freeze = '0;
      rx_slot0 = 32'h0302_0100;
      rx_slot1 = 32'h0706_0504;
      tx_slot0 = 32'h0302_0100;
      tx_slot1 = 32'h0706_0504;
      bist_status = '0;
      frames = '0;
      overruns = '0;
      frame_errors = '0;
      samples_since_clear = 0;
      foreach (phy_regs[i]) begin
        phy_regs[i] = '0;
      end
      phy_regs[0] = PHY_ID_VALUE;
      bist_running = 0;
      gain_now = 0;
      foreach (div_counter[j]) begin
        div_counter[j] = 0;
        last_out[j] = '0;
        last_speaker_sum[j] = 0;
      end
      any_sample = 0;
      head_cycle = 0;
      err_cycle = 0;
      frame_number = 0;
      expected.delete();
      clear_memories();
      init_running = 1;
    endfunction

    function void init_done();
      init_running = 0;
    endfunction

    // Every SRAM word and the tap-0 and tail flops are zero after init
    function void clear_memories();
      foreach (ref_hist[r, t]) begin
        ref_hist[r][t] = 0;
      end
      foreach (taps[p, s, r, k]) begin
        taps[p][s][r][k] = 0;
      end
      foreach (spath[p, s, m, k]) begin
        spath[p][s][m][k] = 0;
      end
      foreach (fx_hist[p, s, r, m, t]) begin
        fx_hist[p][s][r][m][t] = 0;
      end
      foreach (tap0[p, s, r]) begin
        tap0[p][s][r] = 0;
      end
      foreach (tail[p, s]) begin
        tail[p][s] = 0;
      end
      pointer = 0;
      sample_pending = 0;
      err_taken = 0;
      deferred_part.delete();
      deferred_addr.delete();
      deferred_data.delete();
      armed = 0;
      frame_state = FRAME_ASSEMBLING;
      err_waiting = 0;
      open_frame();
    endfunction

    function bit ready();
      return ctrl[0] && !init_running && !bist_running;
    endfunction

    function bit irq_level();
      return |(irq_pending & irq_enable);
    endfunction

    function void raise_irq(int source);
      irq_pending[source] = 1'b1;
    endfunction

    // Registers

    function logic [5:0] tx_slot(int speaker);
      logic [31:0] map;
      map = (speaker < 4) ? tx_slot0 : tx_slot1;
      return map[8 * (speaker % 4) +: 6];
    endfunction

    function bit is_phy_address(logic [15:0] addr);
      return addr >= ADDR_PHY && addr <= (ADDR_PHY + 16'h00FC);
    endfunction

    function bit is_coef_address(logic [15:0] addr);
      return addr >= ADDR_COEF;
    endfunction

    // Expected read data and error, with exact = 0 where the value depends on timing
    function void reg_read(logic [15:0] byte_addr, output logic [31:0] data, output bit error, output bit exact);
      logic [15:0] addr;
      addr = {byte_addr[15:2], 2'b00};
      data = '0;
      error = 0;
      exact = 1;
      if (is_phy_address(addr)) begin
        data = {16'h0, phy_regs[addr[7:2]]};
        return;
      end
      case (addr)
        ADDR_ID:            data = ID_VALUE;
        ADDR_CTRL:          data = {30'h0, ctrl};
        ADDR_STATUS: begin
          data = {29'h0, bist_running, init_running, sample_pending | err_waiting};
          exact = !sample_pending && !err_waiting && !bist_running;
        end
        ADDR_IRQ_PENDING:   data = {28'h0, irq_pending};
        ADDR_IRQ_ENABLE:    data = {28'h0, irq_enable};
        ADDR_MU:            data = {17'h0, mu};
        ADDR_LEAK:          data = {27'h0, leak};
        ADDR_GAIN:          data = {16'h0, gain};
        ADDR_GAIN_STEP:     data = {16'h0, gain_step};
        ADDR_DIV_THRESH:    data = {16'h0, div_thresh};
        ADDR_DIV_COUNT:     data = {28'h0, div_count};
        ADDR_FREEZE:        data = {24'h0, freeze};
        ADDR_RX_SLOT0:      data = rx_slot0;
        ADDR_RX_SLOT1:      data = rx_slot1;
        ADDR_TX_SLOT0:      data = tx_slot0;
        ADDR_TX_SLOT1:      data = tx_slot1;
        ADDR_BIST_CTRL:     data = '0;
        ADDR_BIST_STATUS:   data = bist_status;
        ADDR_FRAMES:        data = {16'h0, frames};
        ADDR_OVERRUNS:      data = {16'h0, overruns};
        ADDR_FRAME_ERRORS:  data = {16'h0, frame_errors};
        ADDR_SAMPLE_CYCLES: exact = (samples_since_clear == 0);
        default:            error = 1;
      endcase
    endfunction

    // Returns the expected error flag
    function bit reg_write(logic [15:0] byte_addr, logic [31:0] data, longint cycle = 0);
      logic [15:0] addr;
      addr = {byte_addr[15:2], 2'b00};
      if (is_phy_address(addr)) begin
        if (addr[7:2] != 0) begin
          phy_regs[addr[7:2]] = data[15:0];
        end
        return 0;
      end
      case (addr)
        ADDR_CTRL: begin
          // Clearing ENABLE sends a waiting ERR at once, missing mics as 0, with no frame error
          if (ctrl[0] && !data[0] && frame_state == FRAME_ACCEPTED && err_waiting) begin
            take_err(cycle);
          end
          if (data[0] != ctrl[0]) begin
            armed = 0;
            open_frame();
          end
          ctrl = data[1:0];
        end
        ADDR_IRQ_PENDING:   irq_pending = irq_pending & ~data[3:0];
        ADDR_IRQ_ENABLE:    irq_enable = data[3:0];
        ADDR_MU:            mu = data[14:0];
        ADDR_LEAK:          leak = data[4:0];
        ADDR_GAIN:          gain = data[15:0];
        ADDR_GAIN_STEP:     gain_step = data[15:0];
        ADDR_DIV_THRESH:    div_thresh = data[15:0];
        ADDR_DIV_COUNT:     div_count = data[3:0];
        ADDR_FREEZE: begin
          for (int j = 0; j < 8; j++) begin
            if (data[j]) begin
              freeze[j] = 1'b0;
              div_counter[j] = 0;
            end
          end
        end
        ADDR_RX_SLOT0:      rx_slot0 = data & SLOT_MASK;
        ADDR_RX_SLOT1:      rx_slot1 = data & SLOT_MASK;
        ADDR_TX_SLOT0:      tx_slot0 = data & SLOT_MASK;
        ADDR_TX_SLOT1:      tx_slot1 = data & SLOT_MASK;
        ADDR_BIST_CTRL: begin
          if (data[0]) begin
            bist_start();
          end
        end
        ADDR_SAMPLE_CYCLES: samples_since_clear = 0;
        default:            return 1;
      endcase
      return 0;
    endfunction

    // BIST ends a sample in process early. The memories come out zeroed, and
    // frames wait for a new frame start
    function void bist_start();
      sample_pending = 0;
      err_waiting = 0;
      deferred_part.delete();
      deferred_addr.delete();
      deferred_data.delete();
      bist_status = '0;
      bist_running = 1;
      armed = 0;
      open_frame();
    endfunction

    function void bist_done();
      clear_memories();
      bist_running = 0;
      bist_status = 32'h1;
      raise_irq(IRQ_BIST_DONE);
    endfunction

    // Coefficients

    function logic [31:0] coef_value(int part, logic [10:0] addr);
      int speaker;
      int channel;
      int tap;
      if (addr[10] == 1'b0) begin
        speaker = addr[9];
        channel = addr[8:7];
        tap = addr[6:0];
        return taps[part][speaker][channel][tap];
      end
      if (addr[9] == 1'b0) begin
        speaker = addr[8];
        tap = addr[7:1];
        channel = 2 * addr[0];
        return {spath[part][speaker][channel + 1][tap], spath[part][speaker][channel][tap]};
      end
      return '0;
    endfunction

    function void coef_store(int part, logic [10:0] addr, logic [31:0] data);
      int speaker;
      int channel;
      int tap;
      if (addr[10] == 1'b0) begin
        speaker = addr[9];
        channel = addr[8:7];
        tap = addr[6:0];
        taps[part][speaker][channel][tap] = data;
      end else if (addr[9] == 1'b0) begin
        speaker = addr[8];
        tap = addr[7:1];
        channel = 2 * addr[0];
        spath[part][speaker][channel][tap] = data[15:0];
        spath[part][speaker][channel + 1][tap] = data[31:16];
      end
    endfunction

    // A write served while the engine is idle
    function void coef_write(int part, logic [10:0] addr, logic [31:0] data);
      finish();
      coef_store(part, addr, data);
    endfunction

    // A write served while a sample is in process, landing before the read of
    // that word in the sample (early = 1) or after the sample
    function void coef_write_during(int part, logic [10:0] addr, logic [31:0] data, bit early);
      if (!sample_pending) begin
        coef_store(part, addr, data);
      end else if (early) begin
        coef_store(part, addr, data);
      end else begin
        deferred_part.push_back(part[1:0]);
        deferred_addr.push_back(addr);
        deferred_data.push_back(data);
      end
    endfunction

    function logic [31:0] coef_read(int part, logic [10:0] addr);
      finish();
      return coef_value(part, addr);
    endfunction

    // The values a read during processing may return, before and after the sample's update
    function void coef_read_during(int part, logic [10:0] addr, output logic [31:0] old_value, output logic [31:0] new_value);
      rnc_model later;
      old_value = coef_value(part, addr);
      new_value = old_value;
      if (sample_pending && err_taken) begin
        later = clone();
        later.finish();
        new_value = later.coef_value(part, addr);
      end
    endfunction

    // Sample processing

    function int history_index(int age);
      return (pointer - age) & (TAPS - 1);
    endfunction

    // HEAD with its history entry, both speaker sums and the output stage
    function void head(shortint x [4], longint cycle);
      longint sum;
      int speaker_sum [8];
      pointer = (pointer + 1) & (TAPS - 1);
      for (int r = 0; r < 4; r++) begin
        ref_hist[r][pointer] = x[r];
      end
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 2; s++) begin
          sum = tail[p][s];
          for (int r = 0; r < 4; r++) begin
            sum += longint'(tap0[p][s][r]) * longint'(x[r]);
          end
          sum = wrap48(sum);
          speaker_sum[2 * p + s] = int'(sum >>> 16);
        end
      end
      output_stage(speaker_sum, cycle);
      sample_pending = 1;
      err_taken = 0;
      frames++;
      samples_since_clear++;
      any_sample = 1;
      head_cycle = cycle;
    endfunction

    function void output_stage(int speaker_sum [8], longint cycle);
      tx_group_t group;
      longint product;
      longint scaled;
      int top;
      int magnitude;
      int target;
      int step;
      bit over;
      target = int'(gain);
      step = int'(gain_step);
      if (gain_now < target) begin
        gain_now = gain_now + step;
        if (gain_now > target) begin
          gain_now = target;
        end
      end else if (gain_now > target) begin
        gain_now = gain_now - step;
        if (gain_now < target) begin
          gain_now = target;
        end
      end
      for (int j = 0; j < 8; j++) begin
        product = longint'(speaker_sum[j]) * longint'(gain_now);
        scaled = saturate(product >>> 22, 24);
        last_out[j] = scaled[23:0];
        last_speaker_sum[j] = speaker_sum[j];
        top = speaker_sum[j] >>> 16;
        magnitude = (top < 0) ? -top : top;
        over = (div_thresh != 0) && (magnitude >= int'(div_thresh));
        if (over) begin
          div_counter[j] = (div_counter[j] < 15) ? div_counter[j] + 1 : 15;
        end else begin
          div_counter[j] = 0;
        end
        if (over && div_count != 0 && div_counter[j] >= int'(div_count)) begin
          freeze[j] = 1'b1;
          raise_irq(IRQ_DIVERGENCE);
        end
      end
      group = transmit_group(cycle);
      group.repeated = 0;
      expected.push_back(group);
    endfunction

    function tx_group_t transmit_group(longint cycle);
      tx_group_t group;
      for (int j = 0; j < 8; j++) begin
        group.words[j] = {(j == 0), 1'b1, tx_slot(j), last_out[j]};
      end
      group.trigger_cycle = cycle;
      group.frame_number = frame_number;
      return group;
    endfunction

    // ERR with the error samples and the configuration that the partitions sample with it
    function void take_err(longint cycle);
      for (int m = 0; m < 4; m++) begin
        err_value[m] = mic_seen[m] ? mic_value[m] : shortint'(0);
      end
      cfg_adapt = ctrl[1];
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 2; s++) begin
          cfg_frozen[p][s] = freeze[2 * p + s];
        end
      end
      cfg_mu = mu;
      cfg_leak = leak;
      err_taken = 1;
      err_cycle = cycle;
      err_waiting = 0;
    endfunction

    // FX, UPD and tail of the sample in process, then the writes that landed after it
    function void finish();
      longint acc;
      longint gradient;
      longint step;
      longint leakage;
      longint updated;
      int g32;
      int weight;
      if (!sample_pending) begin
        return;
      end
      if (!err_taken) begin
        faults.push_back("model: sample finished before its ERR beat");
        return;
      end
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 2; s++) begin
          for (int r = 0; r < 4; r++) begin
            for (int m = 0; m < 4; m++) begin
              acc = 0;
              for (int k = 0; k < TAPS; k++) begin
                acc += longint'(spath[p][s][m][k]) * longint'(ref_hist[r][history_index(k)]);
              end
              acc = wrap48(acc);
              fx_hist[p][s][r][m][pointer] = shortint'(saturate(acc >>> 15, 16));
            end
          end
        end
      end
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 2; s++) begin
          for (int r = 0; r < 4; r++) begin
            for (int k = 0; k < TAPS; k++) begin
              if (cfg_adapt && !cfg_frozen[p][s]) begin
                gradient = 0;
                for (int m = 0; m < 4; m++) begin
                  gradient += longint'(err_value[m]) * longint'(fx_hist[p][s][r][m][history_index(k)]);
                end
                g32 = int'(gradient >>> 2);
                weight = taps[p][s][r][k];
                step = (longint'(cfg_mu) * longint'(g32)) >>> 15;
                leakage = (cfg_leak == 0) ? 0 : (longint'(weight) >>> cfg_leak);
                updated = saturate(longint'(weight) - leakage - step, 32);
                taps[p][s][r][k] = int'(updated);
              end
            end
          end
        end
      end
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 2; s++) begin
          acc = 0;
          for (int r = 0; r < 4; r++) begin
            for (int k = 1; k < TAPS; k++) begin
              acc += longint'(taps[p][s][r][k]) * longint'(ref_hist[r][history_index(k - 1)]);
            end
            tap0[p][s][r] = taps[p][s][r][0];
          end
          tail[p][s] = wrap48(acc);
        end
      end
      sample_pending = 0;
      while (deferred_addr.size() > 0) begin
        coef_store(deferred_part.pop_front(), deferred_addr.pop_front(), deferred_data.pop_front());
      end
    endfunction

    // Frame assembly

    function void open_frame();
      frame_state = FRAME_ASSEMBLING;
      frame_error_counted = 0;
      foreach (ref_seen[i]) begin
        ref_seen[i] = 0;
        ref_value[i] = 0;
        mic_seen[i] = 0;
        mic_value[i] = 0;
      end
    endfunction

    function void count_frame_error();
      if (!frame_error_counted) begin
        frame_errors++;
        raise_irq(IRQ_FRAME_ERROR);
        frame_error_counted = 1;
      end
    endfunction

    function bit all_refs();
      return ref_seen[0] && ref_seen[1] && ref_seen[2] && ref_seen[3];
    endfunction

    function bit all_mics();
      return mic_seen[0] && mic_seen[1] && mic_seen[2] && mic_seen[3];
    endfunction

    function void close_frame(longint cycle);
      if (frame_state == FRAME_ASSEMBLING) begin
        count_frame_error();
      end else if (frame_state == FRAME_ACCEPTED && err_waiting) begin
        take_err(cycle);
        count_frame_error();
      end
    endfunction

    // Whether the last accepted sample has finished at this cycle (0 running, 1 finished, 2 too close to tell)
    function int previous_finished(longint cycle);
      longint latest;
      if (!any_sample || !sample_pending && !err_taken) begin
        return 1;
      end
      if (!err_taken) begin
        return 0;
      end
      latest = (head_cycle > err_cycle) ? head_cycle : err_cycle;
      if (cycle >= latest + FINISH_BOUND) begin
        return 1;
      end
      if (cycle < head_cycle + BUSY_HEAD_BOUND || cycle < err_cycle + BUSY_ERR_BOUND) begin
        return 0;
      end
      return 2;
    endfunction

    function void references_complete(longint cycle);
      int state;
      shortint x [4];
      tx_group_t group;
      state = previous_finished(cycle);
      if (state == 2) begin
        faults.push_back($sformatf("bench: frame %0d completes too close to the end of the previous sample (cycle %0d)", frame_number, cycle));
      end
      if (state == 0) begin
        frame_state = FRAME_DROPPED;
        overruns++;
        raise_irq(IRQ_OVERRUN);
        group = transmit_group(cycle);
        group.repeated = 1;
        expected.push_back(group);
        return;
      end
      finish();
      for (int r = 0; r < 4; r++) begin
        x[r] = ref_value[r];
      end
      head(x, cycle);
      frame_state = FRAME_ACCEPTED;
      err_waiting = 1;
    endfunction

    // One receive word as the PHY drives it
    function void rx_word(logic [31:0] word, longint cycle);
      logic [5:0] slot;
      shortint value;
      if (!ready() || !word[30]) begin
        return;
      end
      if (word[31]) begin
        if (armed) begin
          close_frame(cycle);
        end
        armed = 1;
        frame_number++;
        open_frame();
      end
      if (!armed) begin
        return;
      end
      slot = word[29:24];
      value = word[23:8];
      for (int r = 0; r < 4; r++) begin
        if (rx_slot0[8 * r +: 6] == slot) begin
          if (ref_seen[r]) begin
            count_frame_error();
          end else begin
            ref_seen[r] = 1;
            ref_value[r] = value;
          end
        end
      end
      for (int m = 0; m < 4; m++) begin
        if (rx_slot1[8 * m +: 6] == slot) begin
          if (mic_seen[m]) begin
            count_frame_error();
          end else begin
            mic_seen[m] = 1;
            mic_value[m] = value;
          end
        end
      end
      if (frame_state == FRAME_ASSEMBLING && all_refs()) begin
        references_complete(cycle);
      end
      if (frame_state == FRAME_ACCEPTED && err_waiting && all_mics()) begin
        take_err(cycle);
      end
    endfunction

  endclass

endpackage
