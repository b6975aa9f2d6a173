// Scan shift through every chain of a netlist, in shift mode

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int  MARGIN = 32;
  localparam int  SEARCH = 64;
  localparam int  READS = MARGIN;

`ifdef SCAN_SHIFT_PARTITION
  localparam int  CHAINS = 2;
`else
  localparam int  CHAINS = 9;
`endif

  // Shift mode pins
  // The tester holds both resets inactive for the whole shift. With scan_mode high the reset
  // synchronizers pass the raw pins, so no flop is cleared and the chains start from X.
  logic                clock = 1'b0;
  logic                core_rst_n = 1'b1;
  logic                apb_rst_n = 1'b1;
  logic                scan_en = 1'b1;
  logic                scan_mode = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  always #(SHIFT_PERIOD_NS / 2) clock = ~clock;

`ifdef SCAN_SHIFT_PARTITION
  rnc_partition dut (
    .core_clk     (clock),
    .core_rst_n   (core_rst_n),
    .bc_valid     (1'b0),
    .bc_kind      (2'b00),
    .bc_data      (64'h0),
    .bc_ready     (),
    .coef_req     (1'b0),
    .coef_we      (1'b0),
    .coef_addr    (11'h0),
    .coef_wdata   (32'h0),
    .coef_ack     (),
    .coef_rdata   (),
    .spk_valid    (),
    .spk_data0    (),
    .spk_data1    (),
    .cfg_adapt_en (1'b0),
    .cfg_freeze   (2'b00),
    .cfg_mu       (15'h0),
    .cfg_leak     (5'h0),
    .sts_busy     (),
    .bist_start   (1'b0),
    .bist_busy    (),
    .bist_fail    (),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  wire line_p;
  wire line_n;

  // Both clocks shift at 25 MHz from one source, and chain 8 alone runs on apb_clk
  rnc_top dut (
    .core_clk    (clock),
    .core_rst_n  (core_rst_n),
    .apb_clk     (clock),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .irq         (),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .line_p      (line_p),
    .line_n      (line_n)
  );
`endif

  // Chain lengths
  int lengths [CHAINS];
  int longest;
  int setup_errors = 0;

  initial begin
    int chains_given;
    if (!$value$plusargs("scan_chains=%d", chains_given) || chains_given != CHAINS) begin
      $display("BENCH FAIL setup: no +scan_chains=%0d from the chain files", CHAINS);
      setup_errors++;
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      string name;
      name = $sformatf("scan_length%0d=%%d", c);
      if (!$value$plusargs(name, lengths[c]) || lengths[c] < 1) begin
        $display("BENCH FAIL setup: no length for chain %0d", c);
        setup_errors++;
        lengths[c] = 1;
      end
      if (lengths[c] > longest) begin
        longest = lengths[c];
      end
    end
  end

  // Stimulus and response
  // Four phases of equal length, each longer than every chain: a pseudo-random pattern, all
  // zeros, all ones, and zeros again to unload the ones. Each falling edge strobes scan_out and
  // then drives the next bit, so bit t must come back in strobe t + length.
  typedef enum int {RANDOM, ZEROS, ONES, UNLOAD} phase_t;

  int   phase_cycles;
  int   total_cycles;
  logic stimulus [CHAINS][];
  logic response [CHAINS][];
  logic held [CHAINS][];
  int   wrong [CHAINS];
  int   first_wrong [CHAINS];
  int   first_wrong_cycle [CHAINS];
  logic first_wrong_value [CHAINS];

  // Every flop of the chain files, read by name
  `include "scan_shift_flops.svh"

  // Position p from scan_in holds the bit that entered p + 1 cycles before the read
  function automatic void compare_held(int t);
    for (int c = 0; c < CHAINS; c++) begin
      for (int p = 0; p < held[c].size() && p < lengths[c]; p++) begin
        if (held[c][p] !== stimulus[c][t - 1 - p]) begin
          if (wrong[c] == 0) begin
            first_wrong[c] = p;
            first_wrong_cycle[c] = t;
            first_wrong_value[c] = held[c][p];
          end
          wrong[c]++;
        end
      end
    end
  endfunction

  function automatic phase_t phase_of(int t);
    return phase_t'(t / phase_cycles);
  endfunction

  initial begin
    int unsigned state [CHAINS];
    int unsigned seed;

    #1;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    phase_cycles = longest + MARGIN;
    total_cycles = 4 * phase_cycles;
    for (int c = 0; c < CHAINS; c++) begin
      stimulus[c] = new[total_cycles];
      response[c] = new[total_cycles];
      state[c] = seed * 32'h9E37_79B9 + (c + 1) * 32'h85EB_CA6B;
      for (int t = 0; t < total_cycles; t++) begin
        case (phase_of(t))
          RANDOM: begin
            state[c] ^= state[c] << 13;
            state[c] ^= state[c] >> 17;
            state[c] ^= state[c] << 5;
            stimulus[c][t] = state[c][16];
          end
          ONES: stimulus[c][t] = 1'b1;
          default: stimulus[c][t] = 1'b0;
        endcase
      end
    end
    $display("SCAN %0d chains, longest %0d, %0d shift cycles at %0.0f ns", CHAINS, longest,
             total_cycles, SHIFT_PERIOD_NS);

    for (int t = 0; t < total_cycles; t++) begin
      @(negedge clock);

      // Two neighbours that trade places show only in a cycle where their bits differ, so the
      // flops are read in each of the last READS cycles of the random pattern.
      if (t > phase_cycles - READS && t <= phase_cycles) begin
        read_chain_flops();
        compare_held(t);
      end

      for (int c = 0; c < CHAINS; c++) begin
        response[c][t] = scan_out[c];
        scan_in[c] = stimulus[c][t];
      end
    end

    check();
    $finish;
  end

  // Checks
  function automatic int returned_after(int c);
    for (int shift = lengths[c] - SEARCH; shift <= lengths[c] + SEARCH; shift++) begin
      bit same = (shift > 0);
      for (int t = shift; same && t < phase_cycles + shift; t++) begin
        same = (response[c][t] === stimulus[c][t - shift]);
      end
      if (same) begin
        return shift;
      end
    end
    return -1;
  endfunction

  task automatic check();
    string phase_names [4] = '{"random pattern", "zeros flush", "ones flush", "unload"};
    int    failed = setup_errors;
    string unknown_chains = "";

    for (int c = 0; c < CHAINS; c++) begin
      int first = -1;
      int mismatches = 0;
      int unknown = 0;

      // Shifted out
      for (int t = lengths[c]; t < total_cycles; t++) begin
        if (response[c][t] !== stimulus[c][t - lengths[c]]) begin
          mismatches++;
          if (first < 0) begin
            first = t;
          end
        end
      end
      if (first >= 0) begin
        int shift = returned_after(c);
        string returned = (shift < 0) ? "the pattern does not come back within that range" :
                          $sformatf("the pattern comes back after %0d cycles", shift);
        $display("BENCH FAIL chain %0d scan_out: cycle %0d (%s), scan_out[%0d] = %b, expected %b; %0d mismatches; length %0d in the chain file, %s",
                 c, first, phase_names[phase_of(first)], c, response[c][first],
                 stimulus[c][first - lengths[c]], mismatches, lengths[c], returned);
        failed++;
      end

      // Held by name
      if (held[c].size() != lengths[c]) begin
        $display("BENCH FAIL chain %0d flop order: %0d flops in the flop list, %0d in the lengths", c, held[c].size(),
                 lengths[c]);
        failed++;
      end else if (wrong[c] > 0) begin
        $display("BENCH FAIL chain %0d flop order: position %0d of the chain file holds %b in cycle %0d, expected %b; %0d differences in %0d reads",
                 c, first_wrong[c], first_wrong_value[c], first_wrong_cycle[c],
                 stimulus[c][first_wrong_cycle[c] - 1 - first_wrong[c]], wrong[c], READS);
        failed++;
      end

      // The unload shows what the chain held after the ones flush
      for (int t = 3 * phase_cycles; t < 3 * phase_cycles + lengths[c]; t++) begin
        if (response[c][t] !== 1'b0 && response[c][t] !== 1'b1) begin
          unknown++;
        end
      end
      if (unknown > 0) begin
        unknown_chains = {unknown_chains, $sformatf(" %0d (%0d bits)", c, unknown)};
      end

      if (first < 0 && wrong[c] == 0 && held[c].size() == lengths[c]) begin
        $display("SCAN chain %0d: length %0d, %0d bits back as shifted in, every flop in chain file order", c,
                 lengths[c], total_cycles - lengths[c]);
      end
    end

    if (unknown_chains == "") begin
      $display("SCAN X after the flush: none");
    end else begin
      $display("SCAN X after the flush in chains%s", unknown_chains);
    end

    if (failed == 0) begin
      $display("BENCH PASS scan shift, %0d chains", CHAINS);
    end else begin
      $error("scan shift failed");
    end
  endtask

endmodule
