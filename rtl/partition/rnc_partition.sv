// Partition of the noise-cancellation engine for two speakers. Samples arrive as HEAD, FX, ERR and UPD
// beats, and LANES multiply-accumulate lanes share the work of every beat by fixed per-lane programs that
// the functions below derive from LANES. Each lane owns an accumulator file. Speaker sums and new
// filtered-x values leave the lanes through a registered adder tree, to which only the lane being read
// adds a value other than zero.

module rnc_partition #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        bc_valid,
  input  logic [1:0]  bc_kind,
  input  logic [63:0] bc_data,
  output logic        bc_ready,

  input  logic        coef_req,
  input  logic        coef_we,
  input  logic [10:0] coef_addr,
  input  logic [31:0] coef_wdata,
  output logic        coef_ack,
  output logic [31:0] coef_rdata,

  output logic        spk_valid,
  output logic [31:0] spk_data0,
  output logic [31:0] spk_data1,

  input  logic        cfg_adapt_en,
  input  logic [1:0]  cfg_freeze,
  input  logic [14:0] cfg_mu,
  input  logic [4:0]  cfg_leak,

  output logic        sts_busy,

  input  logic        bist_start,
  output logic        bist_busy,
  output logic [3:0]  bist_fail,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // Lane programs. Pair i = 2r + s is the (speaker, reference) pair of one gradient, update and tail
  // product. In an update window each lane first runs its tail products, then for each pair it owns one
  // update product followed by the four gradient products, so a gradient is read one window after it
  // was summed and a new tap is used one window after it was made.

  localparam logic [2:0] KIND_HEAD   = 3'd1;
  localparam logic [2:0] KIND_FX     = 3'd2;
  localparam logic [2:0] KIND_GRAD   = 3'd3;
  localparam logic [2:0] KIND_UPDATE = 3'd4;
  localparam logic [2:0] KIND_TAIL   = 3'd5;

  typedef int pair_table_t [8];

  function automatic int ceil_div(input int a, input int b);
    return (a + b - 1) / b;
  endfunction

  function automatic pair_table_t lane_pair_table(input int lanes);
    pair_table_t n;
    for (int l = 0; l < 8; l++) begin
      n[l] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      n[i % lanes] = n[i % lanes] + 1;
    end
    return n;
  endfunction

  // Tail products go to the least loaded lane, the higher lane on a tie
  function automatic pair_table_t lane_tail_table(input int lanes);
    pair_table_t n;
    pair_table_t tails;
    int best;
    n = lane_pair_table(lanes);
    for (int l = 0; l < 8; l++) begin
      tails[l] = 0;
    end
    for (int op = 0; op < 8; op++) begin
      best = 0;
      for (int l = 1; l < lanes; l++) begin
        if (5 * n[l] + tails[l] <= 5 * n[best] + tails[best]) begin
          best = l;
        end
      end
      tails[best] = tails[best] + 1;
    end
    return tails;
  endfunction

  localparam pair_table_t PAIRS = lane_pair_table(LANES);
  localparam pair_table_t TAILS = lane_tail_table(LANES);

  function automatic int update_len(input int lanes);
    int len;
    len = 10;
    for (int l = 0; l < lanes; l++) begin
      if (5 * PAIRS[l] + TAILS[l] > len) begin
        len = 5 * PAIRS[l] + TAILS[l];
      end
    end
    return len;
  endfunction

  function automatic pair_table_t update_cycle_table(input int lanes);
    pair_table_t cycle;
    for (int i = 0; i < 8; i++) begin
      cycle[i] = TAILS[i % lanes] + 5 * (i / lanes);
    end
    return cycle;
  endfunction

  localparam pair_table_t UPDATE_CYCLE = update_cycle_table(LANES);

  function automatic bit pair_before(input int j, input int i);
    return UPDATE_CYCLE[j] < UPDATE_CYCLE[i] || (UPDATE_CYCLE[j] == UPDATE_CYCLE[i] && j < i);
  endfunction

  // Tail slots are handed out in order of cycle and lane, to pairs in order of their update cycle
  function automatic pair_table_t tail_slot_table(input int lanes, input bit want_lane);
    pair_table_t slot;
    int rank;
    int n;
    for (int i = 0; i < 8; i++) begin
      rank = 0;
      for (int j = 0; j < 8; j++) begin
        if (pair_before(j, i)) begin
          rank = rank + 1;
        end
      end
      slot[i] = 0;
      n = 0;
      for (int c = 0; c < 8; c++) begin
        for (int l = 0; l < lanes; l++) begin
          if (c < TAILS[l]) begin
            if (n == rank) begin
              slot[i] = want_lane ? l : c;
            end
            n = n + 1;
          end
        end
      end
    end
    return slot;
  endfunction

  localparam pair_table_t TAIL_LANE  = tail_slot_table(LANES, 1'b1);
  localparam pair_table_t TAIL_CYCLE = tail_slot_table(LANES, 1'b0);

  // Read cycle of each pair's filtered-x word, the first free cycle of its SRAM from the pair's update
  // product on, taken in order of update cycle
  function automatic pair_table_t fxh_cycle_table();
    pair_table_t read_cycle;
    int used [2];
    int rank;
    int t;
    used[0] = 0;
    used[1] = 0;
    for (int q = 0; q < 4; q++) begin
      for (int j = 0; j < 8; j++) begin
        rank = 0;
        for (int k = j % 2; k < 8; k = k + 2) begin
          if (pair_before(k, j)) begin
            rank = rank + 1;
          end
        end
        if (rank == q) begin
          t = UPDATE_CYCLE[j];
          while (((used[j % 2] >> t) & 1) != 0) begin
            t = t + 1;
          end
          used[j % 2] = used[j % 2] | (1 << t);
          read_cycle[j] = t;
        end
      end
    end
    return read_cycle;
  endfunction

  localparam pair_table_t FXH_CYCLE = fxh_cycle_table();

  localparam int HEAD_OPS    = ceil_div(8, LANES);
  localparam int HEAD_LEN    = HEAD_OPS + 4;
  localparam int FX_LEN      = ceil_div(32, LANES);
  localparam int UPD_LEN     = update_len(LANES);
  localparam int TAIL_ENTRY  = (FX_LEN > 2 * HEAD_OPS) ? FX_LEN : 2 * HEAD_OPS;
  localparam int ENTRIES     = TAIL_ENTRY + 2;
  localparam int SPATH_READ0 = (15 / LANES >= 4) ? 15 / LANES - 4 : 0;
  localparam int SPATH_READ1 = (FX_LEN - 5 > SPATH_READ0) ? FX_LEN - 5 : SPATH_READ0 + 1;
  localparam int LEVELS      = (LANES > 4) ? 3 : (LANES > 2) ? 2 : 1;

  function automatic logic [12:0] code(input logic [2:0] kind, input int pair, input int mic, input int entry);
    return {kind, pair[2:0], mic[1:0], entry[4:0]};
  endfunction

  function automatic logic [12:0] head_code(input int lanes, input int lane, input int cycle);
    int i;
    i = cycle * lanes + lane;
    if (cycle < HEAD_OPS && i < 8) begin
      return code(KIND_HEAD, i, 0, TAIL_ENTRY + i % 2);
    end
    return 13'h0;
  endfunction

  function automatic logic [12:0] fx_code(input int lanes, input int lane, input int cycle);
    int p;
    p = cycle * lanes + lane;
    if (cycle < FX_LEN && p < 32) begin
      return code(KIND_FX, 2 * ((p / 4) % 4) + p / 16, p % 4, cycle);
    end
    return 13'h0;
  endfunction

  function automatic logic [12:0] update_code(input int lanes, input int lane, input int cycle);
    int position;
    int i;
    if (cycle < TAILS[lane]) begin
      for (int j = 0; j < 8; j++) begin
        if (TAIL_LANE[j] == lane && TAIL_CYCLE[j] == cycle) begin
          return code(KIND_TAIL, j, 0, TAIL_ENTRY + j % 2);
        end
      end
      return 13'h0;
    end
    position = cycle - TAILS[lane];
    i = lane + (position / 5) * lanes;
    if (i >= 8) begin
      return 13'h0;
    end
    if (position % 5 == 0) begin
      return code(KIND_UPDATE, i, 0, 2 * (position / 5));
    end
    return code(KIND_GRAD, i, position % 5 - 1, 2 * (position / 5));
  endfunction

  // Reset
  logic rst_n;

  rst_sync u_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  // Configuration and BIST pin registers
  logic        adapt_en_in;
  logic [1:0]  freeze_in;
  logic [14:0] mu_in;
  logic [4:0]  leak_in;
  logic        bist_start_in;

  always_ff @(posedge core_clk) begin
    adapt_en_in <= cfg_adapt_en;
    freeze_in   <= cfg_freeze;
    mu_in       <= cfg_mu;
    leak_in     <= cfg_leak;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_in <= 1'b0;
    end else begin
      bist_start_in <= bist_start;
    end
  end

  // Broadcast input. Ready also falls with the BIST strobe and its pin register, one and two cycles
  // before the sequencer marks BIST pending, so that no beat moves while BIST busy is high.
  logic        accept_en;
  logic        coef_hold_ready;
  logic        flush;
  logic        beat_valid;
  logic [1:0]  beat_kind;
  logic [63:0] beat_data;
  logic        beat_pop;
  logic        beat_waiting;

  bc_rx u_bc_rx (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bc_valid     (bc_valid),
    .bc_kind      (bc_kind),
    .bc_data      (bc_data),
    .bc_ready     (bc_ready),
    .accept_en    (accept_en & ~coef_hold_ready & ~bist_start & ~bist_start_in),
    .flush        (flush),
    .beat_valid   (beat_valid),
    .beat_kind    (beat_kind),
    .beat_data    (beat_data),
    .beat_pop     (beat_pop),
    .beat_waiting (beat_waiting)
  );

  // Sequencer
  logic [7:0][4:0] fxh_read_cycle;
  logic            coef_active;
  logic            coef_serve_en;
  logic            coef_taps_req;
  logic            coef_spath_req;
  logic            coef_mem_we;
  logic [1:0]      coef_mem_wmask;
  logic [8:0]      coef_mem_addr;
  logic [63:0]     coef_mem_wdata;
  logic            collar_start;
  logic            collar_done;
  logic            head_window;
  logic            fx_window;
  logic            upd_window;
  logic [4:0]      window_cycle;
  logic            fx_first;
  logic            grad_en;
  logic            update_en;
  logic            tail_en;
  logic            tap0_refresh;
  logic            parity;
  logic            beat_load;
  logic            beat_shift;
  logic            error_load;
  logic            init_clear;
  logic            tail_read;
  logic            tail_speaker;
  logic            fx_read;
  logic [4:0]      fx_read_index;
  logic            pack_valid;
  logic [2:0]      pack_pair;
  logic [63:0]     pack_word;
  logic [1:0]      seq_fxh_req;
  logic            seq_fxh_we;
  logic [8:0]      seq_fxh_addr [2];
  logic            seq_taps_req;
  logic            seq_taps_we;
  logic [1:0]      seq_taps_wmask;
  logic [8:0]      seq_taps_addr;
  logic            taps_from_update;
  logic            seq_spath_req;
  logic            seq_spath_we;
  logic [7:0]      seq_spath_addr;
  logic [1:0]      spath_load;
  logic [7:0]      fx_load;
  logic            fx_from_pack;
  logic            taps_load;
  logic [1:0]      taps_load_pair;
  logic            zeroing;
  logic            seq_busy;
  logic            seq_bist_busy;

  for (genvar i = 0; i < 8; i++) begin : g_fxh_cycle
    assign fxh_read_cycle[i] = 5'(FXH_CYCLE[i]);
  end

  seq u_seq (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .head_len         (5'(HEAD_LEN)),
    .fx_len           (5'(FX_LEN)),
    .upd_len          (5'(UPD_LEN)),
    .spath_read0      (5'(SPATH_READ0)),
    .spath_read1      (5'(SPATH_READ1)),
    .fxh_read_cycle   (fxh_read_cycle),
    .beat_valid       (beat_valid),
    .beat_kind        (beat_kind),
    .beat_waiting     (beat_waiting),
    .beat_pop         (beat_pop),
    .accept_en        (accept_en),
    .flush            (flush),
    .coef_active      (coef_active),
    .coef_serve_en    (coef_serve_en),
    .coef_tap_write   (coef_taps_req & coef_mem_we),
    .coef_tap_addr    (coef_mem_addr),
    .coef_tap_mask    (coef_mem_wmask),
    .bist_start       (bist_start_in),
    .collar_start     (collar_start),
    .collar_done      (collar_done),
    .head_window      (head_window),
    .fx_window        (fx_window),
    .upd_window       (upd_window),
    .window_cycle     (window_cycle),
    .fx_first         (fx_first),
    .grad_en          (grad_en),
    .update_en        (update_en),
    .tail_en          (tail_en),
    .tap0_refresh     (tap0_refresh),
    .parity           (parity),
    .beat_load        (beat_load),
    .beat_shift       (beat_shift),
    .error_load       (error_load),
    .init_clear       (init_clear),
    .tail_read        (tail_read),
    .tail_speaker     (tail_speaker),
    .fx_read          (fx_read),
    .fx_read_index    (fx_read_index),
    .pack_valid       (pack_valid),
    .pack_pair        (pack_pair),
    .fxh_req          (seq_fxh_req),
    .fxh_we           (seq_fxh_we),
    .fxh_addr         (seq_fxh_addr),
    .taps_req         (seq_taps_req),
    .taps_we          (seq_taps_we),
    .taps_wmask       (seq_taps_wmask),
    .taps_addr        (seq_taps_addr),
    .taps_from_update (taps_from_update),
    .spath_req        (seq_spath_req),
    .spath_we         (seq_spath_we),
    .spath_addr       (seq_spath_addr),
    .spath_load       (spath_load),
    .fx_load          (fx_load),
    .fx_from_pack     (fx_from_pack),
    .taps_load        (taps_load),
    .taps_load_pair   (taps_load_pair),
    .zeroing          (zeroing),
    .busy             (seq_busy),
    .bist_busy        (seq_bist_busy)
  );

  // Coefficient port
  logic [63:0] taps_relay;
  logic [63:0] spath_relay;
  logic [63:0] fxh_relay [2];

  coef_port u_coef_port (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .coef_req    (coef_req),
    .coef_we     (coef_we),
    .coef_addr   (coef_addr),
    .coef_wdata  (coef_wdata),
    .coef_ack    (coef_ack),
    .coef_rdata  (coef_rdata),
    .serve_en    (coef_serve_en),
    .bc_ready    (bc_ready),
    .active      (coef_active),
    .hold_ready  (coef_hold_ready),
    .taps_req    (coef_taps_req),
    .spath_req   (coef_spath_req),
    .mem_we      (coef_mem_we),
    .mem_wmask   (coef_mem_wmask),
    .mem_addr    (coef_mem_addr),
    .mem_wdata   (coef_mem_wdata),
    .taps_rdata  (taps_relay),
    .spath_rdata (spath_relay)
  );

  // BIST collar
  logic       bist_en;
  logic [3:0] bist_req;
  logic       bist_we;
  logic [8:0] bist_addr;
  logic       bist_data;
  logic [3:0] collar_fail;

  bist_collar u_bist_collar (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .start     (collar_start),
    .done      (collar_done),
    .fail      (collar_fail),
    .bist_en   (bist_en),
    .bist_req  (bist_req),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rdata     ({spath_relay, taps_relay, fxh_relay[1], fxh_relay[0]})
  );

  // Shared operands and tap registers
  logic [63:0]      current;
  logic [63:0]      older;
  logic [63:0]      error;
  logic [1:0][63:0] spath;
  logic [7:0][63:0] fx;
  logic [1:0]       adapt;
  logic [14:0]      mu;
  logic [4:0]       leak;
  logic [7:0]       update_valid;
  logic [7:0][31:0] update_tap;
  logic [7:0][31:0] tap_kept;
  logic [7:0]       tap0_load;
  logic [7:0][31:0] tap_new;
  logic [7:0][31:0] tap0;

  operand_regs u_operand_regs (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .beat_pop     (beat_pop),
    .beat_load    (beat_load),
    .beat_shift   (beat_shift),
    .beat_data    (beat_data),
    .error_load   (error_load),
    .cfg_adapt_en (adapt_en_in),
    .cfg_freeze   (freeze_in),
    .cfg_mu       (mu_in),
    .cfg_leak     (leak_in),
    .spath_load   (spath_load),
    .spath_data   (spath_relay),
    .fx_load      (fx_load),
    .fx_sram_data ({fxh_relay[1], fxh_relay[0]}),
    .fx_from_pack (fx_from_pack),
    .fx_pack_data (pack_word),
    .current      (current),
    .older        (older),
    .error        (error),
    .spath        (spath),
    .fx           (fx),
    .adapt        (adapt),
    .mu           (mu),
    .leak         (leak)
  );

  tap_bank u_tap_bank (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load           (taps_load),
    .load_pair      (taps_load_pair),
    .load_data      (taps_relay),
    .adapt          (adapt),
    .leak           (leak),
    .update_valid   (update_valid),
    .update_tap     (update_tap),
    .tap_kept       (tap_kept),
    .tap0_load      (tap0_load),
    .tap0_clear     (init_clear),
    .tap_new        (tap_new),
    .tap0           (tap0)
  );

  // Lanes
  logic [LANES-1:0][47:0] lane_read;
  logic [LANES-1:0]       lane_product_valid;
  logic [LANES-1:0][2:0]  lane_product_tag;
  logic [LANES-1:0][47:0] lane_product;
  logic [LANES-1:0][31:0] lane_tap;
  logic [LANES-1:0][7:0]  lane_tap0_load;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [12:0] head_rom [32];
    logic [12:0] fx_rom [32];
    logic [12:0] update_rom [32];
    logic [12:0] next_op_code;
    logic [12:0] op_code;
    logic [2:0]  kind;
    logic [2:0]  pair;
    logic [1:0]  mic;
    logic [1:0]  reference;
    logic        speaker;
    logic        op_valid;
    logic        op_first;
    logic [4:0]  op_entry;
    logic [15:0] op_a;
    logic [31:0] op_b;
    logic [47:0] acc [ENTRIES];
    logic [47:0] acc_gradient;
    logic [47:0] acc_current;
    logic [4:0]  file_index;
    logic        acc_read;
    logic [4:0]  acc_read_entry;
    logic [31:0] tap_selected;
    logic [33:0] tap_difference;
    logic        acc_we;
    logic [4:0]  acc_entry;
    logic [47:0] acc_sum;
    logic        read_en;
    logic [4:0]  read_entry;
    logic        read_tail;
    logic        first_fx;
    logic        grad_enable;
    logic        update_enable;
    logic        tail_enable;
    logic        tap0_update;
    logic        window_parity;

    for (genvar c = 0; c < 32; c++) begin : g_rom
      assign head_rom[c]   = head_code(LANES, l, c);
      assign fx_rom[c]     = fx_code(LANES, l, c);
      assign update_rom[c] = update_code(LANES, l, c);
    end

    // Operation of the next cycle, looked up from the window state and registered next to the
    // lane, so that the operand selects start from flops
    always_comb begin
      next_op_code = 13'h0;
      if (head_window) begin
        next_op_code = head_rom[window_cycle];
      end else if (fx_window) begin
        next_op_code = fx_rom[window_cycle];
      end else if (upd_window) begin
        next_op_code = update_rom[window_cycle];
      end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        op_code       <= 13'h0;
        grad_enable   <= 1'b0;
        update_enable <= 1'b0;
        tail_enable   <= 1'b0;
        tap0_update   <= 1'b0;
      end else begin
        op_code       <= next_op_code;
        grad_enable   <= grad_en;
        update_enable <= update_en;
        tail_enable   <= tail_en;
        tap0_update   <= tap0_refresh;
      end
    end

    always_ff @(posedge core_clk) begin
      first_fx      <= fx_first;
      window_parity <= parity;
    end

    assign kind      = op_code[12:10];
    assign pair      = op_code[9:7];
    assign mic       = op_code[6:5];
    assign reference = pair[2:1];
    assign speaker   = pair[0];

    always_comb begin
      op_valid = 1'b0;
      unique case (kind)
        KIND_HEAD,
        KIND_FX:     op_valid = 1'b1;
        KIND_GRAD:   op_valid = grad_enable;
        KIND_UPDATE: op_valid = update_enable;
        KIND_TAIL:   op_valid = tail_enable;
        default:     op_valid = 1'b0;
      endcase
    end

    // Gradients alternate between two entries, the update reads the one summed in the window before
    always_comb begin
      op_entry = op_code[4:0];
      if (kind == KIND_GRAD) begin
        op_entry = op_code[4:0] | {4'h0, window_parity};
      end else if (kind == KIND_UPDATE) begin
        op_entry = op_code[4:0] | {4'h0, ~window_parity};
      end
    end

    assign op_first = (kind == KIND_FX && first_fx) || (kind == KIND_GRAD && mic == 2'd0);

    // Operands, with only the pairs that this lane's programs name
    always_comb begin
      op_a = 16'h0;
      op_b = 32'h0;
      unique case (kind)
        KIND_HEAD: begin
          op_a = current[16 * reference +: 16];
          for (int i = l; i < 8; i = i + LANES) begin
            if (pair == 3'(i)) begin
              op_b = tap0[i];
            end
          end
        end
        KIND_FX: begin
          op_a = spath[speaker][16 * mic +: 16];
          op_b = 32'($signed(current[16 * reference +: 16]));
        end
        KIND_GRAD: begin
          op_a = error[16 * mic +: 16];
          for (int i = l; i < 8; i = i + LANES) begin
            if (pair == 3'(i)) begin
              op_b = 32'($signed(fx[i][16 * mic +: 16]));
            end
          end
        end
        KIND_UPDATE: begin
          op_a = adapt[speaker] ? {1'b0, mu} : 16'h0;
          op_b = acc_gradient[33:2];
        end
        KIND_TAIL: begin
          op_a = older[16 * reference +: 16];
          for (int i = 0; i < 8; i++) begin
            if (TAIL_LANE[i] == l && pair == 3'(i)) begin
              op_b = tap_new[i];
            end
          end
        end
        default: begin
          op_a = 16'h0;
          op_b = 32'h0;
        end
      endcase
    end

    // In window 2 the tail slots of tap 0 refresh the tap-0 registers instead
    for (genvar i = 0; i < 8; i++) begin : g_tap0
      assign lane_tap0_load[l][i] = (kind == KIND_TAIL) && tap0_update && (pair == 3'(i));
    end

    lane u_lane (
      .clk            (core_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .op_valid       (op_valid),
      .op_accumulate  (kind != KIND_UPDATE),
      .op_first       (op_first),
      .op_entry       (op_entry),
      .op_tag         (pair),
      .op_a           (op_a),
      .op_b           (op_b),
      .acc_read       (acc_read),
      .acc_read_entry (acc_read_entry),
      .acc_in         (acc_current),
      .acc_we         (acc_we),
      .acc_entry      (acc_entry),
      .acc_sum        (acc_sum),
      .product_valid  (lane_product_valid[l]),
      .product_tag    (lane_product_tag[l]),
      .product        (lane_product[l])
    );

    // New tap of this lane's pair, sat32(kept - (mu * g32 >>> 15))
    always_comb begin
      tap_selected = 32'h0;
      for (int i = l; i < 8; i = i + LANES) begin
        if (lane_product_tag[l] == 3'(i)) begin
          tap_selected = tap_kept[i];
        end
      end
    end

    assign tap_difference = 34'($signed(tap_selected)) - 34'($signed(lane_product[l][47:15]));

    always_comb begin
      if (tap_difference[33:31] == 3'b000 || tap_difference[33:31] == 3'b111) begin
        lane_tap[l] = tap_difference[31:0];
      end else if (tap_difference[33]) begin
        lane_tap[l] = 32'h8000_0000;
      end else begin
        lane_tap[l] = 32'h7fff_ffff;
      end
    end

    // Accumulator file. The tree reads through the lane's port, because read-outs come only after the
    // last accumulate of HEAD and FX has left the lane.
    assign file_index = read_en ? read_entry : acc_read_entry;

    always_comb begin
      acc_gradient = 48'h0;
      acc_current  = 48'h0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (e < 2 * HEAD_OPS && op_entry == 5'(e)) begin
          acc_gradient = acc[e];
        end
        if (file_index == 5'(e)) begin
          acc_current = acc[e];
        end
      end
    end

    read_port_free: assert property (@(posedge core_clk) disable iff (!rst_n) !(read_en && acc_read));

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic entry_clear;
      logic entry_write;
      logic entry_clk;

      assign entry_clear = e >= TAIL_ENTRY && (init_clear || (read_en && read_tail && e == 32'(read_entry)));
      assign entry_write = acc_we && acc_entry == 5'(e);

      cg_wrap u_cg (
        .clk     (core_clk),
        .enable  (entry_clear | entry_write),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      // Filtered-x sums stay within 2^37 and gradients within 2^32, so only the tail entries, which
      // wrap, hold all 48 bits
      if (e >= TAIL_ENTRY) begin : g_tail
        always_ff @(posedge entry_clk) begin
          acc[e] <= entry_clear ? 48'h0 : acc_sum;
        end
      end else begin : g_sum
        logic [38:0] value;

        always_ff @(posedge entry_clk) begin
          value <= acc_sum[38:0];
        end

        assign acc[e] = 48'($signed(value));
      end
    end

    // Read port into the sum tree, one cycle behind the sequencer's request to keep the index off the
    // accumulate path
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_en <= 1'b0;
      end else begin
        read_en <= tail_read || (fx_read && 32'(fx_read_index) % LANES == l);
      end
    end

    always_ff @(posedge core_clk) begin
      read_entry <= tail_read ? 5'(TAIL_ENTRY + 32'(tail_speaker)) : 5'(32'(fx_read_index) / LANES);
      read_tail  <= tail_read;
    end

    always_ff @(posedge core_clk) begin
      lane_read[l] <= read_en ? acc_current : 48'h0;
    end
  end

  // Tap update results, pair i from lane i mod LANES
  for (genvar i = 0; i < 8; i++) begin : g_update
    assign update_valid[i] = lane_product_valid[i % LANES] && lane_product_tag[i % LANES] == 3'(i);
    assign update_tap[i]   = lane_tap[i % LANES];
  end

  always_comb begin
    tap0_load = 8'h00;
    for (int l = 0; l < LANES; l++) begin
      tap0_load = tap0_load | lane_tap0_load[l];
    end
  end

  // Cross-lane sum tree
  logic [47:0] tree [LEVELS + 1][8];
  logic [6:0]  read_tag;
  logic [6:0]  tree_tag [LEVELS + 1];

  for (genvar l = 0; l < 8; l++) begin : g_tree_in
    if (l < LANES) begin : g_used
      assign tree[0][l] = lane_read[l];
    end else begin : g_unused
      assign tree[0][l] = 48'h0;
    end
  end

  for (genvar j = 1; j <= LEVELS; j++) begin : g_level
    localparam int INPUTS = ceil_div(LANES, 1 << (j - 1));
    for (genvar n = 0; n < 8; n++) begin : g_node
      if (2 * n + 1 < INPUTS) begin : g_add
        lane_sum u_node (
          .clk   (core_clk),
          .left  (tree[j - 1][2 * n]),
          .right (tree[j - 1][2 * n + 1]),
          .sum   (tree[j][n])
        );
      end else if (2 * n < INPUTS) begin : g_pass
        lane_sum u_node (
          .clk   (core_clk),
          .left  (tree[j - 1][2 * n]),
          .right (48'h0),
          .sum   (tree[j][n])
        );
      end else begin : g_none
        assign tree[j][n] = 48'h0;
      end
    end
  end

  // Tag of the value in the tree, with its valid bit, its kind (filtered-x or speaker sum) and its index
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag <= 7'h00;
      for (int j = 0; j <= LEVELS; j++) begin
        tree_tag[j] <= 7'h00;
      end
    end else begin
      read_tag    <= {tail_read | fx_read, fx_read, tail_read ? {4'h0, tail_speaker} : fx_read_index};
      tree_tag[0] <= read_tag;
      for (int j = 1; j <= LEVELS; j++) begin
        tree_tag[j] <= tree_tag[j - 1];
      end
    end
  end

  fx_pack u_fx_pack (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .value_valid (tree_tag[LEVELS][6] & tree_tag[LEVELS][5]),
    .value_index (tree_tag[LEVELS][4:0]),
    .value       (tree[LEVELS][0]),
    .word_valid  (pack_valid),
    .word_pair   (pack_pair),
    .word        (pack_word)
  );

  // Speaker outputs
  logic [31:0] sum_speaker0;
  logic        speaker0_clk;

  cg_wrap u_cg_speaker0 (
    .clk     (core_clk),
    .enable  (tree_tag[LEVELS][6] & ~tree_tag[LEVELS][5] & ~tree_tag[LEVELS][0]),
    .scan_en (scan_en),
    .gclk    (speaker0_clk)
  );

  always_ff @(posedge speaker0_clk) begin
    sum_speaker0 <= tree[LEVELS][0][47:16];
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      spk_valid <= 1'b0;
      spk_data0 <= 32'h0;
      spk_data1 <= 32'h0;
    end else begin
      spk_valid <= tree_tag[LEVELS][6] & ~tree_tag[LEVELS][5] & tree_tag[LEVELS][0];
      if (tree_tag[LEVELS][6] && !tree_tag[LEVELS][5] && tree_tag[LEVELS][0]) begin
        spk_data0 <= sum_speaker0;
        spk_data1 <= tree[LEVELS][0][47:16];
      end
    end
  end

  // SRAMs
  logic        taps_req;
  logic        taps_we;
  logic [1:0]  taps_wmask;
  logic [8:0]  taps_addr;
  logic [63:0] taps_wdata;
  logic        spath_req;
  logic        spath_we;
  logic [1:0]  spath_wmask;
  logic [7:0]  spath_addr;
  logic [63:0] spath_wdata;
  logic [63:0] taps_rdata;
  logic [63:0] spath_rdata;
  logic [63:0] fxh_rdata [2];

  assign taps_req    = seq_taps_req | coef_taps_req;
  assign taps_we     = seq_taps_req ? seq_taps_we : coef_mem_we;
  assign taps_wmask  = seq_taps_req ? seq_taps_wmask : coef_mem_wmask;
  assign taps_addr   = seq_taps_req ? seq_taps_addr : coef_mem_addr;
  assign spath_req   = seq_spath_req | coef_spath_req;
  assign spath_we    = seq_spath_req ? seq_spath_we : coef_mem_we;
  assign spath_wmask = seq_spath_req ? 2'b11 : coef_mem_wmask;
  assign spath_addr  = seq_spath_req ? seq_spath_addr : coef_mem_addr[7:0];

  always_comb begin
    taps_wdata  = coef_mem_wdata;
    spath_wdata = coef_mem_wdata;
    if (zeroing) begin
      taps_wdata  = 64'h0;
      spath_wdata = 64'h0;
    end else if (taps_from_update) begin
      taps_wdata = {tap_new[2 * seq_taps_addr[8:7] + 1], tap_new[2 * seq_taps_addr[8:7]]};
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_fxh
    sram_512x64 u_fxh (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .req       (seq_fxh_req[s]),
      .we        (seq_fxh_we),
      .wmask     (2'b11),
      .addr      (seq_fxh_addr[s]),
      .wdata     (zeroing ? 64'h0 : pack_word),
      .rdata     (fxh_rdata[s]),
      .bist_en   (bist_en),
      .bist_req  (bist_req[s]),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_data (bist_data)
    );
  end

  sram_512x64 u_taps (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req       (taps_req),
    .we        (taps_we),
    .wmask     (taps_wmask),
    .addr      (taps_addr),
    .wdata     (taps_wdata),
    .rdata     (taps_rdata),
    .bist_en   (bist_en),
    .bist_req  (bist_req[2]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  sram_256x64 u_spath (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req       (spath_req),
    .we        (spath_we),
    .wmask     (spath_wmask),
    .addr      (spath_addr),
    .wdata     (spath_wdata),
    .rdata     (spath_rdata),
    .bist_en   (bist_en),
    .bist_req  (bist_req[3]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr[7:0]),
    .bist_data (bist_data)
  );

  // Read data relays, one register stage between each SRAM's band and the lanes
  always_ff @(posedge core_clk) begin
    fxh_relay[0] <= fxh_rdata[0];
    fxh_relay[1] <= fxh_rdata[1];
    taps_relay   <= taps_rdata;
    spath_relay  <= spath_rdata;
  end

  // Status pin registers. Busy rises in the cycle after a beat moves and BIST busy in the cycle after
  // the start strobe, so both also take the pins before their input registers.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_busy  <= 1'b0;
      bist_busy <= 1'b0;
      bist_fail <= 4'h0;
    end else begin
      sts_busy  <= seq_busy | (bc_valid & bc_ready) | bist_start_in | bist_start;
      bist_busy <= seq_bist_busy | bist_start_in | bist_start;
      bist_fail <= collar_fail;
    end
  end

  assign scan_out = 2'b00;

endmodule
