// Partition testbench for the rules at its own pins: resets, init, coefficient port, BIST and beats

module partition_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MARCH_CYCLES = 5120;
  localparam int WAIT_LIMIT   = 20000;
  localparam int TAPS         = 128;

  // A request strobed while no beat waits is answered within one beat's window and the access
  localparam int ACCESS_BOUND = 48;
  localparam int HEAD_TO_SUMS = 100;
  localparam int SUMS_CYCLE   = 14;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        bc_valid = 1'b0;
  logic [1:0]  bc_kind = '0;
  logic [63:0] bc_data = '0;
  logic        bc_ready;
  logic        coef_req = 1'b0;
  logic        coef_we = 1'b0;
  logic [10:0] coef_addr = '0;
  logic [31:0] coef_wdata = '0;
  logic        coef_ack;
  logic [31:0] coef_rdata;
  logic        spk_valid;
  logic [31:0] spk_data0;
  logic [31:0] spk_data1;
  logic        cfg_adapt_en = 1'b0;
  logic [1:0]  cfg_freeze = '0;
  logic [14:0] cfg_mu = '0;
  logic [4:0]  cfg_leak = '0;
  logic        sts_busy;
  logic        bist_start = 1'b0;
  logic        bist_busy;
  logic [3:0]  bist_fail;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;

  rnc_partition dut (.*);

  partition_boundary u_boundary (.*);

  real         period_ns = 8.0;
  int unsigned seed = 1;
  int          errors = 0;
  int unsigned heads = 0;
  int unsigned outputs = 0;
  bit          sums_zero = 1'b1;
  logic [31:0] coefficients [logic [10:0]];

  // Reporting
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (time %0t)", message, $time);
  endfunction

  function automatic void finish_run();
    $display("SUMMARY seed=%0d heads=%0d outputs=%0d errors=%0d boundary faults=%0d", seed, heads, outputs,
             errors, u_boundary.faults);
    if (errors == 0 && u_boundary.faults == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  endfunction

  // Clock
  initial begin
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Speaker outputs, zero while every tap is zero
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && spk_valid === 1'b1) begin
      outputs++;
      if (sums_zero && (spk_data0 !== 32'h0 || spk_data1 !== 32'h0)) begin
        fail($sformatf("speaker sums %h %h with all taps zero", spk_data0, spk_data1));
      end
    end
  end

  initial begin
    #10ms;
    fail("watchdog: run did not finish in time");
    finish_run();
  end

  // The bench drives and reads the pins at falling edges, and every task starts and ends at one.
  // A reset is asserted just after a rising edge.
  task automatic assert_reset();
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    bc_valid = 1'b0;
    coef_req = 1'b0;
    bist_start = 1'b0;
    cfg_adapt_en = 1'b0;
    cfg_freeze = '0;
    cfg_mu = '0;
    cfg_leak = '0;
    coefficients.delete();
  endtask

  task automatic release_reset();
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (bc_ready !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("bc_ready never rose");
        finish_run();
      end
    end
  endtask

  // Coefficient port, with a model of the words written since the last init
  task automatic coef_access(bit write, logic [10:0] addr, logic [31:0] value);
    int waited;
    logic [31:0] expected;
    coef_req = 1'b1;
    coef_we = write;
    coef_addr = addr;
    coef_wdata = value;
    @(negedge core_clk);
    coef_req = 1'b0;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("no coef_ack for address %h", addr));
        finish_run();
      end
    end while (coef_ack !== 1'b1);
    if (write) begin
      if (addr[10:9] != 2'b11) begin
        coefficients[addr] = value;
      end
    end else begin
      expected = coefficients.exists(addr) ? coefficients[addr] : 32'h0;
      if (coef_rdata !== expected) begin
        fail($sformatf("coefficient read of %h: %h, expected %h", addr, coef_rdata, expected));
      end
    end
  endtask

  function automatic logic [10:0] random_address();
    logic [10:0] addr;
    addr = 11'($urandom());
    return addr;
  endfunction

  task automatic coef_traffic(int count);
    logic [10:0] addr;
    for (int n = 0; n < count; n++) begin
      addr = random_address();
      repeat ($urandom_range(0, 3)) @(negedge core_clk);
      coef_access(1'b1, addr, $urandom());
      coef_access(1'b0, addr, '0);
      coef_access(1'b0, random_address(), '0);
    end
    sums_zero = coefficients.size() == 0;
  endtask

  // A read that arrives while a sample's beats are waiting, from a process of its own
  event side_read;
  bit   side_read_busy = 1'b0;

  initial begin
    forever begin
      @(side_read);
      repeat (40) @(negedge core_clk);
      coef_access(1'b0, random_address(), '0);
      side_read_busy = 1'b0;
    end
  end

  // Beats, held until bc_ready takes them
  task automatic send_beat(logic [1:0] kind, int gap, bit zero_data = 1'b0);
    repeat (gap) @(negedge core_clk);
    bc_valid = 1'b1;
    bc_kind = kind;
    bc_data = zero_data ? 64'h0 : {$urandom(), $urandom()} & 64'h3FFF_3FFF_3FFF_3FFF;
    while (bc_ready !== 1'b1) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    bc_valid = 1'b0;
  endtask

  // A core reset cuts the sample after `reset_after` FX beats when that is not negative
  task automatic send_sample(int max_gap, int reset_after = -1);
    heads++;
    send_beat(2'd0, 1);
    send_after_head(max_gap, reset_after);
  endtask

  task automatic send_after_head(int max_gap, int reset_after = -1);
    for (int k = 0; k < TAPS; k++) begin
      if (k == reset_after) begin
        assert_reset();
        return;
      end
      send_beat(2'd1, $urandom_range(0, max_gap));
    end
    send_beat(2'd2, $urandom_range(0, max_gap));
    for (int k = 0; k < TAPS; k++) begin
      send_beat(2'd3, $urandom_range(0, max_gap));
    end
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    repeat (10) @(negedge core_clk);
    while (sts_busy !== 1'b0) begin
      @(negedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("sts_busy never fell");
        finish_run();
      end
    end
  endtask

  // BIST, started only while the partition is idle
  task automatic start_bist();
    wait_idle();
    bist_start = 1'b1;
    @(negedge core_clk);
    bist_start = 1'b0;
    coefficients.delete();
  endtask

  task automatic run_bist();
    start_bist();
    wait_ready();
    if (bist_fail !== 4'h0) begin
      fail($sformatf("bist_fail %b with fault-free SRAMs", bist_fail));
    end
    sums_zero = 1'b1;
  endtask

  // A HEAD shown in the cycle after a BIST start waits for BIST and the init after it
  task automatic head_at_bist_start();
    int waited;
    wait_idle();
    bist_start = 1'b1;
    @(negedge core_clk);
    bist_start = 1'b0;
    coefficients.delete();
    sums_zero = 1'b1;
    heads++;
    bc_valid = 1'b1;
    bc_kind = 2'd0;
    bc_data = {$urandom(), $urandom()} & 64'h3FFF_3FFF_3FFF_3FFF;
    waited = 0;
    while (bc_ready !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("a HEAD shown at a BIST start never moved");
        finish_run();
      end
    end
    if (bist_busy !== 1'b0 || waited < MARCH_CYCLES) begin
      fail($sformatf("a HEAD shown from the cycle after bist_start moved in cycle c+%0d with bist_busy %b", waited + 1,
                     bist_busy));
    end
    @(negedge core_clk);
    bc_valid = 1'b0;
    waited = 1;
    while (spk_valid !== 1'b1 && waited < HEAD_TO_SUMS) begin
      @(negedge core_clk);
      waited++;
    end
    if (spk_valid !== 1'b1) begin
      fail("no spk_valid for a HEAD held across BIST");
      return;
    end
    if (waited != SUMS_CYCLE) begin
      fail($sformatf("spk_valid in cycle %0d after the HEAD moved, expected %0d", waited, SUMS_CYCLE));
    end
    send_after_head(1);
    wait_idle();
    if (bist_fail !== 4'h0) begin
      fail($sformatf("bist_fail %b with fault-free SRAMs", bist_fail));
    end
  endtask

  // Tap values of the access test. With every error sample 0 the gradient is 0, so the update of
  // a tap is its leak alone and the bench can predict it without the filtered-x history.
  logic [31:0] tap_before [logic [10:0]];
  logic [31:0] tap_written [logic [10:0]];
  bit          word_used [4][TAPS];
  int          worst_wait = 0;

  function automatic logic [31:0] leaked(logic [31:0] tap);
    longint value;
    value = longint'($signed(tap));
    value = value - (value >>> cfg_leak);
    if (value > longint'(32'sh7FFF_FFFF)) begin
      value = longint'(32'sh7FFF_FFFF);
    end else if (value < -longint'(32'sh7FFF_FFFF) - 1) begin
      value = -longint'(32'sh7FFF_FFFF) - 1;
    end
    return value[31:0];
  endfunction

  // A tap value that its leak changes and that no other test value meets
  function automatic logic [31:0] tap_value();
    return {$urandom_range(1, 2) == 1 ? 2'b00 : 2'b11, 6'($urandom()), 24'($urandom())} | 32'h100;
  endfunction

  // Beats that have moved can still wait inside the partition, and they go ahead of a request
  task automatic wait_drained();
    int waited;
    waited = 0;
    while (sts_busy !== 1'b0) begin
      @(negedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("sts_busy never fell in a sample");
        finish_run();
      end
    end
  endtask

  // One access made in a gap of the stream, which must be answered within ACCESS_BOUND cycles
  task automatic gap_access(bit write, logic [10:0] addr, logic [31:0] value, output logic [31:0] data);
    int waited;
    string kind;
    kind = "read";
    if (write) begin
      kind = "write";
    end
    coef_req = 1'b1;
    coef_we = write;
    coef_addr = addr;
    coef_wdata = value;
    @(negedge core_clk);
    coef_req = 1'b0;
    waited = 1;
    while (coef_ack !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > ACCESS_BOUND) begin
        fail($sformatf("no coef_ack within %0d cycles for a %s of %h strobed with no beat waiting", ACCESS_BOUND, kind,
                       addr));
        finish_run();
      end
    end
    data = coef_rdata;
    if (waited > worst_wait) begin
      worst_wait = waited;
    end
  endtask

  // A tap word of index `tap` not used before in this test, with both halves loaded
  task automatic fresh_word(int tap, output logic [10:0] addr);
    int channel;
    do begin
      channel = $urandom_range(0, 3);
    end while (word_used[channel][tap]);
    word_used[channel][tap] = 1'b1;
    addr = {1'b0, 1'($urandom()), 2'(channel), 7'(tap)};
    for (int speaker = 0; speaker < 2; speaker++) begin
      addr[9] = 1'(speaker);
      tap_before[addr] = tap_value();
      coef_access(1'b1, addr, tap_before[addr]);
    end
    addr[9] = 1'($urandom());
  endtask

  // In a gap after UPD beat `gap` (after ERR for -1) taps gap and gap+1 have been read and not yet
  // written back. One half of each word is written, and the other half read.
  task automatic gap_writes(int gap, int delay, logic [10:0] addresses [$]);
    logic [10:0] addr;
    logic [10:0] partner;
    logic [31:0] data;
    repeat (delay) @(negedge core_clk);
    foreach (addresses[i]) begin
      addr = addresses[i];
      partner = addr ^ 11'h200;
      tap_written[addr] = tap_value();
      gap_access(1'b1, addr, tap_written[addr], data);
      gap_access(1'b0, partner, '0, data);
      if (data !== tap_before[partner] && data !== leaked(tap_before[partner])) begin
        fail($sformatf("read of tap %h after UPD beat %0d: %h, expected %h or %h", partner, gap, data,
                       tap_before[partner], leaked(tap_before[partner])));
      end
    end
  endtask

  task automatic gap_accesses();
    int gaps [8] = '{-1, 0, 1, 2, 41, 90, 125, 126};
    int delays [5] = '{0, 1, 3, 8, 20};
    logic [10:0] plan [int][$];
    logic [10:0] addr;
    logic [10:0] waiting_tap;
    logic [10:0] spath_word;
    logic [31:0] spath_value;
    logic [31:0] data;

    // Known taps around every chosen gap, one spare tap and one secondary-path word
    wait_idle();
    tap_before.delete();
    tap_written.delete();
    foreach (word_used[r, k]) begin
      word_used[r][k] = 1'b0;
    end
    foreach (gaps[g]) begin
      for (int tap = gaps[g]; tap <= gaps[g] + 1; tap++) begin
        if (tap >= 0) begin
          fresh_word(tap, addr);
          plan[gaps[g]].push_back(addr);
        end
      end
    end
    fresh_word(60, waiting_tap);
    spath_word = {2'b10, 1'($urandom()), 7'($urandom()), 1'($urandom())};
    coef_access(1'b1, spath_word, $urandom());
    spath_value = $urandom();
    cfg_adapt_en = 1'b1;
    cfg_freeze = 2'b00;
    cfg_mu = 15'h7FFF;
    cfg_leak = 5'd3;
    sums_zero = 1'b0;

    // HEAD and the FX beats back to back with one pause, then a long wait for ERR. A request strobed
    // where no beat waits must be served before the stream goes on.
    heads++;
    send_beat(2'd0, 1);
    for (int k = 0; k < TAPS; k++) begin
      send_beat(2'd1, 0);
      if (k == TAPS / 2) begin
        wait_drained();
        gap_access(1'b0, waiting_tap, '0, data);
        if (data !== tap_before[waiting_tap]) begin
          fail($sformatf("read of tap %h between FX beats: %h, expected %h", waiting_tap, data, tap_before[waiting_tap]));
        end
      end
    end
    wait_drained();
    repeat (20) @(negedge core_clk);
    gap_access(1'b0, waiting_tap, '0, data);
    if (data !== tap_before[waiting_tap]) begin
      fail($sformatf("read of tap %h in the wait for ERR: %h, expected %h", waiting_tap, data, tap_before[waiting_tap]));
    end
    tap_written[waiting_tap] = tap_value();
    gap_access(1'b1, waiting_tap, tap_written[waiting_tap], data);
    gap_access(1'b1, spath_word, spath_value, data);
    repeat (40) @(negedge core_clk);
    gap_access(1'b0, spath_word, '0, data);
    if (data !== spath_value) begin
      fail($sformatf("read of secondary-path word %h in the wait for ERR: %h, expected %h", spath_word, data, spath_value));
    end
    gap_access(1'b0, {2'b11, 9'($urandom())}, '0, data);
    if (data !== 32'h0) begin
      fail($sformatf("read of the unused address class in the wait for ERR: %h", data));
    end
    repeat (3000) @(negedge core_clk);

    // ERR of zeros, and the UPD beats with accesses in chosen gaps
    send_beat(2'd2, 0, 1'b1);
    gap_writes(-1, delays[0], plan[-1]);
    for (int k = 0; k < TAPS; k++) begin
      if (plan.exists(k)) begin
        wait_drained();
      end
      send_beat(2'd3, $urandom_range(0, 1));
      if (plan.exists(k)) begin
        gap_writes(k, delays[k % 5], plan[k]);
      end
    end
    wait_idle();

    // A written tap holds its value or that value's update, never the update of the old value
    foreach (tap_before[a]) begin
      gap_access(1'b0, a, '0, data);
      if (tap_written.exists(a)) begin
        if (data !== tap_written[a] && data !== leaked(tap_written[a])) begin
          fail($sformatf("tap %h written during the sample reads %h, expected %h or %h (old value %h, its update %h)", a,
                         data, tap_written[a], leaked(tap_written[a]), tap_before[a], leaked(tap_before[a])));
        end
      end else if (data !== leaked(tap_before[a])) begin
        fail($sformatf("tap %h reads %h after the sample, expected %h", a, data, leaked(tap_before[a])));
      end
    end
    gap_access(1'b0, spath_word, '0, data);
    if (data !== spath_value) begin
      fail($sformatf("secondary-path word %h reads %h after the sample, expected %h", spath_word, data, spath_value));
    end
    $display("NOTE: %0d taps checked, slowest access in a gap %0d cycles", tap_before.size(), worst_wait);
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    void'($urandom(seed));
    $display("partition bench seed %0d core period %0.3f ns", seed, period_ns);

    // Start-up, then one sample with zero taps and an access in the first ready cycle
    #1ps;
    core_rst_n = 1'b0;
    @(negedge core_clk);
    release_reset();
    wait_ready();
    coef_access(1'b0, random_address(), '0);
    send_sample(2);
    wait_idle();

    // Accesses while idle, then one that waits for a sample's beats
    coef_traffic(6);
    cfg_adapt_en = 1'b1;
    cfg_mu = 15'h0100;
    side_read_busy = 1'b1;
    -> side_read;
    send_sample(0);
    wait_idle();
    while (side_read_busy) begin
      @(negedge core_clk);
    end
    sums_zero = 1'b0;

    // Reset in mid-stream, and an access in the first ready cycle after it
    send_sample(1, 10 + $urandom_range(0, 40));
    release_reset();
    wait_ready();
    coef_access(1'b0, random_address(), '0);
    sums_zero = 1'b1;
    send_sample(3);

    // BIST, an access in its first ready cycle, and a sample after it
    coef_traffic(2);
    run_bist();
    coef_access(1'b0, random_address(), '0);
    send_sample(1);

    // Reset in the init that follows the March, and BIST again after it
    start_bist();
    repeat (MARCH_CYCLES + 256) @(negedge core_clk);
    if (bist_busy !== 1'b1) begin
      fail("bist_busy low before the init after the March");
    end
    assert_reset();
    release_reset();
    wait_ready();
    coef_traffic(2);
    run_bist();
    coef_traffic(2);

    // A HEAD at a BIST start, then accesses in the gaps of a sample
    head_at_bist_start();
    gap_accesses();
    wait_idle();
    if (heads != outputs) begin
      fail($sformatf("%0d HEAD beats gave %0d speaker outputs", heads, outputs));
    end
    finish_run();
  end

endmodule
