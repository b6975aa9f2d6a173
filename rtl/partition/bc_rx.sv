// Broadcast input: pin registers, a two-beat skid buffer and the registered ready. Ready is raised only
// when the buffer can take every beat that may still arrive, which covers the beat in the input register
// and one more accepted under the ready already driven.

module bc_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bc_valid,
  input  logic [1:0]  bc_kind,
  input  logic [63:0] bc_data,
  output logic        bc_ready,

  input  logic        accept_en,
  input  logic        flush,

  output logic        beat_valid,
  output logic [1:0]  beat_kind,
  output logic [63:0] beat_data,
  input  logic        beat_pop,
  output logic        beat_waiting
);

  logic        in_valid;
  logic [1:0]  in_kind;
  logic [63:0] in_data;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [1:0]  second_kind;
  logic [63:0] second_data;
  logic        push;
  logic        pop;
  logic        head_load;
  logic        second_load;
  logic        head_clk;
  logic        second_clk;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= bc_valid & bc_ready & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    in_kind <= bc_kind;
    in_data <= bc_data;
  end

  // Skid buffer
  assign push = in_valid & ~flush;
  assign pop  = beat_pop & (count != 2'd0);

  always_comb begin
    count_next = count;
    if (flush) begin
      count_next = 2'd0;
    end else if (push & ~pop) begin
      count_next = count + 2'd1;
    end else if (pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count    <= 2'd0;
      bc_ready <= 1'b0;
    end else begin
      count    <= count_next;
      bc_ready <= accept_en & ~flush & ({1'b0, count_next} + {2'b00, bc_ready} <= 3'd1);
    end
  end

  // The head takes the second entry on a pop from two, else the input when it is or becomes empty
  assign head_load   = pop ? ((count == 2'd2) | push) : (push & (count == 2'd0));
  assign second_load = push & ((pop & (count == 2'd2)) | (~pop & (count != 2'd0)));

  cg_wrap u_cg_head (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  cg_wrap u_cg_second (
    .clk     (clk),
    .enable  (second_load),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge head_clk) begin
    if (count == 2'd2) begin
      beat_kind <= second_kind;
      beat_data <= second_data;
    end else begin
      beat_kind <= in_kind;
      beat_data <= in_data;
    end
  end

  always_ff @(posedge second_clk) begin
    second_kind <= in_kind;
    second_data <= in_data;
  end

  assign beat_valid   = count != 2'd0;
  assign beat_waiting = in_valid | (count != 2'd0);

endmodule
