// Interface rules checked at the pins of one partition

module partition_boundary (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        bc_valid,
  input logic [1:0]  bc_kind,
  input logic [63:0] bc_data,
  input logic        bc_ready,
  input logic        coef_req,
  input logic        coef_ack,
  input logic        spk_valid,
  input logic        cfg_adapt_en,
  input logic [1:0]  cfg_freeze,
  input logic [14:0] cfg_mu,
  input logic [4:0]  cfg_leak,
  input logic        sts_busy,
  input logic        bist_start,
  input logic        bist_busy,
  input logic [3:0]  bist_fail,
  input logic [1:0]  scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // Edges after the release, counted from the first rising edge with core_rst_n high
  localparam int BUSY_EDGE     = 3;
  localparam int INIT_END_EDGE = 515;

  // bc_ready is low in the coef_ack cycle and in the cycles before it
  localparam int ACCESS_CYCLES = 7;

  typedef enum {BIST_NONE, BIST_RUNNING, BIST_DONE} bist_phase_t;

  int          edges_high = 0;
  bit          releasing = 1'b0;
  bit          checking = 1'b0;
  bit          low_at_fall = 1'b0;
  logic [ACCESS_CYCLES-1:0] ready_history = '0;
  bit          previous_stalled = 1'b0;
  logic [1:0]  previous_kind;
  logic [63:0] previous_data;
  bit          previous_start = 1'b0;
  bit          outstanding = 1'b0;
  bist_phase_t bist_phase = BIST_NONE;
  logic [3:0]  bist_result = '0;
  int unsigned faults = 0;
  int unsigned releases_checked = 0;
  int unsigned bist_runs_checked = 0;
  int unsigned acks_checked = 0;

  function automatic void fault(string message);
    faults++;
    if (faults <= 5) begin
      $display("BENCH FAIL: %s at the pins of %s (time %0t)", message, path(), $time);
      $error("partition interface fault");
    end
  endfunction

  // %m inside the function names the function as well
  function automatic string path();
    string name;
    name = $sformatf("%m");
    return name.substr(0, name.len() - 6);
  endfunction

  // Reset values of the partition's outputs and of the top's outputs into it
  function automatic void check_reset_values(string when);
    if (bc_ready !== 1'b0 || coef_ack !== 1'b0 || spk_valid !== 1'b0 || sts_busy !== 1'b0
        || bist_busy !== 1'b0 || bist_fail !== 4'h0 || scan_out !== 2'b00) begin
      fault($sformatf("outputs not at their reset values %s (bc_ready %b coef_ack %b spk_valid %b sts_busy %b bist_busy %b bist_fail %b)",
                      when, bc_ready, coef_ack, spk_valid, sts_busy, bist_busy, bist_fail));
    end
    if (bc_valid !== 1'b0 || coef_req !== 1'b0 || bist_start !== 1'b0 || cfg_adapt_en !== 1'b0
        || cfg_freeze !== 2'b00 || cfg_mu !== 15'h0 || cfg_leak !== 5'h0) begin
      fault($sformatf("inputs from the top not at their reset values %s (bc_valid %b coef_req %b bist_start %b)",
                      when, bc_valid, coef_req, bist_start));
    end
  endfunction

  // End of an init: sts_busy falls and bc_ready rises, unless a waiting request goes first
  function automatic void check_init_end(string which);
    if (sts_busy !== 1'b0) begin
      fault($sformatf("sts_busy still high when the init after %s ends", which));
    end
    if (!outstanding && bc_ready !== 1'b1) begin
      fault($sformatf("bc_ready not high in the first cycle after the init after %s", which));
    end
  endfunction

  // Reset values just after core_rst_n falls, also with the clock stopped, and at every edge in reset.
  // A falling-edge check waits 1 ps so that an assertion made at that edge has acted.
  always @(negedge core_rst_n) begin
    #1ps;
    if (core_rst_n === 1'b0) begin
      check_reset_values("just after core_rst_n falls");
    end
  end

  always @(negedge core_clk) begin
    low_at_fall = core_rst_n === 1'b0;
    if (low_at_fall) begin
      checking = 1'b1;
      #1ps;
      check_reset_values("at a falling edge in reset");
    end
  end

  // The cycle's values, sampled at its closing edge
  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      if (low_at_fall) begin
        check_reset_values("at a rising edge in reset");
      end
      edges_high = 0;
      releasing = checking;
      previous_stalled = 1'b0;
      previous_start = 1'b0;
      outstanding = 1'b0;
      bist_phase = BIST_NONE;
      bist_result = '0;
      ready_history = '0;
    end else if (checking) begin
      check_cycle();
      if (releasing) begin
        edges_high++;
      end
    end
  end

  task automatic check_cycle();
    ready_history = {ready_history[ACCESS_CYCLES-2:0], bc_ready};

    // Release and init
    if (releasing) begin
      if (edges_high < BUSY_EDGE && (sts_busy !== 1'b0 || bc_ready !== 1'b0)) begin
        fault($sformatf("sts_busy %b bc_ready %b after edge %0d of the release, expected both 0", sts_busy, bc_ready, edges_high));
      end
      if (edges_high >= BUSY_EDGE && edges_high < INIT_END_EDGE && (sts_busy !== 1'b1 || bc_ready !== 1'b0)) begin
        fault($sformatf("sts_busy %b bc_ready %b after edge %0d of the release, expected 1 and 0", sts_busy, bc_ready, edges_high));
      end
      if (edges_high == INIT_END_EDGE) begin
        releases_checked++;
        check_init_end("the reset");
        releasing = 1'b0;
      end
    end

    // Broadcast beat held until it moves
    if (previous_stalled && (bc_valid !== 1'b1 || bc_kind !== previous_kind || bc_data !== previous_data)) begin
      fault("a beat changed or left before bc_ready took it");
    end
    previous_stalled = bc_valid === 1'b1 && bc_ready !== 1'b1;
    previous_kind = bc_kind;
    previous_data = bc_data;

    // One coef_ack for each coef_req
    if (coef_ack === 1'b1) begin
      if (!outstanding) begin
        fault("coef_ack without an outstanding request");
      end
      if (ready_history != '0) begin
        fault($sformatf("bc_ready high within %0d cycles before coef_ack (last cycles %b)", ACCESS_CYCLES - 1, ready_history));
      end
      acks_checked++;
      outstanding = 1'b0;
    end
    if (coef_req === 1'b1) begin
      if (outstanding) begin
        fault("coef_req with a request outstanding");
      end
      outstanding = 1'b1;
    end

    // BIST status
    unique case (bist_phase)
      BIST_RUNNING: begin
        if (bist_busy !== 1'b1) begin
          bist_phase = BIST_DONE;
          bist_result = bist_fail;
          bist_runs_checked++;
          check_init_end("BIST");
        end
      end
      default: begin
        if (previous_start) begin
          if (bist_busy !== 1'b1) begin
            fault("bist_busy not high in the cycle after bist_start");
          end
          bist_phase = BIST_RUNNING;
        end else if (bist_busy !== 1'b0) begin
          fault(bist_phase == BIST_NONE ? "bist_busy high after a core reset without a BIST start"
                                        : "bist_busy high again after BIST without a start");
        end else if (bist_fail !== bist_result) begin
          fault($sformatf("bist_fail %b changed to %b with BIST idle", bist_result, bist_fail));
        end
      end
    endcase
    previous_start = bist_start === 1'b1;

    // No beat moves during BIST
    if (bist_busy === 1'b1 && (bc_ready !== 1'b0 || sts_busy !== 1'b1)) begin
      fault($sformatf("bc_ready %b sts_busy %b while bist_busy is 1, expected 0 and 1", bc_ready, sts_busy));
    end
  endtask

  final begin
    $display("BOUNDARY %s: %0d releases, %0d BIST runs, %0d acknowledges, %0d faults", path(),
             releases_checked, bist_runs_checked, acks_checked, faults);
  end

endmodule
