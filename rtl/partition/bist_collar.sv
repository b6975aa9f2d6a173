// March C- over the four SRAMs at once through their BIST ports, in six elements (up w0, up r0 w1,
// up r1 w0, down r0 w1, down r1 w0, up r0). The secondary-path SRAM takes part only for addresses below
// 256. Read data is compared with the expected background when it returns, and a mismatch sets that
// SRAM's fail bit until the next start.

module bist_collar (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            start,
  output logic            done,
  output logic [3:0]      fail,

  output logic            bist_en,
  output logic [3:0]      bist_req,
  output logic            bist_we,
  output logic [8:0]      bist_addr,
  output logic            bist_data,

  input  logic [3:0][63:0] rdata
);

  logic [2:0] element;
  logic       step;
  logic [8:0] addr;
  logic       active;
  logic [2:0] drain;
  logic       read_op;
  logic       op_data;
  logic       last_addr;
  logic       last_op;
  logic       running;
  logic [3:0] check_valid [4];
  logic       check_value [4];

  // Operation of the current element and step
  always_comb begin
    read_op = 1'b0;
    op_data = 1'b0;
    unique case (element)
      3'd0: begin
        read_op = 1'b0;
        op_data = 1'b0;
      end
      3'd1,
      3'd3: begin
        read_op = ~step;
        op_data = step;
      end
      3'd2,
      3'd4: begin
        read_op = ~step;
        op_data = ~step;
      end
      default: begin
        read_op = 1'b1;
        op_data = 1'b0;
      end
    endcase
  end

  assign last_addr = (element == 3'd3 || element == 3'd4) ? (addr == 9'd0) : (addr == 9'd511);
  assign last_op   = (element == 3'd0 || element == 3'd5) ? 1'b1 : step;

  // Element, step and address counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= 1'b0;
      element <= 3'd0;
      step    <= 1'b0;
      addr    <= 9'd0;
      drain   <= 3'd0;
    end else if (start) begin
      active  <= 1'b1;
      element <= 3'd0;
      step    <= 1'b0;
      addr    <= 9'd0;
      drain   <= 3'd0;
    end else if (active) begin
      if (!last_op) begin
        step <= 1'b1;
      end else begin
        step <= 1'b0;
        if (!last_addr) begin
          addr <= (element == 3'd3 || element == 3'd4) ? addr - 9'd1 : addr + 9'd1;
        end else if (element == 3'd5) begin
          active <= 1'b0;
          drain  <= 3'd6;
        end else begin
          element <= element + 3'd1;
          addr    <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
        end
      end
    end else if (drain != 3'd0) begin
      drain <= drain - 3'd1;
    end
  end

  assign running   = active | (drain != 3'd0);
  assign bist_en   = running;
  assign bist_req  = active ? {~addr[8], 3'b111} : 4'b0000;
  assign bist_we   = ~read_op;
  assign bist_addr = addr;
  assign bist_data = op_data;

  // Expected read data, four cycles behind the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 4; d++) begin
        check_valid[d] <= 4'b0000;
      end
    end else begin
      check_valid[0] <= read_op ? bist_req : 4'b0000;
      for (int d = 1; d < 4; d++) begin
        check_valid[d] <= check_valid[d - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    check_value[0] <= op_data;
    for (int d = 1; d < 4; d++) begin
      check_value[d] <= check_value[d - 1];
    end
  end

  // Sticky fail bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 4'b0000;
      done <= 1'b0;
    end else begin
      done <= (drain == 3'd1);
      for (int m = 0; m < 4; m++) begin
        if (start) begin
          fail[m] <= 1'b0;
        end else if (check_valid[3][m] && rdata[m] != {64{check_value[3]}}) begin
          fail[m] <= 1'b1;
        end
      end
    end
  end

endmodule
