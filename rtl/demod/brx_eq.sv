// Two-channel 8-tap complex LMS equalizer with its tap table and slicer.
module brx_eq #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // BURSTS
  input  logic [1:0]         start,
  input  logic [6:0]         start_modem,
  input  logic [1:0]         start_mod,
  input  logic [6:0]         start_plen,
  input  logic [1:0]         start_profile,
  input  logic [11:0]        start_length,
  output logic [1:0]         busy,
  output logic [1:0]         done,
  output logic               done_overrun,
  input  logic               abort,

  // SYMBOLS
  output logic [1:0]         sym_req,
  input  logic [1:0]         sym_valid,
  input  logic signed [11:0] sym_i,
  input  logic signed [11:0] sym_q,
  input  logic [1:0]         sym_overrun,

  // PREAMBLE LOOKUP
  output logic [7:0]         prm_addr,
  input  logic               prm_slot,
  input  logic [1:0]         prm_lookup,

  // PAYLOAD SYMBOLS
  output logic               bit_valid,
  output logic               bit_chan,
  output logic [5:0]         bit_data,
  output logic [2:0]         bit_count,
  output logic               bit_last,
  output logic [23:0]        bit_err2,
  input  logic [1:0]         bit_stall,

  // STEPS
  input  logic [3:0]         step_train,
  input  logic [3:0]         step_track,

  // TAP REGISTERS
  input  logic               tap_req,
  input  logic               tap_we,
  input  logic [9:0]         tap_addr,
  input  logic [31:0]        tap_wdata,
  output logic               tap_ack,
  output logic [31:0]        tap_rdata,

  // TABLE BIST PORT
  input  logic               bist_en,
  input  logic               bist_enable,
  input  logic               bist_write,
  input  logic [8:0]         bist_addr,
  input  logic [63:0]        bist_wdata,
  input  logic [63:0]        bist_wmask,
  output logic [63:0]        bist_rdata     // read capture, a cycle after the macro
);

  // SCHEDULE
  // A frame has a filter pass of each channel, a square of channel 0's error,
  // channel 0's update, a square of channel 1's error and channel 1's update,
  // each pass PAIRS lane cycles long.
  localparam int PAIRS = (8 + LANES - 1) / LANES;
  localparam int FRAME = 4 * PAIRS + 2;

  typedef logic [$clog2(FRAME)-1:0] cycle_t;
  typedef logic [$clog2(PAIRS)-1:0] pair_t;
  typedef logic signed [17:0] tap_t;   // 2.16, the filter takes the upper 12 bits

  // Channel 1 slices only after channel 0's update has read the error register
  // they share, and each channel's lookup address stands three and four cycles
  // before its go.
  localparam cycle_t LAST_CYCLE = cycle_t'(FRAME - 1);
  localparam cycle_t GO_0       = LAST_CYCLE;
  localparam cycle_t GO_1       = cycle_t'(PAIRS - 1);
  localparam cycle_t SLICE_0    = cycle_t'(PAIRS + 1);
  localparam cycle_t SLICE_1    = cycle_t'(3 * PAIRS);
  localparam cycle_t OUT_0      = cycle_t'(2 * PAIRS + 1);
  localparam cycle_t OUT_1      = cycle_t'(3 * PAIRS + 2);
  localparam cycle_t ANSWER_0   = cycle_t'(0);
  localparam cycle_t ANSWER_1   = cycle_t'(PAIRS);
  localparam cycle_t LOOKUP_1      = cycle_t'((PAIRS + FRAME - 4) % FRAME);
  localparam cycle_t LOOKUP_1_NEXT = cycle_t'((PAIRS + FRAME - 3) % FRAME);

  typedef struct packed {
    logic       filter;
    logic       square;
    logic       update;
    logic       chan;
    pair_t      pair;
  } lane_op_t;

  function automatic lane_op_t schedule(input cycle_t f);
    lane_op_t op;
    int       n;
    n  = int'(f);
    op = '0;
    if (n < PAIRS) begin
      op.filter = 1'b1;
      op.pair   = pair_t'(n);
    end else if (n < 2 * PAIRS) begin
      op.filter = 1'b1;
      op.chan   = 1'b1;
      op.pair   = pair_t'(n - PAIRS);
    end else if (n == 2 * PAIRS) begin
      op.square = 1'b1;
    end else if (n <= 3 * PAIRS) begin
      op.update = 1'b1;
      op.pair   = pair_t'(n - 2 * PAIRS - 1);
    end else if (n == 3 * PAIRS + 1) begin
      op.square = 1'b1;
      op.chan   = 1'b1;
    end else begin
      op.update = 1'b1;
      op.chan   = 1'b1;
      op.pair   = pair_t'(n - 3 * PAIRS - 2);
    end
    return op;
  endfunction

  localparam lane_op_t FIRST_OP = schedule(cycle_t'(0));

  // ARITHMETIC
  function automatic logic signed [11:0] filter_output(input logic signed [23:0] sum);
    logic signed [23:0] whole;
    logic signed [11:0] result;
    whole = sum >>> 6;
    if (whole > 24'sd2047) begin
      result = 12'sd2047;
    end else if (whole < -24'sd2048) begin
      result = -12'sd2048;
    end else begin
      result = 12'(whole);
    end
    return result;
  endfunction

  // The step-scaled gradient counts in units of 2^-18 and is rounded half up
  // to the taps' 2^-16. The lanes give its conjugate, so the imaginary part is
  // subtracted, rounded half down: a half rounds up only with further bits set
  // below it.
  function automatic tap_t updated_tap(input tap_t               tap,
                                       input logic signed [24:0] gradient,
                                       input logic [3:0]         step,
                                       input logic               negated);
    logic signed [23:0] scaled;
    logic               remainder;
    logic               round_bit;
    logic signed [25:0] sum;
    tap_t               result;
    scaled    = 24'(gradient >>> 1);
    scaled    = scaled >>> step;
    remainder = 1'b0;
    for (int b = 0; b < 16; b++) begin
      if (4'(b) <= step) begin
        remainder = remainder | gradient[b];
      end
    end
    if (negated) begin
      round_bit = scaled[0] && remainder;
      sum       = 26'(tap) - 26'(scaled >>> 1) - 26'(round_bit);
    end else begin
      round_bit = scaled[0];
      sum       = 26'(tap) + 26'(scaled >>> 1) + 26'(round_bit);
    end
    if (sum > 26'sd131071) begin
      result = 18'sd131071;
    end else if (sum < -26'sd131072) begin
      result = -18'sd131072;
    end else begin
      result = 18'(sum);
    end
    return result;
  endfunction

  function automatic logic [15:0] table_value(input tap_t tap);
    logic signed [18:0] rounded;
    logic [15:0]        result;
    rounded = (19'(tap) + 19'sd2) >>> 2;
    if (rounded > 19'sd32767) begin
      result = 16'h7fff;
    end else begin
      result = 16'(rounded);
    end
    return result;
  endfunction

  function automatic logic [2:0] bits_per_symbol(input logic [1:0] m);
    logic [2:0] n;
    case (m)
      2'd0:    n = 3'd2;
      2'd1:    n = 3'd4;
      default: n = 3'd6;
    endcase
    return n;
  endfunction

  // Position of lane l's tap in pass step p, as the taps turn two positions a
  // cycle and the lanes take LANES taps a step
  function automatic logic [2:0] read_position(input pair_t p, input logic [2:0] l);
    return 3'(LANES - 2) * 3'(p) + l;
  endfunction

  // CHANNEL STATE
  typedef enum logic [2:0] {
    IDLE,
    SEED,
    RUN,
    LAST,
    STORE,
    FINISH
  } state_t;

  state_t             state [2];
  logic [6:0]         modem [2];
  logic [1:0]         mod [2];
  logic [6:0]         plen [2];
  logic [1:0]         profile [2];
  logic [6:0]         index [2];       // next preamble symbol
  logic [11:0]        left [2];        // payload symbols not yet started
  logic [1:0]         fill [2];        // symbols shifted in ahead of the first loop
  logic [1:0]         held [2];        // symbols waiting in ahead
  logic [1:0]         asked [2];       // requests not yet answered
  logic [1:0]         run;             // the loop started at the last go is live
  logic [1:0]         train;
  logic [1:0]         last;
  logic [1:0]         overrun;
  logic [1:0]         ref_sign [2];

  logic signed [11:0] line_i [2][8];   // position k holds z(n + 3 - k)
  logic signed [11:0] line_q [2][8];
  logic [7:0]         line_valid [2];  // the position holds a symbol of the burst
  logic [1:0]         turn;            // position k holds tap 2 * turn + k
  tap_t               tap_i [2][8];
  tap_t               tap_q [2][8];
  logic [1:0]         seeding;
  tap_t               renew_i [2][8];
  tap_t               renew_q [2][8];
  tap_t               seed_i [2];
  tap_t               seed_q [2];

  logic [12:0]        to_loop [2];
  logic [12:0]        want [2];
  logic [2:0]         in_flight [2];
  logic [1:0]         streaming;
  logic [1:0]         ask;
  logic [1:0]         arrive;
  logic [1:0]         lost;
  logic [1:0]         kill;
  logic [1:0]         payload_next;
  logic [1:0]         ready;
  logic [1:0]         go;
  logic [1:0]         prime;
  logic [1:0]         shift;
  logic [1:0]         slot_after [2];
  logic [1:0]         loop_end;
  logic [1:0]         seeded;
  logic [1:0]         stored;
  logic [1:0]         finish_grant;
  logic [1:0]         out_now;
  logic [1:0]         accept;
  cycle_t             go_cycle [2];
  cycle_t             out_cycle [2];
  cycle_t             answer_cycle [2];

  // LANE PIPELINE
  cycle_t             cycle;
  lane_op_t           op;              // lanes multiply this cycle
  lane_op_t           s2;              // their products combine this cycle
  cycle_t             cycle_next;
  lane_op_t           op_next;
  logic [7:0]         valid_next [2];
  logic [LANES-1:0]   live_next;
  logic [LANES-1:0]   live;            // the lane's symbol is one of the burst

  logic signed [11:0] lane_a_i [LANES];
  logic signed [11:0] lane_a_q [LANES];
  logic signed [11:0] lane_z_i [LANES];
  logic signed [11:0] lane_z_q [LANES];
  logic signed [24:0] lane_re [LANES];
  logic signed [24:0] lane_im [LANES];
  tap_t               lane_tap_i [LANES];
  tap_t               lane_tap_q [LANES];
  tap_t               lane_new_i [LANES];
  tap_t               lane_new_q [LANES];
  logic [3:0]         step;            // of the update whose products combine

  logic signed [23:0] acc_i;
  logic signed [23:0] acc_q;
  logic signed [23:0] acc_next_i;
  logic signed [23:0] acc_next_q;
  logic               sum_clk;
  logic               power_clk;
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;
  logic signed [11:0] conj_err_i;
  logic signed [11:0] conj_err_q;
  logic               slice_load;
  logic               slice_chan;

  // TABLE PORT
  logic [1:0]         seed_pending;
  logic [1:0]         seed_pending_next;
  logic [1:0]         store_pending;
  logic               spi_pending;
  logic [1:0]         spi_behind;      // seeds that came before the waiting access
  logic               seq_active;
  logic               seq_store;       // write-back, else seed
  logic               seq_chan;
  logic [1:0]         seq_word;
  logic               port_free;
  logic [1:0]         seed_ok;
  logic               spi_ok;
  logic [1:0]         grant_seed;
  logic [1:0]         grant_store;
  logic               grant_spi;
  logic               spi_go;
  logic               spi_wait;
  logic               tail1_valid;
  logic               tail1_chan;
  logic [1:0]         tail1_word;
  logic               tail2_valid;
  logic               tail2_chan;
  logic [1:0]         tail2_word;
  logic [63:0]        table_word;      // read data, registered at the macro
  logic [63:0]        store_word;
  logic [1:0]         table_pair;      // word of the taps at the front as the access reaches them

  logic               ram_enable;
  logic               ram_write;
  logic [8:0]         ram_addr;
  logic [63:0]        ram_wdata;
  logic [63:0]        ram_wmask;
  logic [63:0]        ram_rdata;

  assign go_cycle[0]     = GO_0;
  assign go_cycle[1]     = GO_1;
  assign out_cycle[0]    = OUT_0;
  assign out_cycle[1]    = OUT_1;
  assign answer_cycle[0] = ANSWER_0;
  assign answer_cycle[1] = ANSWER_1;

  // SYMBOL FLOW
  // A loop starts at its channel's go cycle when the next symbol is in ahead.
  // Requests keep at most two symbols asked or held beyond the delay line.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      streaming[c]    = state[c] == SEED || state[c] == RUN;
      to_loop[c]      = 13'(plen[c] - index[c]) + 13'(left[c]);
      want[c]         = to_loop[c] + 13'(2'd3 - fill[c]);
      in_flight[c]    = 3'(held[c]) + 3'(asked[c]);
      arrive[c]       = sym_valid[c] && streaming[c] && asked[c] != 2'd0;
      lost[c]         = sym_overrun[c] && streaming[c] && asked[c] != 2'd0;
      kill[c]         = abort || lost[c];
      ask[c]          = streaming[c] && !kill[c] && in_flight[c] < 3'd2 && want[c] > 13'(in_flight[c]);
      payload_next[c] = index[c] >= plen[c];
      ready[c]        = state[c] == RUN && fill[c] == 2'd3 && held[c] != 2'd0 && to_loop[c] != 13'd0
                        && !(payload_next[c] && bit_stall[c]);
      go[c]           = ready[c] && !kill[c] && cycle == go_cycle[c];
      prime[c]        = streaming[c] && !kill[c] && fill[c] != 2'd3 && held[c] != 2'd0;
      shift[c]        = go[c] || prime[c];
      slot_after[c]   = held[c] - 2'(shift[c]);
      accept[c]       = state[c] == IDLE && start[c] && !abort;
      loop_end[c]     = s2.update && s2.chan == c[0] && s2.pair == pair_t'(PAIRS - 1) && run[c];
      seeded[c]       = tail2_valid && tail2_chan == c[0] && tail2_word == 2'd3;
      stored[c]       = seq_active && seq_store && seq_chan == c[0] && seq_word == 2'd3;
      out_now[c]      = cycle == out_cycle[c] && run[c] && !train[c] && !kill[c];
    end
  end

  assign finish_grant[0] = state[0] == FINISH;
  assign finish_grant[1] = state[1] == FINISH && state[0] != FINISH;

  // CHANNEL CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        state[c]    <= IDLE;
        index[c]    <= '0;
        left[c]     <= '0;
        fill[c]     <= '0;
        held[c]     <= '0;
        asked[c]    <= '0;
        ref_sign[c] <= '0;
      end
      run          <= '0;
      train        <= '0;
      last         <= '0;
      overrun      <= '0;
      sym_req      <= '0;
      done         <= '0;
      done_overrun <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        case (state[c])
          IDLE: begin
            if (accept[c]) begin
              state[c] <= SEED;
            end
          end
          SEED: begin
            if (seeded[c]) begin
              state[c] <= RUN;
            end
          end
          RUN: begin
            if (go[c] && to_loop[c] == 13'd1) begin
              state[c] <= LAST;
            end
          end
          LAST: begin
            if (loop_end[c]) begin
              state[c] <= STORE;
            end
          end
          STORE: begin
            if (stored[c]) begin
              state[c] <= FINISH;
            end
          end
          default: begin
            if (finish_grant[c]) begin
              state[c] <= IDLE;
            end
          end
        endcase

        if (abort) begin
          state[c] <= IDLE;
        end else if (lost[c]) begin
          state[c] <= FINISH;
        end

        if (accept[c]) begin
          overrun[c] <= 1'b0;
        end else if (lost[c]) begin
          overrun[c] <= 1'b1;
        end

        // Symbol counts
        if (accept[c]) begin
          index[c] <= '0;
          left[c]  <= start_length;
        end else if (go[c] && payload_next[c]) begin
          left[c] <= left[c] - 12'd1;
        end else if (go[c]) begin
          index[c] <= index[c] + 7'd1;
        end

        if (go[c]) begin
          train[c] <= !payload_next[c];
          last[c]  <= to_loop[c] == 13'd1;
        end

        if (kill[c]) begin
          run[c] <= 1'b0;
        end else if (cycle == go_cycle[c]) begin
          run[c] <= go[c];
        end

        // Requests and arrivals
        if (accept[c]) begin
          fill[c]  <= '0;
          held[c]  <= '0;
          asked[c] <= '0;
        end else begin
          if (prime[c]) begin
            fill[c] <= fill[c] + 2'd1;
          end
          held[c]  <= held[c] + 2'(arrive[c]) - 2'(shift[c]);
          asked[c] <= asked[c] + 2'(ask[c]) - 2'(arrive[c]);
        end
        sym_req[c] <= ask[c];

        // Training reference, four cycles after its address
        if ((cycle == answer_cycle[c] || cycle == answer_cycle[c] + cycle_t'(1)) && prm_slot) begin
          ref_sign[c] <= prm_lookup;
        end

        done[c] <= finish_grant[c] && !abort;
      end
      done_overrun <= !abort && ((finish_grant[0] && overrun[0]) || (finish_grant[1] && overrun[1]));
    end
  end

  // DESCRIPTOR FIELDS
  for (genvar c = 0; c < 2; c++) begin : g_descriptor
    logic descriptor_clk;

    brx_clk_gate u_descriptor_gate (
      .clk       (clk),
      .enable    (accept[c]),
      .test_mode (test_mode),
      .gated_clk (descriptor_clk)
    );

    logic [6:0] modem_q;
    logic [1:0] mod_q;
    logic [6:0] plen_q;
    logic [1:0] profile_q;

    always_ff @(posedge descriptor_clk or negedge rst_n) begin
      if (!rst_n) begin
        modem_q   <= '0;
        mod_q     <= '0;
        plen_q    <= '0;
        profile_q <= '0;
      end else begin
        modem_q   <= start_modem;
        mod_q     <= start_mod;
        plen_q    <= start_plen;
        profile_q <= start_profile;
      end
    end

    assign modem[c]   = modem_q;
    assign mod[c]     = mod_q;
    assign plen[c]    = plen_q;
    assign profile[c] = profile_q;
  end

  assign busy[0] = state[0] != IDLE;
  assign busy[1] = state[1] != IDLE;

  // The back slot of the lookup takes the address in one of two cycles, so each
  // channel holds its own for two.
  assign prm_addr = (cycle == LOOKUP_1 || cycle == LOOKUP_1_NEXT) ? {profile[1], index[1][5:0]}
                                                            : {profile[0], index[0][5:0]};

  // SYMBOLS AHEAD AND DELAY LINES
  // Each group loads only when its symbols move, so it runs on a gated clock
  // and holds without a multiplexer.
  for (genvar c = 0; c < 2; c++) begin : g_line
    logic front_load;                  // ahead slot 0
    logic back_load;                   // ahead slot 1
    logic front_clk;
    logic back_clk;
    logic line_clk;
    logic signed [11:0] front_i;
    logic signed [11:0] front_q;
    logic signed [11:0] back_i;
    logic signed [11:0] back_q;
    logic signed [11:0] delay_i [8];
    logic signed [11:0] delay_q [8];

    assign front_load = (shift[c] && held[c] == 2'd2) || (arrive[c] && slot_after[c] == 2'd0);
    assign back_load  = arrive[c] && slot_after[c] == 2'd1;

    brx_clk_gate u_front_gate (
      .clk       (clk),
      .enable    (front_load),
      .test_mode (test_mode),
      .gated_clk (front_clk)
    );

    brx_clk_gate u_back_gate (
      .clk       (clk),
      .enable    (back_load),
      .test_mode (test_mode),
      .gated_clk (back_clk)
    );

    brx_clk_gate u_line_gate (
      .clk       (clk),
      .enable    (shift[c]),
      .test_mode (test_mode),
      .gated_clk (line_clk)
    );

    always_ff @(posedge front_clk or negedge rst_n) begin
      if (!rst_n) begin
        front_i <= '0;
        front_q <= '0;
      end else if (shift[c] && held[c] == 2'd2) begin
        front_i <= back_i;
        front_q <= back_q;
      end else begin
        front_i <= sym_i;
        front_q <= sym_q;
      end
    end

    always_ff @(posedge back_clk or negedge rst_n) begin
      if (!rst_n) begin
        back_i <= '0;
        back_q <= '0;
      end else begin
        back_i <= sym_i;
        back_q <= sym_q;
      end
    end

    always_ff @(posedge line_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < 8; k++) begin
          delay_i[k] <= '0;
          delay_q[k] <= '0;
        end
      end else begin
        delay_i[0] <= front_i;
        delay_q[0] <= front_q;
        for (int k = 1; k < 8; k++) begin
          delay_i[k] <= delay_i[k - 1];
          delay_q[k] <= delay_q[k - 1];
        end
      end
    end

    assign line_i[c]     = delay_i;
    assign line_q[c]     = delay_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        line_valid[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        line_valid[c] <= valid_next[c];
      end
    end
  end

  // FRAME
  // The lanes' symbol selects, the slicer's load and the update's step are
  // registered a cycle ahead.
  always_comb begin
    cycle_next = (cycle == LAST_CYCLE) ? cycle_t'(0) : cycle + cycle_t'(1);
    op_next    = schedule(cycle_next);
    for (int c = 0; c < 2; c++) begin
      if (accept[c]) begin
        valid_next[c] = '0;
      end else if (shift[c]) begin
        valid_next[c] = {line_valid[c][6:0], 1'b1};
      end else begin
        valid_next[c] = line_valid[c];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      logic [3:0] slot;
      logic [2:0] tap_number;
      slot         = 4'(op_next.pair) * 4'(LANES) + 4'(l);
      tap_number   = {turn + 2'd1, 1'b0} + read_position(op_next.pair, 3'(l));
      live_next[l] = slot < 4'd8 && valid_next[op_next.chan][tap_number];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle      <= '0;
      op         <= FIRST_OP;
      s2         <= '0;
      live       <= '0;
      slice_load <= 1'b0;
      slice_chan <= 1'b0;
      step       <= '0;
    end else begin
      cycle      <= cycle_next;
      op         <= op_next;
      s2         <= op;
      live       <= live_next;
      slice_load <= cycle_next == SLICE_0 || cycle_next == SLICE_1;
      slice_chan <= cycle_next == SLICE_1;
      step       <= train[op.chan] ? step_train : step_track;
    end
  end

  // LANE OPERANDS
  // Every lane product is a * z. The update takes conj(e) * z, the conjugate
  // of its gradient, and the error power is the imaginary part of conj(e) *
  // j e. Positions that still hold symbols from before the burst, and a
  // lane slot past tap 7, give a zero operand.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [2:0] tap_number;
      tap_number = {turn, 1'b0} + read_position(op.pair, 3'(l));
      if (op.filter) begin
        lane_a_i[l] = tap_i[op.chan][read_position(op.pair, 3'(l))][17:6];
        lane_a_q[l] = tap_q[op.chan][read_position(op.pair, 3'(l))][17:6];
      end else begin
        lane_a_i[l] = conj_err_i;
        lane_a_q[l] = conj_err_q;
      end
      if (op.square) begin
        lane_z_i[l] = conj_err_q;
        lane_z_q[l] = conj_err_i;
      end else begin
        lane_z_i[l] = live[l] ? line_i[op.chan][tap_number] : 12'sd0;
        lane_z_q[l] = live[l] ? line_q[op.chan][tap_number] : 12'sd0;
      end
    end
  end

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    brx_eq_lane u_lane (
      .clk   (clk),
      .rst_n (rst_n),
      .a_i   (lane_a_i[l]),
      .a_q   (lane_a_q[l]),
      .z_i   (lane_z_i[l]),
      .z_q   (lane_z_q[l]),
      .re    (lane_re[l]),
      .im    (lane_im[l])
    );
  end

  // FILTER SUM
  // The sum starts from half an output step, so that the slice cycle only
  // truncates it.
  always_comb begin
    acc_next_i = (s2.pair == pair_t'(0)) ? 24'sd32 : acc_i;
    acc_next_q = (s2.pair == pair_t'(0)) ? 24'sd32 : acc_q;
    for (int l = 0; l < LANES; l++) begin
      acc_next_i = acc_next_i + 24'(lane_re[l] >>> 4);
      acc_next_q = acc_next_q + 24'(lane_im[l] >>> 4);
    end
  end

  brx_clk_gate u_sum_gate (
    .clk       (clk),
    .enable    (s2.filter),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  brx_clk_gate u_power_gate (
    .clk       (clk),
    .enable    (s2.square),
    .test_mode (test_mode),
    .gated_clk (power_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      acc_i <= acc_next_i;
      acc_q <= acc_next_q;
    end
  end

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_err2 <= '0;
    end else begin
      bit_err2 <= lane_im[0][23:0];
    end
  end

  // SLICER
  assign y_i        = filter_output(acc_i);
  assign y_q        = filter_output(acc_q);

  brx_slicer u_slicer (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .load       (slice_load),
    .mod        (mod[slice_chan]),
    .train      (train[slice_chan]),
    .ref_sign   (ref_sign[slice_chan]),
    .y_i        (y_i),
    .y_q        (y_q),
    .conj_err_i (conj_err_i),
    .conj_err_q (conj_err_q),
    .bits       (bit_data)
  );

  // TAP UPDATE
  // The lanes give the gradient's conjugate, a cycle after they took the tap,
  // which has turned two positions on since.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_tap_i[l] = tap_i[s2.chan][3'(read_position(s2.pair, 3'(l)) - 3'd2)];
      lane_tap_q[l] = tap_q[s2.chan][3'(read_position(s2.pair, 3'(l)) - 3'd2)];
      lane_new_i[l] = updated_tap(lane_tap_i[l], lane_re[l], step, 1'b0);
      lane_new_q[l] = updated_tap(lane_tap_q[l], lane_im[l], step, 1'b1);
    end
  end

  // TAPS
  // Each channel's taps turn by two positions every cycle, so that no tap
  // register holds. A lane takes its tap where the pass finds it, and the
  // update puts it back two positions on. A seed word replaces the two taps
  // that leave the front, tap 2i taking the upper half of word i and tap
  // 2i + 1 the lower, with the guard bits cleared; a write-back word takes
  // them as they leave.
  assign seed_i[0] = {table_word[63:48], 2'b00};
  assign seed_q[0] = {table_word[47:32], 2'b00};
  assign seed_i[1] = {table_word[31:16], 2'b00};
  assign seed_q[1] = {table_word[15:0], 2'b00};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      seeding[c] = tail2_valid && tail2_chan == c[0];
      for (int k = 0; k < 8; k++) begin
        renew_i[c][k] = tap_i[c][(k + 2) % 8];
        renew_q[c][k] = tap_q[c][(k + 2) % 8];
      end
      for (int l = 0; l < LANES; l++) begin
        logic [2:0] position;
        position = read_position(s2.pair, 3'(l)) - 3'd4;
        if (s2.update && s2.chan == c[0] && run[c] && 4'(s2.pair) * 4'(LANES) + 4'(l) < 4'd8) begin
          renew_i[c][position] = lane_new_i[l];
          renew_q[c][position] = lane_new_q[l];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < 8; k++) begin
          tap_i[c][k] <= '0;
          tap_q[c][k] <= '0;
        end
      end
    end else begin
      turn <= turn + 2'd1;
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < 6; k++) begin
          tap_i[c][k] <= renew_i[c][k];
          tap_q[c][k] <= renew_q[c][k];
        end
        for (int k = 6; k < 8; k++) begin
          if (seeding[c]) begin
            tap_i[c][k] <= seed_i[k - 6];
            tap_q[c][k] <= seed_q[k - 6];
          end else begin
            tap_i[c][k] <= renew_i[c][k];
            tap_q[c][k] <= renew_q[c][k];
          end
        end
      end
    end
  end

  // PAYLOAD OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid <= 1'b0;
      bit_chan  <= 1'b0;
      bit_count <= '0;
      bit_last  <= 1'b0;
    end else begin
      bit_valid <= out_now[0] || out_now[1];
      if (out_now[0] || out_now[1]) begin
        bit_chan  <= out_now[1];
        bit_count <= bits_per_symbol(mod[out_now[1]]);
        bit_last  <= last[out_now[1]];
      end
    end
  end

  // TABLE ARBITER
  // A seed goes before a tap access that came after its start, a tap access
  // before any write-back, so that a write during a burst is overwritten.
  assign port_free = !seq_active || seq_word == 2'd3;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      seed_ok[c]           = seed_pending[c] && !kill[c] && (!spi_pending || spi_behind[c]);
      seed_pending_next[c] = accept[c] || (seed_pending[c] && !kill[c] && !grant_seed[c]);
    end
  end

  assign spi_ok         = spi_pending && (spi_behind & seed_pending) == 2'b00;
  assign grant_seed[0]  = port_free && seed_ok[0];
  assign grant_seed[1]  = port_free && seed_ok[1] && !seed_ok[0];
  assign grant_spi      = port_free && seed_ok == 2'b00 && spi_ok;
  assign grant_store[0] = port_free && seed_ok == 2'b00 && !spi_pending && store_pending[0];
  assign grant_store[1] = port_free && seed_ok == 2'b00 && !spi_pending && store_pending[1] && !store_pending[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_pending  <= '0;
      store_pending <= '0;
      spi_pending   <= 1'b0;
      spi_behind    <= '0;
      seq_active    <= 1'b0;
      seq_store     <= 1'b0;
      seq_chan      <= 1'b0;
      seq_word      <= '0;
      spi_go        <= 1'b0;
      spi_wait      <= 1'b0;
      tap_ack       <= 1'b0;
      tail1_valid   <= 1'b0;
      tail1_chan    <= 1'b0;
      tail1_word    <= '0;
      tail2_valid   <= 1'b0;
      tail2_chan    <= 1'b0;
      tail2_word    <= '0;
    end else begin
      seed_pending <= seed_pending_next;

      for (int c = 0; c < 2; c++) begin
        if (state[c] == LAST && loop_end[c] && !abort) begin
          store_pending[c] <= 1'b1;
        end else if (grant_store[c] || abort) begin
          store_pending[c] <= 1'b0;
        end

        if (tap_req) begin
          spi_behind[c] <= seed_pending_next[c];
        end else if (grant_seed[c]) begin
          spi_behind[c] <= 1'b0;
        end
      end

      if (tap_req) begin
        spi_pending <= 1'b1;
      end else if (grant_spi) begin
        spi_pending <= 1'b0;
      end

      // Four-word sequences
      if (grant_seed != 2'b00 || grant_store != 2'b00) begin
        seq_active <= 1'b1;
        seq_store  <= grant_store != 2'b00;
        seq_chan   <= grant_seed[1] || grant_store[1];
        seq_word   <= '0;
      end else if (seq_active) begin
        if (seq_word == 2'd3 || (!seq_store && kill[seq_chan])) begin
          seq_active <= 1'b0;
        end
        seq_word <= seq_word + 2'd1;
      end

      // Seed words reach the taps two cycles after their address
      tail1_valid <= seq_active && !seq_store && !kill[seq_chan];
      tail1_chan  <= seq_chan;
      tail1_word  <= seq_word;
      tail2_valid <= tail1_valid && !kill[tail1_chan];
      tail2_chan  <= tail1_chan;
      tail2_word  <= tail1_word;

      // Tap access, answered two cycles after its address
      spi_go   <= grant_spi;
      spi_wait <= spi_go;
      tap_ack  <= spi_wait;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_word <= '0;
    end else begin
      table_word <= ram_rdata;
    end
  end

  assign tap_rdata = tap_addr[0] ? table_word[31:0] : table_word[63:32];

  // TABLE WORDS
  // A write-back word takes the two taps at the front. A seed word is read two
  // cycles before it reaches the taps, when they have turned two words on.
  always_comb begin
    store_word[63:48] = table_value(tap_i[seq_chan][0]);
    store_word[47:32] = table_value(tap_q[seq_chan][0]);
    store_word[31:16] = table_value(tap_i[seq_chan][1]);
    store_word[15:0]  = table_value(tap_q[seq_chan][1]);
  end

  assign ram_enable = seq_active || spi_go;
  assign ram_write  = seq_active ? seq_store : tap_we;
  assign table_pair = seq_store ? turn : turn + 2'd2;
  assign ram_addr   = seq_active ? {modem[seq_chan], table_pair} : tap_addr[9:1];
  assign ram_wdata  = seq_active ? store_word : {tap_wdata, tap_wdata};

  // A tap access writes its half of the word
  always_comb begin
    if (seq_active) begin
      ram_wmask = {64{1'b1}};
    end else if (tap_addr[0]) begin
      ram_wmask = {32'h0000_0000, 32'hffff_ffff};
    end else begin
      ram_wmask = {32'hffff_ffff, 32'h0000_0000};
    end
  end

  brx_sram_512x64 u_table (
    .clk         (clk),
    .enable      (ram_enable),
    .write       (ram_write),
    .addr        (ram_addr),
    .wdata       (ram_wdata),
    .wmask       (ram_wmask),
    .rdata       (ram_rdata),
    .bist_en     (bist_en),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_wmask  (bist_wmask)
  );

  // The BIST engine compares from the table's read capture, which loads every
  // cycle, rather than keeping a second register at the macro.
  assign bist_rdata = table_word;

endmodule
