// Simulation model of the audio-bus PHY, fed and logged through abus_phy_pkg

module abus_phy (
  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] rx_data,
  input  logic [31:0] tx_data,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  inout  wire         line_p,
  inout  wire         line_n
);

  import abus_phy_pkg::*;

  longint      idle_cycles;
  int unsigned ack_countdown;
  logic        ack_pending;
  logic [15:0] ack_data;
  logic        busy;
  logic        reset_seen;
  logic        reset_acted;

  initial begin
    rx_data = '0;
    reg_ack = 1'b0;
    reg_rdata = '0;
    idle_cycles = 0;
    ack_countdown = 0;
    ack_pending = 1'b0;
    ack_data = '0;
    busy = 1'b0;
    reset_seen = 1'b0;
    reset_acted = 1'b0;
  end

  // The pins are judged only once a reset has acted on the top's flops: a reset that is low
  // from the start clears them at their first clock edge, not before, so reg_req is held to 0
  // in reset from the second low cycle on.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end
    if (rst_n !== 1'b1 || !reset_seen) begin
      if (rst_n === 1'b0 && reset_acted && reg_req === 1'b1) begin
        protocol_errors = protocol_errors + 1;
      end
      reset_acted = (rst_n === 1'b0);
      rx_data <= '0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      idle_cycles = 0;
      ack_pending = 1'b0;
      regs[0] = 16'h0AB5;
      for (int i = 1; i < 64; i++) begin
        regs[i] = '0;
      end
    end else begin

      // Receive words
      if (rx_queue.size() > 0 && idle_cycles >= longint'(rx_queue[0].gap)) begin
        rx_data <= rx_queue[0].word;
        rx_words.push_back(rx_queue[0].word);
        rx_cycles.push_back(cycle);
        void'(rx_queue.pop_front());
        idle_cycles = 0;
      end else begin
        rx_data <= '0;
        idle_cycles = idle_cycles + 1;
      end

      // Transmit words
      if (tx_data[30] === 1'b1) begin
        tx_words.push_back(tx_data);
        tx_cycles.push_back(cycle);
      end else if (tx_data !== '0) begin
        protocol_errors = protocol_errors + 1;
      end

      // Register port, one request at a time, answered after reg_ack_delay cycles
      reg_ack <= 1'b0;
      busy = ack_pending;
      if (ack_pending) begin
        ack_countdown = ack_countdown - 1;
        if (ack_countdown == 0) begin
          reg_ack <= 1'b1;
          reg_rdata <= ack_data;
          ack_pending = 1'b0;
        end
      end
      if (reg_req === 1'b1) begin
        if (busy) begin
          protocol_errors = protocol_errors + 1;
        end
        if (reg_we === 1'b1 && reg_addr != 6'd0) begin
          regs[reg_addr] = reg_wdata;
        end
        ack_data = regs[reg_addr];
        ack_countdown = (reg_ack_delay < 1) ? 1 : (reg_ack_delay > 8) ? 8 : reg_ack_delay;
        ack_countdown = ack_countdown - 1;
        if (ack_countdown == 0) begin
          reg_ack <= 1'b1;
          reg_rdata <= ack_data;
        end else begin
          ack_pending = 1'b1;
        end
      end else if (reg_req !== 1'b0) begin
        protocol_errors = protocol_errors + 1;
      end
    end
  end

endmodule
