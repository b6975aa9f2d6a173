// Partition testbench for the rules at its own pins: resets, init, coefficient port, BIST and beats

module partition_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MARCH_CYCLES = 5120;
  localparam int WAIT_LIMIT   = 20000;
  localparam int TAPS         = 128;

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
  task automatic send_beat(logic [1:0] kind, int gap);
    repeat (gap) @(negedge core_clk);
    bc_valid = 1'b1;
    bc_kind = kind;
    bc_data = {$urandom(), $urandom()} & 64'h3FFF_3FFF_3FFF_3FFF;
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
    wait_idle();
    if (heads != outputs) begin
      fail($sformatf("%0d HEAD beats gave %0d speaker outputs", heads, outputs));
    end
    finish_run();
  end

endmodule
