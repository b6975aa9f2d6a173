// Sample broadcast to the four partitions.
// An accepted frame starts a sample: HEAD straight from the frame assembly registers, then 128 FX
// beats read from ref_hist, the ERR beat once the error samples are in, and 128 UPD beats. Beat
// reads go ahead only while the two-entry queue has room for them, and the output register
// moves a beat when all four partition slices can take it. The sample ends when the slices are
// empty and, after a short guard for the partitions' busy report, no partition is busy.

module bcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        accept,
  input  logic [63:0] head_data,
  input  logic        err_event,
  input  logic [63:0] err_data,

  // history reads
  output logic        beat_req,
  output logic [6:0]  beat_k,
  input  logic        beat_ready,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,

  // partition slices
  input  logic [3:0]  slice_ready,
  input  logic [3:0]  slice_empty,
  input  logic [3:0]  part_busy,
  output logic        bc_move,
  output logic [1:0]  bc_kind,
  output logic [63:0] bc_data,

  output logic        sample_busy,
  output logic        sample_idle,
  output logic        sample_counting,
  output logic        sample_end
);

  localparam logic [1:0] KIND_HEAD = 2'd0;
  localparam logic [1:0] KIND_FX   = 2'd1;
  localparam logic [1:0] KIND_ERR  = 2'd2;
  localparam logic [1:0] KIND_UPD  = 2'd3;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_FX,
    PHASE_ERR,
    PHASE_UPD,
    PHASE_DRAIN
  } phase_t;

  phase_t      phase;
  logic        unit_clk;
  logic [7:0]  issue_k;
  logic [1:0]  inflight;
  logic        err_ready;
  logic        err_sent;
  logic [2:0]  guard;

  logic [65:0] queue [2];
  logic        write_ptr;
  logic        read_ptr;
  logic [1:0]  count;
  logic        out_valid;

  logic        room;
  logic        push_beat;
  logic        push_err;
  logic        push;
  logic [65:0] push_entry;
  logic        pop;
  logic        buffered;
  logic        delivered;
  logic        waiting;

  // The gate is also open in reset, so that a two-state simulation that starts in reset still
  // applies the reset values behind it.
  cg_wrap u_cg (
    .clk     (clk),
    .enable  (~rst_n | accept | sample_busy),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  assign sample_busy = (phase != PHASE_IDLE);
  assign sample_idle = ~sample_busy & ~accept;

  // Beat reads and queue pushes
  assign room     = (count + inflight) < 2'd2;
  assign beat_k   = issue_k[6:0];
  assign beat_req = ((phase == PHASE_FX) | (phase == PHASE_UPD)) & ~issue_k[7] & beat_ready & room;

  assign push_beat  = beat_valid;
  assign push_err   = (phase == PHASE_ERR) & err_ready & (inflight == 2'd0) & (count != 2'd2);
  assign push       = push_beat | push_err;
  assign push_entry = push_err ? {KIND_ERR, err_data} : {(err_sent ? KIND_UPD : KIND_FX), beat_data};

  // Output register
  assign bc_move = out_valid & (&slice_ready);
  assign pop     = (count != 2'd0) & (~out_valid | bc_move);

  assign buffered  = (inflight != 2'd0) | (count != 2'd0) | out_valid | ~(&slice_empty);
  assign delivered = ~buffered;
  assign waiting   = delivered & (((phase == PHASE_ERR) & ~err_ready) | (phase == PHASE_DRAIN));
  assign sample_counting = sample_busy & (~waiting | (|part_busy));
  // A partition raises sts_busy in the cycle after a beat moves, and the flag takes two more cycles
  // through the port registers, so eight cycles after the slices drain its busy flag is current.
  assign sample_end = (phase == PHASE_DRAIN) & delivered & (guard == 3'd7) & ~(|part_busy);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= PHASE_IDLE;
      issue_k   <= 8'd0;
      inflight  <= 2'd0;
      err_ready <= 1'b0;
      err_sent  <= 1'b0;
      guard     <= 3'd0;
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      count     <= 2'd0;
      out_valid <= 1'b0;
    end else begin
      inflight <= inflight + {1'b0, beat_req} - {1'b0, beat_valid};

      if (beat_req) begin
        issue_k <= issue_k + 8'd1;
      end else if (push_err) begin
        issue_k <= 8'd0;
      end

      if (err_event) begin
        err_ready <= 1'b1;
      end else if (sample_end) begin
        err_ready <= 1'b0;
      end

      if (push_err) begin
        err_sent <= 1'b1;
      end else if (sample_end) begin
        err_sent <= 1'b0;
      end

      if (push) begin
        write_ptr <= ~write_ptr;
      end
      if (pop) begin
        read_ptr <= ~read_ptr;
      end
      count <= count + {1'b0, push} - {1'b0, pop};

      if (accept | pop) begin
        out_valid <= 1'b1;
      end else if (bc_move) begin
        out_valid <= 1'b0;
      end

      if ((phase == PHASE_DRAIN) & delivered) begin
        guard <= guard + {2'b00, (guard != 3'd7)};
      end else begin
        guard <= 3'd0;
      end

      case (phase)
        PHASE_IDLE: begin
          if (accept) begin
            phase   <= PHASE_FX;
            issue_k <= 8'd0;
          end
        end
        PHASE_FX: begin
          if (issue_k[7]) begin
            phase <= PHASE_ERR;
          end
        end
        PHASE_ERR: begin
          if (push_err) begin
            phase <= PHASE_UPD;
          end
        end
        PHASE_UPD: begin
          if (issue_k[7]) begin
            phase <= PHASE_DRAIN;
          end
        end
        default: begin
          if (sample_end) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // Queue and output data
  always_ff @(posedge unit_clk) begin
    if (push) begin
      queue[write_ptr] <= push_entry;
    end
    if (accept) begin
      bc_kind <= KIND_HEAD;
      bc_data <= head_data;
    end else if (pop) begin
      bc_kind <= queue[read_ptr][65:64];
      bc_data <= queue[read_ptr][63:0];
    end
  end

endmodule
