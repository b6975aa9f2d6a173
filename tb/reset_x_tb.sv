// Control outputs after reset from an unknown start, at the top, the PHY and every partition

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 8.0;
  localparam real APB_PERIOD_NS = 20.0;
  localparam real APB_PHASE_NS = 3.3;
  localparam int  RESET_CYCLES = 10;
  localparam int  CHECK_CYCLES = 200;

  // Clocks and pins
  logic        core_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        core_rst_n = 1'bx;
  logic        apb_rst_n = 1'bx;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;
  wire         line_p;
  wire         line_n;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_PERIOD_NS / 2) apb_clk = ~apb_clk;
  end

  rnc_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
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

  // Control outputs
  localparam int PARTITION_CONTROLS = 9;
  localparam int CONTROLS = 3 + 9 + 5 + 4 * PARTITION_CONTROLS;

  wire [PARTITION_CONTROLS-1:0] partition_controls [4];

  assign partition_controls[0] = {dut.u_part0.bist_fail, dut.u_part0.bist_busy, dut.u_part0.sts_busy,
                                  dut.u_part0.spk_valid, dut.u_part0.coef_ack, dut.u_part0.bc_ready};
  assign partition_controls[1] = {dut.u_part1.bist_fail, dut.u_part1.bist_busy, dut.u_part1.sts_busy,
                                  dut.u_part1.spk_valid, dut.u_part1.coef_ack, dut.u_part1.bc_ready};
  assign partition_controls[2] = {dut.u_part2.bist_fail, dut.u_part2.bist_busy, dut.u_part2.sts_busy,
                                  dut.u_part2.spk_valid, dut.u_part2.coef_ack, dut.u_part2.bc_ready};
  assign partition_controls[3] = {dut.u_part3.bist_fail, dut.u_part3.bist_busy, dut.u_part3.sts_busy,
                                  dut.u_part3.spk_valid, dut.u_part3.coef_ack, dut.u_part3.bc_ready};

  wire [CONTROLS-1:0] controls = {
    partition_controls[3], partition_controls[2], partition_controls[1], partition_controls[0],
    dut.u_phy.rst_n, dut.u_phy.reg_we, dut.u_phy.reg_req, dut.u_phy.tx_data[31], dut.u_phy.tx_data[30],
    scan_out, irq, apb_pslverr, apb_pready
  };

  string control_names [CONTROLS];

  initial begin
    automatic string partition_names [PARTITION_CONTROLS] = '{"bc_ready", "coef_ack", "spk_valid", "sts_busy",
        "bist_busy", "bist_fail[0]", "bist_fail[1]", "bist_fail[2]", "bist_fail[3]"};
    automatic string phy_names [5] = '{"tx_data[30]", "tx_data[31]", "reg_req", "reg_we", "rst_n"};
    automatic int n = 0;

    control_names[n++] = "apb_pready";
    control_names[n++] = "apb_pslverr";
    control_names[n++] = "irq";
    for (int i = 0; i < 9; i++) begin
      control_names[n++] = $sformatf("scan_out[%0d]", i);
    end
    foreach (phy_names[i]) begin
      control_names[n++] = {"u_phy.", phy_names[i]};
    end
    for (int p = 0; p < 4; p++) begin
      foreach (partition_names[i]) begin
        control_names[n++] = $sformatf("u_part%0d.%s", p, partition_names[i]);
      end
    end
  end

  // Strobes on the falling edge of either clock once the resets are released
  bit      checking = 1'b0;
  realtime release_time;
  int      strobes = 0;
  int      unknown_count [CONTROLS];
  realtime first_unknown [CONTROLS];
  logic    first_value [CONTROLS];

  always @(negedge core_clk or negedge apb_clk) begin
    if (checking) begin
      strobes++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
          if (unknown_count[i] == 0) begin
            first_unknown[i] = $realtime;
            first_value[i] = controls[i];
          end
          unknown_count[i]++;
        end
      end
    end
  end

  // Reset sequence
  // Every flop and both reset pins start unknown. The resets are asserted before the first clock
  // edge, held with both clocks running, and released together between clock edges.
  initial begin
    automatic int failed = 0;

    #1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge apb_clk);
    #1.7;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    release_time = $realtime;
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_count[i] > 0) begin
        $display("BENCH FAIL %s: %b at %0.1f ns, %0.1f core cycles after the release, unknown in %0d of %0d strobes",
                 control_names[i], first_value[i], first_unknown[i],
                 (first_unknown[i] - release_time) / CORE_PERIOD_NS, unknown_count[i], strobes);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("BENCH PASS reset X check, %0d control outputs known in %0d strobes over %0d core cycles after the release",
               CONTROLS, strobes, CHECK_CYCLES);
    end else begin
      $error("%0d control outputs unknown after reset", failed);
    end
    $finish;
  end

endmodule
