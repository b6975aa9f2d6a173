// Self-checking top-level testbench of the road-noise cancellation engine

module rnc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import abus_phy_pkg::*;
  import rnc_model_pkg::*;

  localparam real    APB_PERIOD_NS    = 20.0;
  localparam int     APB_TIMEOUT      = 50000;
  localparam longint LATENCY_LIMIT    = 290;
  localparam longint LATENCY_LOOSE    = 2000;
  localparam longint IRQ_SLACK        = 400;
  localparam int     MAX_CANDIDATES   = 64;
  localparam int     MAX_ERRORS       = 10;
  localparam int     FRAME_CYCLES     = 31250;
  localparam int     SLOT_SPACING     = 3906;
  localparam int     MARCH_CYCLES     = 5120;
  localparam int     RESET_SWEEP_FIRST = 10;
  localparam int     RESET_SWEEP_LAST  = 17;

  // A COEF access at partitions with no beat in process or waiting crosses the handshake both
  // ways and makes one partition access, about 35 core cycles. The bound leaves ample margin.
  localparam int     COEF_IDLE_BOUND   = 300;

  // Once out of its own reset, the APB side acts on a core reset at the third or fourth
  // apb_clk edge after its fall
  localparam int     APB_RESET_EDGE_FIRST = 3;
  localparam int     APB_RESET_EDGE_LAST  = 4;

  // Clocks, resets, pins
  logic        core_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        apb_rst_n = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  wire         line_p;
  wire         line_n;

  // The APB master's outputs reach the pins through a nonblocking copy in the module. With the class
  // driving the pins itself, the simulator left a decode of apb_psel inside the design stale for a
  // cycle, so apb_pready rose with apb_psel low, which an event-driven simulator did not show.
  logic        apb_psel_pin;
  logic        apb_penable_pin;
  logic        apb_pwrite_pin;
  logic [15:0] apb_paddr_pin;
  logic [31:0] apb_pwdata_pin;

  always @(apb_psel or apb_penable or apb_pwrite or apb_paddr or apb_pwdata) begin
    apb_psel_pin <= apb_psel;
    apb_penable_pin <= apb_penable;
    apb_pwrite_pin <= apb_pwrite;
    apb_paddr_pin <= apb_paddr;
    apb_pwdata_pin <= apb_pwdata;
  end

  rnc_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel_pin),
    .apb_penable (apb_penable_pin),
    .apb_pwrite  (apb_pwrite_pin),
    .apb_paddr   (apb_paddr_pin),
    .apb_pwdata  (apb_pwdata_pin),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .line_p      (line_p),
    .line_n      (line_n)
  );

  // Run state
  string        test_name = "workload";
  int unsigned  seed = 1;
  real          core_period_ns = 8.0;
  real          apb_phase_ns = 3.3;
  bit           core_clock_on = 1'b1;
  bit           core_in_reset = 1'b1;
  bit           apb_abort = 1'b0;
  bit           apb_start_now = 1'b0;
  bit           checking = 1'b0;
  int           errors = 0;
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  rnc_model     models [$];
  rnc_model     shadow = null;

  // Transmit monitor state
  int           tx_position = 0;
  longint       tx_group_cycle = 0;
  logic [31:0]  tx_group_words [8];
  logic [31:0]  last_group [8];
  int unsigned  groups_checked = 0;
  int unsigned  repeats_checked = 0;
  longint       latency_max = 0;
  longint       latency_limit = LATENCY_LOOSE;
  int unsigned  reads_checked = 0;
  int unsigned  irq_mismatch_cycles = 0;
  bit           irq_strict_low = 1'b0;

  // Bench procedures sit in a class so that the simulator keeps one copy of each
  class bench_procedures;

    // Reporting

    function void fail(string message);
      errors++;
      $display("BENCH FAIL: %s (time %0t, PHY cycle %0d)", message, $time, cycle);
      if (errors >= MAX_ERRORS) begin
        finish_run();
      end
    endfunction

    function void finish_run();
      $display("SUMMARY test=%s seed=%0d groups=%0d repeats=%0d reads=%0d candidates=%0d errors=%0d",
               test_name, seed, groups_checked, repeats_checked, reads_checked, models.size(), errors);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
        $error("%0d checks failed", errors);
      end
      $finish;
    endfunction

    function void collect_faults();
      foreach (models[i]) begin
        while (models[i].faults.size() > 0) begin
          fail(models[i].faults.pop_front());
        end
      end
    endfunction

    // Random numbers, independent of the simulator's generator

    function logic [31:0] random32();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return rng_state[31:0] ^ rng_state[63:32];
    endfunction

    function int unsigned random_below(int unsigned limit);
      return random32() % limit;
    endfunction

    // Signed value of `bits` bits, sign-extended to 32
    function logic [31:0] random_signed(int bits);
      logic signed [31:0] value;
      value = $signed(random32() << (32 - bits)) >>> (32 - bits);
      return value;
    endfunction

    function void check_tx(logic [31:0] word, longint at);
      rnc_model keep [$];
      tx_group_t group;
      longint latency;
      if (tx_position == 0) begin
        tx_group_cycle = at;
        if (!word[31]) begin
          fail($sformatf("transmit word %h opens a group without the first-word flag", word));
        end
      end else begin
        if (word[31]) begin
          fail($sformatf("transmit word %h at position %0d carries the first-word flag", word, tx_position));
        end
        if (at != tx_group_cycle + tx_position) begin
          fail($sformatf("transmit word %0d of a group at cycle %0d, expected %0d", tx_position, at, tx_group_cycle + tx_position));
        end
      end
      tx_group_words[tx_position] = word;
      if (models[0].expected.size() == 0) begin
        fail($sformatf("unexpected transmit word %h", word));
        tx_position = (tx_position + 1) % 8;
        return;
      end
      foreach (models[i]) begin
        if (models[i].expected.size() > 0 && models[i].expected[0].words[tx_position] == word) begin
          keep.push_back(models[i]);
        end
      end
      if (keep.size() == 0) begin
        fail($sformatf("transmit word %0d of frame %0d: got %h, expected %h%s", tx_position,
                       models[0].expected[0].frame_number, word, models[0].expected[0].words[tx_position],
                       models[0].expected[0].repeated ? " (overrun repeat)" : ""));
      end else begin
        models = keep;
      end
      tx_position++;
      if (tx_position == 8) begin
        tx_position = 0;
        group = models[0].expected[0];
        foreach (models[i]) begin
          void'(models[i].expected.pop_front());
        end
        foreach (last_group[j]) begin
          last_group[j] = tx_group_words[j];
        end
        merge_models();
        if (group.repeated) begin
          repeats_checked++;
        end else begin
          groups_checked++;
          latency = tx_group_cycle - group.trigger_cycle;
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (latency > latency_limit) begin
            fail($sformatf("frame %0d: latency %0d cycles, limit %0d", group.frame_number, latency, latency_limit));
          end
        end
      end
    endfunction

    function void merge_models();
      rnc_model keep [$];
      bit duplicate;
      foreach (models[i]) begin
        duplicate = 0;
        foreach (keep[j]) begin
          if (!duplicate && keep[j].same_as(models[i])) begin
            duplicate = 1;
          end
        end
        if (!duplicate) begin
          keep.push_back(models[i]);
        end
      end
      models = keep;
    endfunction

    // The interrupt pin follows the model within a few hundred cycles, and never
    // rises while a test holds it strictly low
    function void check_irq();
      bit expected_level;
      if (!checking || core_in_reset) begin
        irq_mismatch_cycles = 0;
        return;
      end
      expected_level = models[0].irq_level();
      if (irq_strict_low && !expected_level && irq !== 1'b0) begin
        fail($sformatf("irq asserted with no enabled source pending (pending %b, enable %b)",
                       models[0].irq_pending, models[0].irq_enable));
      end
      if (irq !== expected_level) begin
        irq_mismatch_cycles++;
        if (irq_mismatch_cycles == IRQ_SLACK) begin
          fail($sformatf("irq is %b for %0d cycles, expected %b (pending %b, enable %b)", irq, IRQ_SLACK,
                         expected_level, models[0].irq_pending, models[0].irq_enable));
        end
      end else begin
        irq_mismatch_cycles = 0;
      end
    endfunction

    // Waiting

    task core_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    task apb_cycles(int count);
      repeat (count) @(posedge apb_clk);
    endtask

    task wait_rx_empty();
      while (rx_queue.size() > 0) begin
        @(posedge core_clk);
      end
      @(posedge core_clk);
      @(negedge core_clk);
    endtask

    function longint sample_end_bound();
      longint latest;
      latest = (models[0].head_cycle > models[0].err_cycle) ? models[0].head_cycle : models[0].err_cycle;
      return latest + FINISH_BOUND;
    endfunction

    // Until every queued word is in and the last sample has surely finished
    task wait_idle();
      wait_rx_empty();
      if (models[0].any_sample) begin
        while (cycle < sample_end_bound()) begin
          @(posedge core_clk);
        end
      end
      @(negedge core_clk);
      foreach (models[i]) begin
        models[i].settle(cycle);
      end
    endtask

    function bit engine_quiet();
      return rx_queue.size() == 0 && models[0].previous_finished(cycle) == 1 && !models[0].err_waiting;
    endfunction

    // Until the model has issued the HEAD of frame `frame` (counted since reset)
    task wait_head(int unsigned count);
      while (models[0].frames < count) begin
        @(negedge core_clk);
      end
    endtask

    // APB master

    task apb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit cut);
      int waited;
      rdata = '0;
      error = 1'b0;
      cut = 1'b0;
      if (apb_start_now) begin
        apb_start_now = 1'b0;
      end else begin
        @(posedge apb_clk);
      end
      if (apb_abort) begin
        cut = 1'b1;
        return;
      end
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= write;
      apb_paddr <= addr;
      apb_pwdata <= wdata;
      @(posedge apb_clk);
      if (apb_abort) begin
        cut = 1'b1;
        return;
      end
      apb_penable <= 1'b1;
      waited = 0;
      forever begin
        @(negedge apb_clk);
        if (apb_abort) begin
          cut = 1'b1;
          return;
        end
        if (apb_pready === 1'b1) begin
          break;
        end
        waited++;
        if (waited == APB_TIMEOUT) begin
          fail($sformatf("APB %s at %h never completed", write ? "write" : "read", addr));
          finish_run();
        end
      end
      rdata = apb_prdata;
      error = apb_pslverr;
      @(posedge apb_clk);
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    endtask

    task apb_read(input logic [15:0] addr, output logic [31:0] rdata, output bit error);
      bit cut;
      apb_access(1'b0, addr, '0, rdata, error, cut);
    endtask

    task apb_write(input logic [15:0] addr, input logic [31:0] wdata, output bit error);
      logic [31:0] unused;
      bit cut;
      apb_access(1'b1, addr, wdata, unused, error, cut);
    endtask

    // Register accesses checked against the model

    task check_read(input logic [15:0] addr, output logic [31:0] data);
      bit error;
      logic [31:0] expected;
      bit expected_error;
      bit exact;
      rnc_model keep [$];
      if (addr >= ADDR_PHY && addr < ADDR_PHY + 16'h100) begin
        reg_ack_delay = 1 + random_below(8);
      end
      apb_read(addr, data, error);
      reads_checked++;
      if (core_in_reset) begin
        if (!error || data != '0) begin
          fail($sformatf("read of %h during core reset: data %h error %b, expected error and 0", addr, data, error));
        end
        return;
      end
      foreach (models[i]) begin
        models[i].reg_read(addr, expected, expected_error, exact);
        if (error == expected_error && (!exact || data == expected)) begin
          keep.push_back(models[i]);
        end
      end
      if (keep.size() == 0) begin
        models[0].reg_read(addr, expected, expected_error, exact);
        fail($sformatf("read of %h: data %h error %b, expected %h error %b", addr, data, error, expected, expected_error));
      end else begin
        models = keep;
      end
      if (error && data != '0) begin
        fail($sformatf("read of %h ended with an error and data %h", addr, data));
      end
    endtask

    task check_reg(logic [15:0] addr);
      logic [31:0] data;
      check_read(addr, data);
    endtask

    // STATUS.BUSY is checked only where the model is sure of it, with a sample
    // or its wait for ERR surely in process, or with the engine surely idle
    task check_status();
      logic [31:0] data;
      bit error;
      int state_before;
      int state_after;
      state_before = models[0].previous_finished(cycle);
      apb_read(ADDR_STATUS, data, error);
      reads_checked++;
      state_after = models[0].previous_finished(cycle);
      if (error || data[31:3] != 0 || data[2:1] != {models[0].bist_running, models[0].init_running}) begin
        fail($sformatf("STATUS read %h error %b, expected BIST_BUSY %b INIT %b", data, error,
                       models[0].bist_running, models[0].init_running));
      end
      if (state_before == 0 && state_after == 0 && !data[0]) begin
        fail("STATUS.BUSY is 0 while a sample is in process");
      end
      if (state_before == 1 && state_after == 1 && !models[0].err_waiting && data[0]) begin
        fail("STATUS.BUSY is 1 while the engine is idle");
      end
    endtask

    task write_reg(logic [15:0] addr, logic [31:0] value);
      bit error;
      bit expected_error;
      if (addr >= ADDR_PHY && addr < ADDR_PHY + 16'h100) begin
        reg_ack_delay = 1 + random_below(8);
      end
      apb_write(addr, value, error);
      if (core_in_reset) begin
        if (!error) begin
          fail($sformatf("write of %h during core reset ended without an error", addr));
        end
        return;
      end
      expected_error = 0;
      foreach (models[i]) begin
        expected_error = models[i].reg_write(addr, value, cycle);
      end
      if (error != expected_error) begin
        fail($sformatf("write of %h to %h: error %b, expected %b", value, addr, error, expected_error));
      end
    endtask

    // Coefficient accesses

    function logic [15:0] coef_address(int part, logic [10:0] addr);
      return ADDR_COEF + 16'(part * 16'h2000) + {3'b000, addr, 2'b00};
    endfunction

    function logic [10:0] tap_address(int speaker, int channel, int tap);
      return {1'b0, 1'(speaker), 2'(channel), 7'(tap)};
    endfunction

    function logic [10:0] spath_address(int speaker, int tap, int pair);
      return {2'b10, 1'(speaker), 7'(tap), 1'(pair)};
    endfunction

    // While the engine is idle the write lands between samples. Otherwise the
    // models fork on whether it landed before or after the word was used
    task coef_write(int part, logic [10:0] addr, logic [31:0] value);
      bit error;
      bit quiet;
      int unsigned frames_before;
      rnc_model late [$];
      quiet = engine_quiet();
      frames_before = models[0].frames;
      apb_write(coef_address(part, addr), value, error);
      if (core_in_reset) begin
        if (!error) begin
          fail("coefficient write during core reset ended without an error");
        end
        return;
      end
      if (error) begin
        fail($sformatf("coefficient write to partition %0d address %h ended with an error", part, addr));
      end
      if (quiet && engine_quiet() && models[0].frames == frames_before) begin
        foreach (models[i]) begin
          models[i].coef_write(part, addr, value);
        end
      end else begin
        foreach (models[i]) begin
          late.push_back(models[i].clone());
          models[i].coef_write_during(part, addr, value, 1'b1);
          late[i].coef_write_during(part, addr, value, 1'b0);
        end
        foreach (late[i]) begin
          models.push_back(late[i]);
        end
        if (models.size() > MAX_CANDIDATES) begin
          fail("too many open outcomes of coefficient writes during processing");
          finish_run();
        end
      end
    endtask

    task coef_read(int part, logic [10:0] addr, output logic [31:0] data);
      bit error;
      bit quiet;
      bit matched;
      int unsigned frames_before;
      logic [31:0] old_value;
      logic [31:0] new_value;
      quiet = engine_quiet();
      frames_before = models[0].frames;
      apb_read(coef_address(part, addr), data, error);
      reads_checked++;
      if (core_in_reset) begin
        if (!error || data != '0) begin
          fail("coefficient read during core reset did not end with an error and 0");
        end
        return;
      end
      if (error) begin
        fail($sformatf("coefficient read of partition %0d address %h ended with an error", part, addr));
        return;
      end
      matched = 0;
      if (quiet && engine_quiet() && models[0].frames == frames_before) begin
        foreach (models[i]) begin
          if (models[i].coef_read(part, addr) == data) begin
            matched = 1;
          end
        end
        old_value = models[0].coef_read(part, addr);
        new_value = old_value;
      end else begin
        foreach (models[i]) begin
          models[i].coef_read_during(part, addr, old_value, new_value);
          if (data == old_value || data == new_value) begin
            matched = 1;
          end
        end
        models[0].coef_read_during(part, addr, old_value, new_value);
      end
      if (!matched) begin
        fail($sformatf("coefficient read of partition %0d address %h: got %h, expected %h or %h", part, addr, data, old_value, new_value));
      end
    endtask

    task check_coef(int part, logic [10:0] addr);
      logic [31:0] data;
      coef_read(part, addr, data);
    endtask

    function string access_kind(bit write);
      if (write) begin
        return "write";
      end
      return "read";
    endfunction

    // A coefficient access that must complete within `bound` core cycles
    task coef_access_within(bit write, int part, logic [10:0] addr, logic [31:0] value, int bound);
      logic [31:0] data;
      longint start;
      bit done;
      start = cycle;
      done = 0;
      fork
        begin
          if (write) begin
            coef_write(part, addr, value);
          end else begin
            coef_read(part, addr, data);
          end
          done = 1;
        end
        begin
          while (!done && cycle < start + bound) begin
            @(posedge core_clk);
          end
          if (!done) begin
            fail($sformatf("COEF %s of partition %0d address %h not complete within %0d core cycles", access_kind(write),
                           part, addr, bound));
            finish_run();
          end
        end
      join
      $display("NOTE: COEF %s in the wait for ERR took %0d core cycles", access_kind(write), cycle - start);
    endtask

    // Receive words

    function logic [5:0] channel_slot(int channel);
      return (channel < 4) ? models[0].rx_slot0[8 * channel +: 6] : models[0].rx_slot1[8 * (channel - 4) +: 6];
    endfunction

    function void push_word(bit frame_start, logic [5:0] slot, logic [23:0] sample, int unsigned gap);
      rx_item_t item;
      item.word = {frame_start, 1'b1, slot, sample};
      item.gap = gap;
      rx_queue.push_back(item);
    endfunction

    function void push_raw(logic [31:0] word, int unsigned gap);
      rx_item_t item;
      item.word = word;
      item.gap = gap;
      rx_queue.push_back(item);
    endfunction

    // One frame with only the channels whose bit is set in `mask`
    function void push_channels(logic [7:0] mask, int unsigned gap);
      bit first;
      first = 1;
      for (int c = 0; c < 8; c++) begin
        if (mask[c]) begin
          push_word(first, channel_slot(c), (c < 4) ? reference_sample() : mic_sample(), gap);
          first = 0;
        end
      end
    endfunction

    function logic [23:0] reference_sample();
      return random_signed(22);
    endfunction

    function logic [23:0] mic_sample();
      return random_signed(20);
    endfunction

    // One frame in channel order: references 0-3, then mics 0-3. `gap` idle cycles
    // before each word, `mic_gap` before the first mic
    function void push_frame(int unsigned first_gap, int unsigned gap, int unsigned mic_gap);
      for (int c = 0; c < 8; c++) begin
        push_word(c == 0, channel_slot(c), (c < 4) ? reference_sample() : mic_sample(),
                  (c == 0) ? first_gap : (c == 4) ? mic_gap : gap);
      end
    endfunction

    // A frame whose references come long after its frame start, so the ERR that
    // the frame start issues for a previous sample does not turn it into an overrun
    task late_frame();
      wait_rx_empty();
      push_word(1, channel_slot(0), reference_sample(), 0);
      for (int c = 1; c < 8; c++) begin
        push_word(0, channel_slot(c), (c < 4) ? reference_sample() : mic_sample(), (c == 1) ? FINISH_BOUND + 500 : 7);
      end
      wait_rx_empty();
    endtask

    // A frame fast enough for short runs, clear of the previous sample
    task quick_frame();
      wait_idle();
      push_frame(0, 7, 7);
      wait_rx_empty();
    endtask

    task quick_frames(int count);
      repeat (count) begin
        quick_frame();
      end
    endtask

    // Resets

    task assert_core_reset();
      rnc_model keep;
      core_rst_n = 1'b0;
      core_in_reset = 1'b1;
      rx_queue.delete();
      if (tx_position != 0) begin
        fail("core reset cut a transmit group");
        tx_position = 0;
      end
      if (models[0].expected.size() != 0) begin
        fail($sformatf("%0d expected transmit groups never came before the core reset", models[0].expected.size()));
      end
      keep = models[0];
      keep.reset();
      models.delete();
      models.push_back(keep);
    endtask

    task release_core_reset();
      @(posedge core_clk);
      core_rst_n <= 1'b1;
      @(posedge core_clk);
      core_in_reset = 1'b0;
    endtask

    // Until the init after a core reset has zeroed the memories. STATUS reads 0x2 until then
    task wait_init();
      logic [31:0] status;
      bit error;
      int polls;
      polls = 0;
      do begin
        apb_cycles(10);
        apb_read(ADDR_STATUS, status, error);
        polls++;
        if (!error && status != 32'h2 && status != 32'h0) begin
          fail($sformatf("STATUS %h during the init after a core reset, expected 2 or 0", status));
        end
        if (polls > 2000) begin
          fail("init never finished");
          finish_run();
        end
      end while (error || status[1] || status[2]);
      foreach (models[i]) begin
        models[i].init_done();
      end
    endtask

    task start_up();
      rnc_model first;
      models.delete();
      first = new();
      models.push_back(first);

      // Both resets fall just after time 0, so that they act before the first clock edge
      // whatever state the flops start in
      #1ps;
      core_rst_n = 1'b0;
      apb_rst_n = 1'b0;
      core_in_reset = 1'b1;
      core_cycles(8);
      @(posedge apb_clk);
      apb_rst_n <= 1'b1;
      release_core_reset();
      checking = 1'b1;
      wait_init();
    endtask

    // Configuration and coefficients

    task configure(logic [14:0] mu, logic [4:0] leak, bit adapt);
      write_reg(ADDR_IRQ_ENABLE, 32'hF);
      write_reg(ADDR_MU, mu);
      write_reg(ADDR_LEAK, leak);
      write_reg(ADDR_GAIN_STEP, 32'h1000);
      write_reg(ADDR_CTRL, {adapt, 1'b1});
    endtask

    // A few secondary-path and tap words in every partition (the rest stay 0 from init)
    task load_sparse(int taps_per_filter, int tap_bits);
      wait_idle();
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 2; s++) begin
          for (int k = 0; k < 3; k++) begin
            for (int j = 0; j < 2; j++) begin
              coef_write(p, spath_address(s, k + random_below(3) * k, j), {random_signed(15), random_signed(15)} );
            end
          end
          for (int r = 0; r < 4; r++) begin
            for (int n = 0; n < taps_per_filter; n++) begin
              coef_write(p, tap_address(s, r, (n == 0) ? 0 : random_below(12)), random_signed(tap_bits));
            end
          end
        end
      end
    endtask

    // Final checks common to every run
    task finish_checks();
      logic [31:0] data;
      wait_idle();
      core_cycles(100);
      if (tx_position != 0) begin
        fail("a transmit group was cut short");
      end
      if (models[0].expected.size() != 0) begin
        fail($sformatf("%0d expected transmit groups never came", models[0].expected.size()));
      end
      if (protocol_errors != 0) begin
        fail($sformatf("%0d protocol faults at the PHY pins", protocol_errors));
      end
      check_reg(ADDR_FRAMES);
      check_reg(ADDR_OVERRUNS);
      check_reg(ADDR_FRAME_ERRORS);
      check_reg(ADDR_IRQ_PENDING);
      check_reg(ADDR_FREEZE);
      check_reg(ADDR_STATUS);
      check_read(ADDR_SAMPLE_CYCLES, data);
      if (data[15:0] > FINISH_BOUND - 1000) begin
        fail($sformatf("SAMPLE_CYCLES %0d leaves the bench's frame timing less than 1000 cycles of margin", data[15:0]));
      end
      if (models[0].samples_since_clear != 0 && data[15:0] < 260) begin
        fail($sformatf("SAMPLE_CYCLES %0d is below the FX stream's own length", data[15:0]));
      end
      if (models.size() > 1) begin
        $display("NOTE: %0d outcomes of coefficient writes during processing remain open", models.size());
      end
    endtask

    // Runs

    task run_workload();
      logic [31:0] data;
      latency_limit = LATENCY_LIMIT;
      start_up();
      configure(15'h0123, 5'd11, 1'b1);
      load_sparse(3, 27);
      wait_idle();
      for (int f = 0; f < 6; f++) begin
        for (int c = 0; c < 8; c++) begin
          push_word(c == 0, channel_slot(c), (c < 4) ? reference_sample() : mic_sample(),
                    (f == 0 && c == 0) ? 0 : SLOT_SPACING - 1 + ((c == 0) ? FRAME_CYCLES - 8 * SLOT_SPACING : 0));
        end
      end
      wait_head(3);
      check_status();
      wait_idle();
      for (int n = 0; n < 6; n++) begin
        check_coef(random_below(4), tap_address(random_below(2), random_below(4), random_below(12)));
      end
      check_status();
      finish_checks();
      check_read(ADDR_SAMPLE_CYCLES, data);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE sample_cycles %0d", data[15:0]);
    endtask

    task run_coef_idle();
      int part;
      logic [10:0] addr;
      logic [31:0] value;
      logic [31:0] data;
      start_up();
      configure(15'h0180, 5'd0, 1'b1);
      load_sparse(2, 26);

      // One tap and one secondary-path word, written and read back while idle
      part = random_below(4);
      addr = tap_address(random_below(2), random_below(4), random_below(128));
      value = random32();
      coef_write(part, addr, value);
      coef_read(part, addr, data);
      if (data != value) begin
        fail("tap read back differs from the value written");
      end
      part = random_below(4);
      addr = spath_address(random_below(2), random_below(128), random_below(2));
      value = random32();
      coef_write(part, addr, value);
      coef_read(part, addr, data);
      if (data != value) begin
        fail("secondary-path word read back differs from the value written");
      end

      // The unused quarter of the window reads 0 and ignores writes
      addr = {2'b11, 9'(random_below(512))};
      coef_write(part, addr, 32'hFFFF_FFFF);
      check_coef(part, addr);
      quick_frames(2);

      // Full tap load of one partition between samples n-1 and n
      wait_idle();
      part = random_below(4);
      for (int s = 0; s < 2; s++) begin
        for (int r = 0; r < 4; r++) begin
          for (int k = 0; k < 128; k++) begin
            coef_write(part, tap_address(s, r, k), random_signed(24));
          end
        end
      end

      // A copy whose split filter takes the new taps at once must predict output n wrongly
      shadow = models[0].clone();
      shadow.expected.delete();
      for (int s = 0; s < 2; s++) begin
        for (int r = 0; r < 4; r++) begin
          shadow.tap0[part][s][r] = shadow.taps[part][s][r][0];
        end
        shadow.tail[part][s] = 0;
        for (int r = 0; r < 4; r++) begin
          for (int k = 1; k < 128; k++) begin
            shadow.tail[part][s] += longint'(shadow.taps[part][s][r][k]) * longint'(shadow.ref_hist[r][shadow.history_index(k - 1)]);
          end
        end
        shadow.tail[part][s] = wrap48(shadow.tail[part][s]);
      end
      quick_frame();
      wait_idle();
      if (shadow.expected.size() != 1) begin
        fail("the immediate-load copy did not follow frame n");
      end else if (shadow.expected[0].words[2 * part] == last_group[2 * part]
                   && shadow.expected[0].words[2 * part + 1] == last_group[2 * part + 1]) begin
        fail("output n after a full tap load does not show the n+1 rule");
      end
      shadow = null;
      quick_frames(2);
      for (int n = 0; n < 8; n++) begin
        check_coef(part, tap_address(random_below(2), random_below(4), random_below(128)));
      end
      finish_checks();
    endtask

    task run_coef_busy();
      int part;
      logic [10:0] addr;
      logic [31:0] data;
      start_up();
      configure(15'(random_below(32768)), 5'(random_below(32)), 1'b1);
      load_sparse(3, 26);

      // Reads during FX, during the wait for ERR and during UPD, with adaptation on
      for (int f = 0; f < 2; f++) begin
        wait_idle();
        push_frame(0, 5, 1500);
        wait_head(models[0].frames + 1);
        check_status();
        for (int n = 0; n < 3; n++) begin
          check_coef(random_below(4), tap_address(random_below(2), random_below(4), random_below(12)));
        end
        check_coef(random_below(4), spath_address(random_below(2), random_below(4), random_below(2)));
        core_cycles(1000 + random_below(300));
        check_coef(random_below(4), tap_address(random_below(2), random_below(4), random_below(4)));
        wait_rx_empty();
        core_cycles(random_below(200));
        check_coef(random_below(4), tap_address(random_below(2), random_below(4), random_below(8)));
      end

      // Writes during processing, first with adaptation off, then on
      for (int phase = 0; phase < 2; phase++) begin
        wait_idle();
        write_reg(ADDR_CTRL, {phase[0], 1'b1});
        for (int f = 0; f < 2; f++) begin
          wait_idle();
          push_frame(0, 5, 1200);
          wait_head(models[0].frames + 1);
          core_cycles(random_below(600));
          part = random_below(4);
          addr = tap_address(random_below(2), random_below(4), random_below(6));
          coef_write(part, addr, random_signed(27));
          if (f == phase) begin
            coef_write(random_below(4), spath_address(random_below(2), random_below(3), random_below(2)),
                       {random_signed(15), random_signed(15)});
          end
          wait_rx_empty();
          core_cycles(random_below(300));
          coef_write(random_below(4), tap_address(random_below(2), random_below(4), random_below(6)), random_signed(27));
          quick_frames(1);
          wait_idle();
          check_coef(part, addr);
        end
      end

      // A frame whose mics never come and a quiet bus. The partitions wait for ERR with no beat in
      // process, so COEF accesses must not wait for the sample's end.
      wait_idle();
      write_reg(ADDR_CTRL, 32'h3);
      push_channels(8'b0000_1111, 7);
      wait_rx_empty();
      core_cycles(3000);
      part = random_below(4);
      addr = tap_address(random_below(2), random_below(4), random_below(128));
      coef_access_within(1'b0, part, addr, '0, COEF_IDLE_BOUND);
      coef_access_within(1'b1, part, addr, random_signed(27), COEF_IDLE_BOUND);
      coef_access_within(1'b0, random_below(4), spath_address(random_below(2), random_below(128), random_below(2)), '0,
                         COEF_IDLE_BOUND);
      write_reg(ADDR_CTRL, 32'h2);
      wait_idle();
      check_coef(part, addr);
      write_reg(ADDR_CTRL, 32'h3);
      quick_frame();
      finish_checks();
    endtask

    // More accepted samples than the 32 slots below bit 5 of the history pointer, with taps and
    // secondary-path words far enough back that every slot of the history is read
    task run_history();
      int part;
      start_up();
      configure(15'h00C0, 5'd9, 1'b1);
      load_sparse(2, 26);
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 2; s++) begin
          for (int n = 0; n < 3; n++) begin
            coef_write(p, tap_address(s, random_below(4), 20 + random_below(108)), random_signed(26));
            coef_write(p, spath_address(s, 30 + random_below(98), random_below(2)), {random_signed(15), random_signed(15)});
          end
        end
      end
      for (int f = 0; f < 36; f++) begin
        quick_frame();
        if (f % 12 == 11) begin
          check_reg(ADDR_FRAMES);
        end
      end
      wait_idle();
      for (int n = 0; n < 4; n++) begin
        part = random_below(4);
        check_coef(part, tap_address(random_below(2), random_below(4), random_below(128)));
      end
      finish_checks();
    endtask

    task check_defaults();
      check_reg(ADDR_ID);
      check_reg(ADDR_CTRL);
      check_reg(ADDR_STATUS);
      check_reg(ADDR_IRQ_PENDING);
      check_reg(ADDR_IRQ_ENABLE);
      check_reg(ADDR_MU);
      check_reg(ADDR_LEAK);
      check_reg(ADDR_GAIN);
      check_reg(ADDR_GAIN_STEP);
      check_reg(ADDR_DIV_THRESH);
      check_reg(ADDR_DIV_COUNT);
      check_reg(ADDR_FREEZE);
      check_reg(ADDR_RX_SLOT0);
      check_reg(ADDR_RX_SLOT1);
      check_reg(ADDR_TX_SLOT0);
      check_reg(ADDR_TX_SLOT1);
      check_reg(ADDR_BIST_STATUS);
      check_reg(ADDR_FRAMES);
      check_reg(ADDR_OVERRUNS);
      check_reg(ADDR_FRAME_ERRORS);
      check_reg(ADDR_SAMPLE_CYCLES);
      check_reg(ADDR_PHY + 16'h0014);
    endtask

    // An access in the first APB cycle after the core reset ends may still see the
    // reset (error, no effect) or complete normally
    task access_after_core_reset(logic [15:0] addr, logic [31:0] value);
      logic [31:0] data;
      bit error;
      bit cut;
      @(posedge core_clk);
      core_rst_n <= 1'b1;
      core_in_reset = 1'b0;
      apb_access(1'b1, addr, value, data, error, cut);
      if (!error) begin
        foreach (models[i]) begin
          void'(models[i].reg_write(addr, value));
        end
      end
      $display("NOTE: write in the first cycle after the core reset ended %s", error ? "with an error" : "normally");
      apb_read(ADDR_ID, data, error);
      if (error || data != ID_VALUE) begin
        fail($sformatf("ID read after the core reset: data %h error %b", data, error));
      end
    endtask

    // Core reset `lead_ns` before the access-phase edge of an access, so that the access is outstanding
    // when the reset arrives. The access must end with an error, read data 0 and one cycle of
    // apb_pready, and a refused write must not land after the release.
    task reset_before_access_edge(bit write, logic [15:0] addr, logic [31:0] value, real lead_ns);
      logic [31:0] data;
      bit error;
      bit cut;
      int end_edge;
      int ready_cycles;
      wait_idle();
      end_edge = 0;
      ready_cycles = 0;
      fork
        apb_access(write, addr, value, data, error, cut);
        begin
          apb_cycles(2);
          #(APB_PERIOD_NS - lead_ns);
          assert_core_reset();
          for (int edge_count = 1; edge_count <= 8; edge_count++) begin
            @(posedge apb_clk);
            @(negedge apb_clk);
            if (apb_pready === 1'b1) begin
              ready_cycles++;
              if (end_edge == 0) begin
                end_edge = edge_count;
              end
            end
          end
        end
      join
      if (!error || data != '0) begin
        fail($sformatf("APB %s of %h cut by a core reset %0.1f ns before its access edge: data %h error %b, expected an error and 0",
                       access_kind(write), addr, lead_ns, data, error));
      end
      if (ready_cycles != 1) begin
        fail($sformatf("apb_pready high in %0d cycles for one access cut by a core reset", ready_cycles));
      end

      // This check fails where the APB side uses the core reset before synchronizing it
      if (end_edge == 1) begin
        fail($sformatf("APB %s of %h ended at the first apb_clk edge after core_rst_n fell %0.1f ns before it, before the APB side can have synchronized the reset",
                       access_kind(write), addr, lead_ns));
      end else if (end_edge < APB_RESET_EDGE_FIRST || end_edge > APB_RESET_EDGE_LAST) begin
        fail($sformatf("APB %s of %h ended at apb_clk edge %0d after core_rst_n fell, expected edge %0d or %0d",
                       access_kind(write), addr, end_edge, APB_RESET_EDGE_FIRST, APB_RESET_EDGE_LAST));
      end
      release_core_reset();
      apb_cycles(6);
      wait_init();
      if (write) begin
        check_reg(addr);
      end
    endtask

    task run_core_reset();
      logic [31:0] data;
      bit error;
      bit cut;
      longint reset_time;
      longint done_time;
      real reset_leads_ns [8] = '{0.1, 0.4, 0.9, 3.1, 7.7, 12.3, 16.9, 19.6};
      logic [15:0] race_writes [8] = '{ADDR_GAIN, ADDR_MU, ADDR_CTRL, ADDR_DIV_THRESH, ADDR_RX_SLOT0, ADDR_TX_SLOT1,
                                       ADDR_IRQ_ENABLE, ADDR_LEAK};
      logic [15:0] race_reads [8] = '{ADDR_ID, ADDR_GAIN, ADDR_STATUS, ADDR_COEF + 16'h2004, ADDR_PHY, ADDR_RX_SLOT1,
                                      ADDR_ID, ADDR_DIV_COUNT};
      start_up();
      configure(15'h0100, 5'd15, 1'b1);
      write_reg(ADDR_GAIN, 32'h6000);
      write_reg(ADDR_PHY + 16'h0014, 32'h5A5A);
      load_sparse(2, 26);
      quick_frames(1);

      // Mid-traffic reset with a sample in process and a coefficient write waiting for it
      wait_idle();
      push_frame(0, 5, 3000);
      wait_head(models[0].frames + 1);
      fork
        begin
          apb_access(1'b1, coef_address(1, tap_address(0, 1, 1)), 32'h1357_9BDF, data, error, cut);
          done_time = $time;
        end
        begin
          core_cycles(150);

          // Asserted between two edges, since the reset is asynchronous
          #(core_period_ns * 0.3);
          reset_time = $time;
          assert_core_reset();
        end
      join
      if (done_time < reset_time) begin
        fail("a coefficient write was served while the FX stream was running");
      end else if (done_time > reset_time + 4 * APB_PERIOD_NS && (!error || data != '0)) begin
        fail($sformatf("coefficient write cut by the core reset: data %h error %b, expected an error", data, error));
      end
      apb_cycles(4);
      check_reg(ADDR_GAIN);
      write_reg(ADDR_MU, 32'h55);
      check_reg(ADDR_PHY + 16'h0014);
      check_coef(2, tap_address(1, 0, 0));
      write_reg(ADDR_PHY + 16'h0008, 32'h1234);
      if (irq !== 1'b0) begin
        fail("irq asserted during core reset");
      end
      core_cycles(20);
      release_core_reset();
      apb_cycles(6);
      wait_init();
      check_defaults();

      // The cut write must not land after the reset
      check_coef(1, tap_address(0, 1, 1));
      configure(15'h0100, 5'd0, 1'b1);
      load_sparse(2, 26);
      quick_frames(1);

      // After one and after two configuration writes
      for (int writes = 1; writes <= 2; writes++) begin
        wait_idle();
        write_reg(ADDR_GAIN, 32'h3000 + writes);
        if (writes == 2) begin
          write_reg(ADDR_TX_SLOT1, 32'h0B0A_0908);
        end
        core_cycles(50);
        assert_core_reset();
        core_cycles(10);
        release_core_reset();
        apb_cycles(6);
        wait_init();
        check_defaults();
        configure(15'h0080, 5'd0, 1'b1);
        load_sparse(2, 26);
        quick_frames(2);
      end

      // An access in the first cycle after the reset ends
      wait_idle();
      assert_core_reset();
      core_cycles(10);
      access_after_core_reset(ADDR_GAIN, 32'h2345);
      apb_cycles(6);
      wait_init();
      check_reg(ADDR_GAIN);
      check_reg(ADDR_CTRL);

      // Reset while the core clock is stopped, clock restarted after the release
      configure(15'h0080, 5'd0, 1'b1);
      load_sparse(2, 26);
      quick_frames(1);
      wait_idle();
      write_reg(ADDR_GAIN, 32'h4000);
      @(negedge core_clk);
      core_clock_on = 1'b0;
      #100ns;
      assert_core_reset();
      apb_cycles(8);
      apb_read(ADDR_GAIN, data, error);
      if (!error || data != '0) begin
        fail($sformatf("read during a core reset with the clock stopped: data %h error %b", data, error));
      end
      #100ns;
      core_rst_n = 1'b1;
      #200ns;
      core_clock_on = 1'b1;
      core_cycles(4);
      core_in_reset = 1'b0;
      apb_cycles(6);
      wait_init();
      check_defaults();
      configure(15'h0080, 5'd0, 1'b1);
      load_sparse(2, 26);
      quick_frames(1);

      // Reset in each core cycle around the request of an idle coefficient write to each
      // partition, so that one reset falls while the request strobe is at the partition's pins.
      // The init zeroes the SRAMs after the release, so the word reads 0 whether or not the
      // write landed first.
      for (int part = 0; part < 4; part++) begin
        for (int offset = RESET_SWEEP_FIRST; offset <= RESET_SWEEP_LAST; offset++) begin
          wait_idle();
          fork
            apb_access(1'b1, coef_address(part, tap_address(1, 2, offset)), 32'hC0DE_0000 + offset, data, error, cut);
            begin
              core_cycles(offset);
              #(core_period_ns * 0.3);
              assert_core_reset();
            end
          join
          core_cycles(10);
          release_core_reset();
          apb_cycles(6);
          wait_init();
          check_coef(part, tap_address(1, 2, offset));
        end
      end

      // Core reset just before the access-phase edge of a write and of a read, at several phases
      for (int pass = 0; pass < 2; pass++) begin
        foreach (reset_leads_ns[i]) begin
          if (pass == 0) begin
            reset_before_access_edge(1'b1, race_writes[i], random32() | 32'h0000_1001, reset_leads_ns[i]);
          end else begin
            reset_before_access_edge(1'b0, race_reads[i], '0, reset_leads_ns[i]);
          end
        end
      end
      check_defaults();
      configure(15'h0080, 5'd0, 1'b1);
      load_sparse(1, 26);
      quick_frames(1);

      // Both resets together, the handshake starting from idle on both sides
      wait_idle();
      write_reg(ADDR_MU, 32'h0042);
      assert_core_reset();
      apb_rst_n = 1'b0;
      core_cycles(10);
      @(posedge apb_clk);
      apb_rst_n <= 1'b1;
      release_core_reset();
      apb_cycles(5);
      check_reg(ADDR_MU);
      wait_init();
      check_defaults();
      configure(15'h0080, 5'd3, 1'b1);
      load_sparse(1, 26);
      quick_frames(1);
      finish_checks();
    endtask

    // APB reset while a coefficient access waits for the sequencer
    task apb_reset_with_outstanding(bit write, logic [15:0] follow_addr);
      logic [31:0] data;
      bit error;
      bit cut;
      int part;
      logic [10:0] addr;
      logic [31:0] value;
      rnc_model late [$];
      wait_idle();
      push_frame(0, 5, 2000);
      wait_head(models[0].frames + 1);
      part = random_below(4);
      addr = tap_address(random_below(2), random_below(4), random_below(8));
      value = random_signed(27);
      fork
        begin
          apb_access(write, coef_address(part, addr), value, data, error, cut);
          if (!cut) begin
            fail("the coefficient access finished before the APB reset could cut it");
          end
        end
        begin
          apb_cycles(12);
          apb_abort = 1'b1;
          apb_rst_n = 1'b0;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end
      join
      if (write) begin
        foreach (models[i]) begin
          late.push_back(models[i].clone());
          models[i].coef_write_during(part, addr, value, 1'b1);
          late[i].coef_write_during(part, addr, value, 1'b0);
        end
        foreach (late[i]) begin
          models.push_back(late[i]);
        end
      end
      apb_cycles(3);
      @(posedge apb_clk);
      apb_rst_n <= 1'b1;
      apb_abort = 1'b0;
      apb_start_now = 1'b1;
      check_reg(follow_addr);
      wait_idle();
      if (write) begin
        check_coef(part, addr);
      end
    endtask

    task run_apb_reset();
      start_up();
      configure(15'h0100, 5'd0, 1'b0);
      write_reg(ADDR_GAIN, 32'h7A5C);
      write_reg(ADDR_DIV_THRESH, 32'h3C00);
      load_sparse(2, 26);
      quick_frames(1);
      apb_reset_with_outstanding(1'b0, ADDR_GAIN);
      quick_frames(1);
      apb_reset_with_outstanding(1'b1, ADDR_DIV_THRESH);
      check_reg(ADDR_MU);
      apb_reset_with_outstanding(1'b0, ADDR_ID);
      write_reg(ADDR_CTRL, 32'h3);
      apb_reset_with_outstanding(1'b1, ADDR_GAIN);
      check_reg(ADDR_CTRL);
      check_reg(ADDR_GAIN);
      check_reg(ADDR_DIV_THRESH);
      check_reg(ADDR_MU);
      check_reg(ADDR_IRQ_ENABLE);
      quick_frames(1);
      finish_checks();
    endtask

    task run_diverge();
      int speaker;
      int part;
      int local_speaker;
      int other;
      start_up();
      configure(15'h0111, 5'd13, 1'b1);
      write_reg(ADDR_DIV_COUNT, 32'd2);
      write_reg(ADDR_DIV_THRESH, 32'h2000);
      load_sparse(2, 26);
      speaker = random_below(8);
      part = speaker / 2;
      local_speaker = speaker % 2;
      other = (speaker + 1 + random_below(7)) % 8;
      for (int r = 0; r < 4; r++) begin
        for (int k = 0; k < 3; k++) begin
          coef_write(part, tap_address(local_speaker, r, k), (random32() & 32'h1) ? 32'h7000_0000 : 32'h9000_0000);
        end
      end
      quick_frames(4);
      wait_idle();
      check_reg(ADDR_FREEZE);
      check_reg(ADDR_IRQ_PENDING);

      // Frozen speaker keeps its taps, its partner still adapts
      for (int r = 0; r < 2; r++) begin
        check_coef(part, tap_address(local_speaker, r, 1));
        check_coef(part, tap_address(1 - local_speaker, r, 1));
      end

      // Gain ramp down with a clamp at the target, up to the top, then a step below zero
      write_reg(ADDR_GAIN, 32'h2800);
      quick_frames(2);
      write_reg(ADDR_GAIN, 32'hFFFF);
      write_reg(ADDR_GAIN_STEP, 32'h7000);
      quick_frames(3);
      write_reg(ADDR_GAIN, 32'h0100);
      write_reg(ADDR_GAIN_STEP, 32'hF000);
      quick_frames(2);
      write_reg(ADDR_GAIN, 32'h8000);
      write_reg(ADDR_GAIN_STEP, 32'h2000);

      // Clearing the freeze restarts the count, and small taps then stay below the threshold
      wait_idle();
      write_reg(ADDR_FREEZE, 32'hFF);
      write_reg(ADDR_IRQ_PENDING, 32'h4);
      check_reg(ADDR_FREEZE);

      // An overrun repeat leaves the divergence counts alone
      wait_idle();
      push_frame(0, 5, 5);
      push_frame(60, 5, 5);
      wait_rx_empty();
      core_cycles(100);
      check_reg(ADDR_FREEZE);
      quick_frames(1);
      check_reg(ADDR_FREEZE);
      wait_idle();
      write_reg(ADDR_FREEZE, 32'h1 << speaker);
      for (int r = 0; r < 4; r++) begin
        for (int k = 0; k < 3; k++) begin
          coef_write(part, tap_address(local_speaker, r, k), random_signed(24));
        end
      end
      quick_frames(2);
      check_reg(ADDR_FREEZE);

      // Thresholds off
      wait_idle();
      write_reg(ADDR_DIV_THRESH, 32'h0);
      for (int r = 0; r < 4; r++) begin
        coef_write(other / 2, tap_address(other % 2, r, 0), 32'h7FFF_FFFF);
      end
      quick_frames(2);
      check_reg(ADDR_FREEZE);
      write_reg(ADDR_DIV_THRESH, 32'h1000);
      write_reg(ADDR_DIV_COUNT, 32'h0);
      quick_frames(1);
      check_reg(ADDR_FREEZE);
      write_reg(ADDR_DIV_COUNT, 32'h1);
      quick_frames(1);
      check_reg(ADDR_FREEZE);
      finish_checks();
    endtask

    task run_frames();
      logic [31:0] map;
      logic [5:0] slots [8];
      logic [5:0] spare;
      bit used [64];
      start_up();

      // Shuffled slot maps
      foreach (used[i]) begin
        used[i] = 0;
      end
      for (int c = 0; c < 8; c++) begin
        do begin
          slots[c] = random_below(64);
        end while (used[slots[c]]);
        used[slots[c]] = 1;
      end
      do begin
        spare = random_below(64);
      end while (used[spare]);
      write_reg(ADDR_RX_SLOT0, {2'b0, slots[3], 2'b0, slots[2], 2'b0, slots[1], 2'b0, slots[0]});
      write_reg(ADDR_RX_SLOT1, {2'b0, slots[7], 2'b0, slots[6], 2'b0, slots[5], 2'b0, slots[4]});
      write_reg(ADDR_TX_SLOT0, random32() | 32'hC0C0_C0C0);
      write_reg(ADDR_TX_SLOT1, random32());
      configure(15'h0300, 5'd7, 1'b1);
      load_sparse(2, 26);

      // Words before the first frame start are ignored, then a normal frame
      push_word(0, channel_slot(1), reference_sample(), 0);
      for (int c = 0; c < 4; c++) begin
        push_word(0, channel_slot(c), reference_sample(), 3);
      end
      quick_frames(1);

      // A missing reference drops the frame at the next frame start
      wait_idle();
      for (int c = 0; c < 8; c++) begin
        if (c != 2) begin
          push_word(c == 0, channel_slot(c), reference_sample(), 7);
        end
      end
      quick_frame();

      // A missing mic goes out as 0 at the next frame start, whose own references come late
      wait_idle();
      for (int c = 0; c < 8; c++) begin
        if (c != 5) begin
          push_word(c == 0, channel_slot(c), (c < 4) ? reference_sample() : mic_sample(), 7);
        end
      end
      wait_rx_empty();
      core_cycles(3000);
      late_frame();
      quick_frame();

      // Duplicate reference and mic words, the second value ignored
      wait_idle();
      push_frame(0, 7, 7);
      push_word(0, channel_slot(1), reference_sample(), 7);
      quick_frame();
      wait_idle();
      for (int c = 0; c < 8; c++) begin
        push_word(c == 0, channel_slot(c), (c < 4) ? reference_sample() : mic_sample(), 7);
        if (c == 6) begin
          push_word(0, channel_slot(c), mic_sample(), 3);
        end
      end

      // Duplicate and missing mic in one frame count once
      wait_idle();
      for (int c = 0; c < 7; c++) begin
        push_word(c == 0, channel_slot(c), (c < 4) ? reference_sample() : mic_sample(), 7);
        if (c == 2) begin
          push_word(0, channel_slot(c), reference_sample(), 3);
        end
      end
      wait_rx_empty();
      core_cycles(FINISH_BOUND + 200);
      late_frame();
      check_reg(ADDR_FRAME_ERRORS);

      // A frame start that issues a waiting ERR makes a frame right behind it an overrun
      wait_idle();
      for (int c = 0; c < 7; c++) begin
        push_word(c == 0, channel_slot(c), (c < 4) ? reference_sample() : mic_sample(), 7);
      end
      wait_rx_empty();
      core_cycles(FINISH_BOUND + 200);
      quick_frame();

      // A frame right behind an accepted one is an overrun, dropped with the outputs repeated
      wait_idle();
      push_frame(0, 5, 5);
      push_frame(60, 5, 5);
      wait_rx_empty();
      check_reg(ADDR_OVERRUNS);
      quick_frames(1);
      check_reg(ADDR_IRQ_PENDING);

      // Unmapped slot words are ignored without an error
      wait_idle();
      push_word(1, channel_slot(0), reference_sample(), 0);
      push_word(0, spare, reference_sample(), 5);
      for (int c = 1; c < 8; c++) begin
        push_word(0, channel_slot(c), (c < 4) ? reference_sample() : mic_sample(), 5);
      end

      // Mics ahead of the last reference, so ERR follows the HEAD at once
      wait_idle();
      push_word(1, channel_slot(0), reference_sample(), 0);
      for (int c = 4; c < 8; c++) begin
        push_word(0, channel_slot(c), mic_sample(), 5);
      end
      for (int c = 1; c < 4; c++) begin
        push_word(0, channel_slot(c), reference_sample(), 5);
      end

      // ERR waits for mics spread over the frame
      wait_idle();
      for (int c = 0; c < 8; c++) begin
        push_word(c == 0, channel_slot(c), (c < 4) ? reference_sample() : mic_sample(), (c < 4) ? 7 : 900);
      end
      quick_frames(1);

      // Words without the valid bit are ignored whatever their other bits
      wait_idle();
      push_word(1, channel_slot(0), reference_sample(), 0);
      push_raw({1'b1, 1'b0, channel_slot(1), reference_sample()}, 3);
      push_raw({1'b0, 1'b0, channel_slot(0), reference_sample()}, 3);
      for (int c = 1; c < 8; c++) begin
        push_word(0, channel_slot(c), (c < 4) ? reference_sample() : mic_sample(), 5);
      end

      // Two channels on one receive slot both take the word, and two speakers on one
      // transmit slot are both sent
      wait_idle();
      map = models[0].rx_slot1;
      write_reg(ADDR_RX_SLOT1, {map[31:8], 2'b00, channel_slot(3)});
      write_reg(ADDR_TX_SLOT0, {models[0].tx_slot0[31:16], models[0].tx_slot0[7:0], models[0].tx_slot0[7:0]});
      push_channels(8'b1110_1111, 7);
      quick_frame();
      wait_idle();
      write_reg(ADDR_RX_SLOT1, map);

      // Clearing ENABLE sends a waiting ERR at once, the missing mics as 0, without a frame error
      wait_idle();
      push_channels(8'b0011_1111, 7);
      wait_rx_empty();
      core_cycles(40 + random_below(1500));
      write_reg(ADDR_CTRL, 32'h2);
      wait_idle();
      check_reg(ADDR_FRAME_ERRORS);
      write_reg(ADDR_CTRL, 32'h3);
      quick_frames(1);

      // Words are ignored while disabled, and a new frame start is needed after enable
      wait_idle();
      write_reg(ADDR_CTRL, 32'h2);
      push_frame(0, 7, 7);
      wait_rx_empty();
      core_cycles(200);
      write_reg(ADDR_CTRL, 32'h3);
      for (int c = 1; c < 8; c++) begin
        push_word(0, channel_slot(c), (c < 4) ? reference_sample() : mic_sample(), 5);
      end
      quick_frames(1);
      check_reg(ADDR_FRAMES);
      check_reg(ADDR_FRAME_ERRORS);
      write_reg(ADDR_IRQ_PENDING, 32'h3);
      check_reg(ADDR_IRQ_PENDING);
      finish_checks();
    endtask

    task wait_bist();
      logic [31:0] status;
      bit error;
      int polls;
      polls = 0;
      do begin
        apb_cycles(20);
        apb_read(ADDR_STATUS, status, error);
        polls++;
        if (polls > 5000) begin
          fail("BIST never finished");
          finish_run();
        end
      end while (error || status[2] || status[1]);
      foreach (models[i]) begin
        models[i].init_done();
        models[i].bist_done();
      end
    endtask

    task run_bist();
      logic [31:0] status;
      logic [31:0] data;
      bit error;
      int polls;
      start_up();
      configure(15'h0100, 5'd0, 1'b1);
      load_sparse(2, 26);
      quick_frames(2);
      wait_idle();
      check_reg(ADDR_BIST_STATUS);

      // BIST started while a sample waits for its mics ends the sample early. Its
      // mics are ignored, and a coefficient read waits for BIST and init
      push_frame(0, 5, 2500);
      wait_head(models[0].frames + 1);
      write_reg(ADDR_BIST_CTRL, 32'h1);
      check_reg(ADDR_BIST_CTRL);
      apb_read(ADDR_STATUS, status, error);
      if (error || !status[2]) begin
        fail($sformatf("STATUS %h after BIST start, expected BIST_BUSY", status));
      end
      check_reg(ADDR_BIST_STATUS);
      apb_read(coef_address(3, tap_address(1, 3, 0)), data, error);
      if (error || data != '0) begin
        fail($sformatf("coefficient read across BIST: data %h error %b, expected 0", data, error));
      end
      wait_bist();
      check_reg(ADDR_BIST_STATUS);
      check_reg(ADDR_IRQ_PENDING);
      check_reg(ADDR_FRAMES);
      check_status();

      // Outputs stay zero from the zeroed memories until the coefficients are reloaded
      for (int n = 0; n < 4; n++) begin
        check_coef(n, tap_address(random_below(2), random_below(4), random_below(3)));
        check_coef(n, spath_address(random_below(2), random_below(3), random_below(2)));
      end
      push_word(0, channel_slot(2), reference_sample(), 0);
      quick_frames(1);
      load_sparse(2, 26);
      quick_frames(2);
      write_reg(ADDR_IRQ_PENDING, 32'h8);

      // A core reset in the init that follows BIST ends BIST_BUSY with it
      wait_idle();
      write_reg(ADDR_BIST_CTRL, 32'h1);
      polls = 0;
      do begin
        apb_read(ADDR_STATUS, status, error);
        polls++;
        if (error || (status != 32'h4 && status != 32'h6)) begin
          fail($sformatf("STATUS %h during BIST, expected 4 or 6", status));
        end
        if (polls > 5000) begin
          fail("the init after BIST never started");
          finish_run();
        end
      end while (status != 32'h6);
      assert_core_reset();
      core_cycles(10);
      release_core_reset();
      wait_init();
      check_reg(ADDR_BIST_STATUS);
      check_reg(ADDR_IRQ_PENDING);

      // A core reset in the partitions' own init after their March, while STATUS still reads 0x4
      wait_idle();
      write_reg(ADDR_BIST_CTRL, 32'h1);
      core_cycles(MARCH_CYCLES + 256);
      apb_read(ADDR_STATUS, status, error);
      if (error || status != 32'h4) begin
        fail($sformatf("STATUS %h late in the partitions' BIST, expected 4", status));
      end
      assert_core_reset();
      core_cycles(10);
      release_core_reset();
      wait_init();
      check_reg(ADDR_BIST_STATUS);

      // A START during the init after a core reset is held until the init ends
      wait_idle();
      assert_core_reset();
      core_cycles(10);
      release_core_reset();
      apb_cycles(5);
      write_reg(ADDR_BIST_CTRL, 32'h1);
      wait_bist();
      check_reg(ADDR_BIST_STATUS);
      check_reg(ADDR_IRQ_PENDING);
      configure(15'h0100, 5'd0, 1'b1);
      load_sparse(1, 26);
      quick_frames(1);
      finish_checks();
    endtask

    // Fail map bits of every SRAM of one size (bit 0 ref_hist, bit 1 + 4p + i for SRAM i of
    // partition p: 0 fxh0, 1 fxh1, 2 taps, 3 spath)
    function logic [16:0] size_fail_map(int words, int bits);
      logic [16:0] fail_map;
      fail_map = '0;
      if (words == 256 && bits == 32) begin
        fail_map[0] = 1'b1;
      end
      for (int p = 0; p < 4; p++) begin
        if (words == 512 && bits == 64) begin
          fail_map[1 + 4 * p +: 3] = 3'b111;
        end
        if (words == 256 && bits == 64) begin
          fail_map[4 + 4 * p] = 1'b1;
        end
      end
      return fail_map;
    endfunction

    // BIST with one stuck cell in every SRAM of one size, from the SRAM models' plusarg
    // +sram_stuck=WORDS:BITS:ADDRESS:BIT:VALUE, and optionally one coupling fault in every SRAM
    // of a size from +sram_coupling=WORDS:BITS:AGGRESSOR:VICTIM:BIT:VALUE. March C- finds
    // both kinds wherever their cells lie, so BIST_STATUS must hold DONE, FAIL and the fail
    // bits of exactly those SRAMs
    task run_bist_stuck();
      string arg;
      int words;
      int bits;
      int address;
      int victim;
      int bit_index;
      int value;
      logic [16:0] fail_map;
      logic [16:0] coupled_map;
      logic [31:0] expected;
      if (!$value$plusargs("sram_stuck=%s", arg) ||
          $sscanf(arg, "%d:%d:%d:%d:%d", words, bits, address, bit_index, value) != 5) begin
        fail("bist_stuck needs +sram_stuck=WORDS:BITS:ADDRESS:BIT:VALUE");
        finish_run();
      end
      fail_map = size_fail_map(words, bits);
      if (fail_map == '0) begin
        fail($sformatf("sram_stuck=%s names no SRAM of the design", arg));
        finish_run();
      end
      if ($value$plusargs("sram_coupling=%s", arg)) begin
        if ($sscanf(arg, "%d:%d:%d:%d:%d:%d", words, bits, address, victim, bit_index, value) != 6) begin
          fail("sram_coupling needs WORDS:BITS:AGGRESSOR:VICTIM:BIT:VALUE");
          finish_run();
        end
        coupled_map = size_fail_map(words, bits);
        if (coupled_map == '0) begin
          fail($sformatf("sram_coupling=%s names no SRAM of the design", arg));
          finish_run();
        end
        fail_map = fail_map | coupled_map;
      end
      expected = {11'h0, fail_map, 2'b00, 1'b1, 1'b1};

      start_up();
      write_reg(ADDR_IRQ_ENABLE, 32'hF);
      check_reg(ADDR_BIST_STATUS);
      write_reg(ADDR_BIST_CTRL, 32'h1);
      wait_bist();
      foreach (models[i]) begin
        models[i].bist_status = expected;
      end
      check_reg(ADDR_BIST_STATUS);
      check_reg(ADDR_IRQ_PENDING);
      check_status();

      // A second run finds the same cells, and a start clears the map first
      write_reg(ADDR_BIST_CTRL, 32'h1);
      foreach (models[i]) begin
        models[i].bist_status = '0;
      end
      check_reg(ADDR_BIST_STATUS);
      wait_bist();
      foreach (models[i]) begin
        models[i].bist_status = expected;
      end
      check_reg(ADDR_BIST_STATUS);
      finish_checks();
    endtask

    // Pin held low while the source is masked
    task expect_irq_low(int cycles);
      irq_strict_low = 1'b1;
      core_cycles(cycles);
      irq_strict_low = 1'b0;
    endtask

    task expect_irq_high(int limit_cycles);
      int waited;
      waited = 0;
      while (irq !== 1'b1 && waited < limit_cycles) begin
        @(negedge core_clk);
        waited++;
      end
      if (irq !== 1'b1) begin
        fail($sformatf("irq not asserted within %0d cycles (pending %b, enable %b)", limit_cycles,
                       models[0].irq_pending, models[0].irq_enable));
      end
    endtask

    task expect_irq_fall(int limit_cycles);
      int waited;
      waited = 0;
      while (irq !== 1'b0 && waited < limit_cycles) begin
        @(negedge core_clk);
        waited++;
      end
      if (irq !== 1'b0) begin
        fail("irq still asserted after its pending bit was cleared");
      end
    endtask

    task irq_event(int source);
      logic [31:0] status;
      bit error;
      int polls;
      case (source)
        IRQ_OVERRUN: begin
          wait_idle();
          push_frame(0, 5, 5);
          push_frame(60, 5, 5);
          wait_rx_empty();
          core_cycles(100);
        end
        IRQ_FRAME_ERROR: begin
          wait_idle();
          for (int c = 0; c < 8; c++) begin
            if (c != 1) begin
              push_word(c == 0, channel_slot(c), reference_sample(), 5);
            end
          end
          push_word(1, channel_slot(0), reference_sample(), 200);
          wait_rx_empty();
          core_cycles(100);
          wait_idle();
          for (int c = 1; c < 8; c++) begin
            push_word(0, channel_slot(c), (c < 4) ? reference_sample() : mic_sample(), 5);
          end
          wait_rx_empty();
        end
        IRQ_DIVERGENCE: begin
          wait_idle();
          write_reg(ADDR_FREEZE, 32'hFF);
          quick_frame();
          core_cycles(100);
        end
        IRQ_BIST_DONE: begin
          wait_idle();
          write_reg(ADDR_BIST_CTRL, 32'h1);
          wait_bist();
          core_cycles(20);
        end
        default: ;
      endcase
    endtask

    task run_irq();
      start_up();
      write_reg(ADDR_CTRL, 32'h3);
      write_reg(ADDR_MU, 32'h40);
      write_reg(ADDR_DIV_COUNT, 32'd1);
      write_reg(ADDR_DIV_THRESH, 32'h0100);
      check_reg(ADDR_IRQ_ENABLE);
      for (int source = 0; source < 4; source++) begin
        if (source == IRQ_DIVERGENCE) begin
          wait_idle();
          load_sparse(1, 26);
          for (int p = 1; p < 3; p++) begin
            for (int r = 0; r < 4; r++) begin
              coef_write(p, tap_address(0, r, 0), 32'h6000_0000);
              coef_write(p, tap_address(1, r, 0), 32'hA000_0000);
            end
          end
        end
        quick_frames(1);

        // Masked source sets its pending bit only
        wait_idle();
        write_reg(ADDR_IRQ_PENDING, 32'hF);
        write_reg(ADDR_IRQ_ENABLE, ~(32'h1 << source) & 32'hF);
        fork
          irq_event(source);
          expect_irq_low(50);
        join
        expect_irq_low(200);
        check_reg(ADDR_IRQ_PENDING);
        if (!models[0].irq_pending[source]) begin
          fail($sformatf("interrupt source %0d was not raised by its event", source));
        end

        // Enabled source drives the pin until W1C clears it
        write_reg(ADDR_IRQ_ENABLE, 32'h1 << source);
        expect_irq_high(100);
        write_reg(ADDR_IRQ_PENDING, 32'h1 << source);
        expect_irq_fall(100);
        check_reg(ADDR_IRQ_PENDING);
        irq_event(source);
        expect_irq_high(400);
        write_reg(ADDR_IRQ_PENDING, 32'hF);
        write_reg(ADDR_IRQ_ENABLE, 32'h0);
        expect_irq_fall(100);
        quick_frames(1);
      end

      // A core reset clears pending bits that are set: all four sources raised while masked, then
      // the reset. PENDING must read 0 after it, and irq must stay low with every source enabled.
      wait_idle();
      load_sparse(1, 26);
      for (int p = 1; p < 3; p++) begin
        for (int r = 0; r < 4; r++) begin
          coef_write(p, tap_address(0, r, 0), 32'h6000_0000);
          coef_write(p, tap_address(1, r, 0), 32'hA000_0000);
        end
      end
      fork
        begin
          irq_event(IRQ_DIVERGENCE);
          irq_event(IRQ_OVERRUN);
          irq_event(IRQ_FRAME_ERROR);
          irq_event(IRQ_BIST_DONE);
        end
        expect_irq_low(50);
      join
      check_reg(ADDR_IRQ_PENDING);
      if (models[0].irq_pending != 4'hF) begin
        fail($sformatf("pending bits %b before the core reset, expected 1111", models[0].irq_pending));
      end
      wait_idle();
      assert_core_reset();
      core_cycles(10);
      release_core_reset();
      apb_cycles(6);
      wait_init();
      check_reg(ADDR_IRQ_PENDING);
      write_reg(ADDR_IRQ_ENABLE, 32'hF);
      expect_irq_low(100);
      check_reg(ADDR_IRQ_PENDING);
      finish_checks();
    endtask

    task run_regs();
      logic [15:0] rw_regs [12];
      logic [31:0] data;
      bit error;
      start_up();
      check_defaults();

      // Read-write registers keep only their own bits
      rw_regs = '{ADDR_CTRL, ADDR_IRQ_ENABLE, ADDR_MU, ADDR_LEAK, ADDR_GAIN, ADDR_GAIN_STEP, ADDR_DIV_THRESH,
                   ADDR_DIV_COUNT, ADDR_RX_SLOT0, ADDR_RX_SLOT1, ADDR_TX_SLOT0, ADDR_TX_SLOT1};
      foreach (rw_regs[i]) begin
        write_reg(rw_regs[i], 32'hFFFF_FFFF);
        check_reg(rw_regs[i]);
        write_reg(rw_regs[i], random32());
        check_reg(rw_regs[i]);
      end
      write_reg(ADDR_CTRL, 32'h0);
      check_reg(ADDR_BIST_CTRL);

      // Byte offsets are ignored
      check_reg(ADDR_ID + 16'h1);
      check_reg(ADDR_GAIN + 16'h3);
      write_reg(ADDR_MU + 16'h2, 32'h1357);
      check_reg(ADDR_MU);

      // Unlisted addresses end with an error
      check_reg(16'h0058);
      check_reg(16'h0FFC);
      check_reg(16'h1100);
      check_reg(16'h4000 + 16'(random_below(16'h3000) & 16'hFFFC));
      check_reg(16'h7FFC);
      write_reg(16'h0060, 32'h1);
      write_reg(16'h2000, 32'h1);

      // PHY register window
      check_reg(ADDR_PHY);
      write_reg(ADDR_PHY, 32'h1234);
      check_reg(ADDR_PHY);
      for (int n = 0; n < 6; n++) begin
        write_reg(ADDR_PHY + 16'(4 * (1 + random_below(63))), random32());
      end
      write_reg(ADDR_PHY + 16'h00FC, 32'hFFFF_FFFF);
      check_reg(ADDR_PHY + 16'h00FC);
      for (int a = 0; a < 64; a += 1 + random_below(6)) begin
        check_reg(ADDR_PHY + 16'(4 * a));
      end

      // SAMPLE_CYCLES counts processed samples and clears on any write
      write_reg(ADDR_RX_SLOT0, 32'h0302_0100);
      write_reg(ADDR_RX_SLOT1, 32'h0706_0504);
      write_reg(ADDR_TX_SLOT0, 32'h0302_0100);
      write_reg(ADDR_TX_SLOT1, 32'h0706_0504);
      write_reg(ADDR_DIV_THRESH, 32'h4000);
      write_reg(ADDR_DIV_COUNT, 32'h8);
      write_reg(ADDR_GAIN, 32'h8000);
      configure(15'h0100, 5'd5, 1'b1);
      load_sparse(1, 26);
      quick_frames(2);
      wait_idle();
      apb_read(ADDR_SAMPLE_CYCLES, data, error);
      if (error || data[15:0] == 0 || data[31:16] != 0) begin
        fail($sformatf("SAMPLE_CYCLES %h after two samples", data));
      end
      write_reg(ADDR_SAMPLE_CYCLES, 32'h0);
      check_reg(ADDR_SAMPLE_CYCLES);
      check_coef(0, {2'b11, 9'h1FF});
      finish_checks();
    endtask

  endclass

  bench_procedures procedures = null;

  // Clocks

  initial begin
    forever begin
      #(core_period_ns / 2.0);
      core_clk = core_clock_on ? ~core_clk : 1'b0;
    end
  end

  initial begin
    #(apb_phase_ns);
    forever begin
      #(APB_PERIOD_NS / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  // Receive words feed the models, transmit words are checked against them
  always @(negedge core_clk) begin
    logic [31:0] word;
    longint      at;
    if (procedures != null) begin
      while (rx_words.size() > 0) begin
        word = rx_words.pop_front();
        at = rx_cycles.pop_front();
        foreach (models[i]) begin
          models[i].rx_word(word, at);
        end
        if (shadow != null) begin
          shadow.rx_word(word, at);
        end
      end
      while (tx_words.size() > 0) begin
        word = tx_words.pop_front();
        at = tx_cycles.pop_front();
        procedures.check_tx(word, at);
      end
      procedures.collect_faults();
      procedures.check_irq();
    end
  end

  // APB completion: apb_pready only in an access phase and never in two cycles running, and
  // apb_pslverr and apb_prdata only with it
  bit apb_ready_before = 1'b0;

  always @(posedge apb_clk) begin
    if (procedures != null && checking && apb_rst_n === 1'b1) begin
      if (apb_pready === 1'b1 && apb_ready_before) begin
        procedures.fail("apb_pready high in two cycles running");
      end
      if (apb_pready === 1'b1 && (apb_psel !== 1'b1 || apb_penable !== 1'b1)) begin
        procedures.fail($sformatf("apb_pready high outside an access phase (psel %b penable %b)", apb_psel, apb_penable));
      end
      if (apb_pready !== 1'b1 && (apb_pslverr !== 1'b0 || apb_prdata !== 32'h0)) begin
        procedures.fail($sformatf("apb_pslverr %b apb_prdata %h without apb_pready", apb_pslverr, apb_prdata));
      end
    end
    apb_ready_before = apb_pready === 1'b1;
  end

  // Watchdog
  initial begin
    #6ms;
    procedures.fail("watchdog: run did not finish in time");
    procedures.finish_run();
  end

  initial begin
    real period;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period_ns = period;
    end
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    apb_phase_ns = 1.0 + (seed % 17) * 0.5;
    procedures = new();
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period_ns);
    case (test_name)
      "workload":   procedures.run_workload();
      "coef_idle":  procedures.run_coef_idle();
      "coef_busy":  procedures.run_coef_busy();
      "core_reset": procedures.run_core_reset();
      "apb_reset":  procedures.run_apb_reset();
      "diverge":    procedures.run_diverge();
      "frames":     procedures.run_frames();
      "bist":       procedures.run_bist();
      "bist_stuck": procedures.run_bist_stuck();
      "irq":        procedures.run_irq();
      "regs":       procedures.run_regs();
      "history":    procedures.run_history();
      default:      procedures.fail($sformatf("unknown test %s", test_name));
    endcase
    procedures.finish_run();
  end

endmodule
