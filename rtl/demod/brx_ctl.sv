// Descriptor slots of both channels and the start and end of each burst.
module brx_ctl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // DESCRIPTORS
  input  logic        dsc_valid,
  input  logic        dsc_chan,
  input  logic [6:0]  dsc_modem,
  input  logic [23:0] dsc_start,
  input  logic [11:0] dsc_length,
  input  logic [1:0]  dsc_mod,
  input  logic [1:0]  dsc_profile,
  input  logic [7:0]  dsc_tag,
  input  logic [2:0]  dsc_step,
  input  logic [6:0]  dsc_plen,
  input  logic [14:0] dsc_seed,
  input  logic        dsc_late,
  input  logic        dsc_abort,
  output logic [1:0]  dsc_ready,       // value for the port register
  input  logic [1:0]  ready_shown,     // the port register
  output logic [1:0]  dsc_done,
  input  logic        hold,
  output logic [1:0]  busy,

  // ACQUISITION
  output logic [1:0]  acq_start,
  output logic [23:0] acq_s0,
  output logic [1:0]  acq_profile,
  input  logic [1:0]  acq_busy,
  input  logic [1:0]  acq_done,
  input  logic        acq_found,
  input  logic        acq_overrun,
  input  logic [15:0] acq_timing,
  input  logic [1:0][15:0] acq_freq,   // per channel, held until its next acquisition
  input  logic [15:0] acq_amp,
  input  logic [1:0][15:0] acq_phase,
  output logic        burst_abort,
  output logic [1:0][15:0] burst_freq, // of the burst each channel equalizes

  // EQUALIZER AND DERANDOMIZER
  output logic [1:0]  eq_start,
  output logic [6:0]  eq_modem,
  output logic [1:0]  eq_mod,
  output logic [6:0]  eq_plen,
  output logic [1:0]  eq_profile,
  output logic [11:0] eq_length,
  output logic [14:0] eq_seed,
  input  logic [1:0]  eq_done,
  input  logic        eq_done_overrun,

  // PACKER
  output logic [7:0]  tag [2],
  output logic [1:0]  status_req,
  output logic [1:0]  status_flagged,  // late, aborted, not found or overrun
  output logic [31:0] status_word0 [2],
  output logic [31:0] status_word1 [2], // estimates as held, which the packer sends as zero when flagged
  output logic [31:0] status_word2 [2],
  input  logic [1:0]  status_sent
);

  localparam int LATE     = 3;
  localparam int ABORTED  = 2;
  localparam int NOTFOUND = 1;
  localparam int OVERRUN  = 0;

  typedef enum logic [1:0] {
    ACQUIRE,
    FOUND,
    FINISHED
  } acq_state_t;

  // Fields kept until the status
  typedef struct packed {
    logic [6:0]  modem;
    logic [11:0] length;
    logic [1:0]  mod;
    logic [1:0]  profile;
    logic [7:0]  tag;
  } fields_t;

  // Fields for the two starts
  typedef struct packed {
    logic [23:0] s0;
    logic [6:0]  plen;
    logic [14:0] seed;
  } start_t;

  // The search window leaves the timing 12 significant bits, and the input range the amplitude 14.
  typedef struct packed {
    logic [11:0] timing;
    logic [15:0] freq;
    logic [13:0] amp;
    logic [15:0] phase;
  } estimates_t;

  // The acquisition holds each channel's frequency and phase until that channel's next request,
  // which comes only as A empties, so A keeps just the timing and the amplitude.
  typedef struct packed {
    logic [11:0] timing;
    logic [13:0] amp;
  } measures_t;

  localparam int START_BITS = $bits(start_t);
  localparam int SPARE_BITS = $bits(estimates_t) - START_BITS;

  // WAITING SLOT
  logic [1:0]  w_valid;
  logic [1:0]  w_late;
  logic [1:0]  w_aborted;
  fields_t     w_fields [2];
  start_t      w_start [2];

  // ACQUIRING SLOT
  logic [1:0]  a_valid;
  acq_state_t  a_state [2];
  logic [3:0]  a_flags [2];
  fields_t     a_fields [2];
  logic [6:0]  a_plen [2];
  logic [14:0] a_seed [2];
  measures_t   a_measures [2];

  // EQUALIZING SLOT
  logic [1:0]  e_valid;
  logic [1:0]  e_status;               // equalizer finished, status segment pending
  logic [3:0]  e_flags [2];
  fields_t     e_fields [2];
  estimates_t  e_estimates [2];

  // PARKED DESCRIPTOR
  // While no burst is equalized, the equalizing slot's registers hold a second waiting descriptor,
  // with its start fields where the estimates go, so that a channel takes three descriptors at any time.
  logic [1:0]  p_valid;
  start_t      p_start [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      p_start[c] = e_estimates[c][$bits(estimates_t)-1:SPARE_BITS];
    end
  end

  // INCOMING DESCRIPTOR
  fields_t     in_fields;
  start_t      in_start;
  measures_t   in_measures;

  assign in_fields.modem   = dsc_modem;
  assign in_fields.length  = dsc_length;
  assign in_fields.mod     = dsc_mod;
  assign in_fields.profile = dsc_profile;
  assign in_fields.tag     = dsc_tag;
  assign in_start.s0       = dsc_start >> dsc_step;
  assign in_start.plen     = dsc_plen;
  assign in_start.seed     = dsc_seed;

  // Timing and amplitude saturate at the edges of their fields rather than wrap.
  logic timing_fits;

  assign timing_fits = (acq_timing[15:11] == 5'b00000) || (acq_timing[15:11] == 5'b11111);

  assign in_measures.timing = timing_fits ? acq_timing[11:0] : {acq_timing[15], {11{!acq_timing[15]}}};
  assign in_measures.amp    = (acq_amp[15:14] != 2'b00) ? '1 : acq_amp[13:0];

  // MOVES
  // One channel at a time starts an acquisition or an equalization, since the field buses are shared.
  // A enters E's registers only while no descriptor can be on its way to them.
  logic [1:0] load;
  logic [1:0] load_w;
  logic [1:0] load_p;
  logic [1:0] a_waits;
  logic [1:0] want_equalize;
  logic [1:0] eq_grant;
  logic [1:0] a_ready;
  logic [1:0] skip;
  logic [1:0] w_ready;
  logic [1:0] want_acquire;
  logic [1:0] move_wa;
  logic [1:0] move_ae;
  logic [1:0] unpark;
  logic [1:0] w_next;
  logic [1:0] p_next;
  logic [1:0] e_next;

  assign burst_abort = dsc_abort;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      load[c]          = dsc_valid && (dsc_chan == c[0]);
      a_waits[c]       = a_valid[c] && (a_state[c] != ACQUIRE) && !e_valid[c];
      want_equalize[c] = a_waits[c] && (a_state[c] == FOUND) && !ready_shown[c] && !load[c] && !dsc_abort;
    end
  end

  assign eq_grant[0] = want_equalize[0];
  assign eq_grant[1] = want_equalize[1] && !want_equalize[0];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      a_ready[c]      = a_waits[c] && !ready_shown[c] && !load[c] && !dsc_abort
                        && ((a_state[c] == FINISHED) || eq_grant[c]);
      skip[c]         = w_late[c] || w_aborted[c];
      w_ready[c]      = w_valid[c] && (!a_valid[c] || a_ready[c]) && !dsc_abort;
      want_acquire[c] = w_ready[c] && !skip[c] && !acq_busy[c];
    end
  end

  assign acq_start[0] = want_acquire[0];
  assign acq_start[1] = want_acquire[1] && !want_acquire[0];

  // A parked descriptor leaves E's registers for W as A enters them.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      move_wa[c]  = w_ready[c] && (skip[c] || acq_start[c]);
      move_ae[c]  = a_ready[c] && (!p_valid[c] || move_wa[c]);
      unpark[c]   = p_valid[c] && move_wa[c];
      eq_start[c] = move_ae[c] && (a_state[c] == FOUND);
      load_w[c]   = load[c] && (!w_valid[c] || move_wa[c]) && !p_valid[c];
      load_p[c]   = load[c] && !load_w[c];
    end
  end

  assign acq_s0      = acq_start[1] ? w_start[1].s0 : w_start[0].s0;
  assign acq_profile = acq_start[1] ? w_fields[1].profile : w_fields[0].profile;

  assign eq_modem   = eq_start[1] ? a_fields[1].modem : a_fields[0].modem;
  assign eq_mod     = eq_start[1] ? a_fields[1].mod : a_fields[0].mod;
  assign eq_plen    = eq_start[1] ? a_plen[1] : a_plen[0];
  assign eq_profile = eq_start[1] ? a_fields[1].profile : a_fields[0].profile;
  assign eq_length  = eq_start[1] ? a_fields[1].length : a_fields[0].length;
  assign eq_seed    = eq_start[1] ? a_seed[1] : a_seed[0];

  // READY AND DONE
  // Ready falls in the cycle after each descriptor, and while A waits for E's registers so that it gets them.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      dsc_done[c]   = e_valid[c] && e_status[c] && status_sent[c];
      w_next[c]     = load_w[c] || (w_valid[c] && !move_wa[c]) || unpark[c];
      p_next[c]     = load_p[c] || (p_valid[c] && !move_wa[c]);
      e_next[c]     = (e_valid[c] && !dsc_done[c]) || move_ae[c];
      dsc_ready[c]  = !hold && !load[c] && !(a_waits[c] && !move_ae[c])
                      && (!w_next[c] || (!p_next[c] && !e_next[c]));
      busy[c]       = w_valid[c] || a_valid[c] || e_valid[c] || p_valid[c];
      status_req[c] = e_valid[c] && e_status[c];
      tag[c]        = e_fields[c].tag;
      burst_freq[c] = e_estimates[c].freq;
    end
  end

  // SLOT STATES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid   <= '0;
      w_late    <= '0;
      w_aborted <= '0;
      a_valid   <= '0;
      e_valid   <= '0;
      e_status  <= '0;
      p_valid   <= '0;
      for (int c = 0; c < 2; c++) begin
        a_state[c] <= ACQUIRE;
        a_flags[c] <= '0;
        e_flags[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        // Waiting
        if (load_w[c]) begin
          w_valid[c]   <= 1'b1;
          w_late[c]    <= dsc_late;
          w_aborted[c] <= 1'b0;
        end else if (unpark[c]) begin
          w_late[c]    <= e_flags[c][LATE];
          w_aborted[c] <= e_flags[c][ABORTED];
        end else if (move_wa[c]) begin
          w_valid[c] <= 1'b0;
        end else if (dsc_abort && w_valid[c]) begin
          w_aborted[c] <= 1'b1;
        end

        // Acquiring
        if (move_wa[c]) begin
          a_valid[c]          <= 1'b1;
          a_state[c]          <= acq_start[c] ? ACQUIRE : FINISHED;
          a_flags[c]          <= '0;
          a_flags[c][LATE]    <= w_late[c];
          a_flags[c][ABORTED] <= w_aborted[c];
        end else if (move_ae[c]) begin
          a_valid[c] <= 1'b0;
        end else if (dsc_abort && a_valid[c]) begin
          a_state[c]          <= FINISHED;
          a_flags[c][ABORTED] <= 1'b1;
        end else if (acq_done[c] && a_valid[c] && (a_state[c] == ACQUIRE)) begin
          a_state[c]           <= (acq_found && !acq_overrun) ? FOUND : FINISHED;
          a_flags[c][NOTFOUND] <= !acq_found;
          a_flags[c][OVERRUN]  <= acq_overrun;
        end

        // Equalizing, or a parked descriptor
        if (move_ae[c]) begin
          e_valid[c]  <= 1'b1;
          e_status[c] <= !eq_start[c];
          p_valid[c]  <= 1'b0;
          e_flags[c]  <= a_flags[c];
        end else if (load_p[c]) begin
          p_valid[c]       <= 1'b1;
          e_flags[c]       <= '0;
          e_flags[c][LATE] <= dsc_late;
        end else if (unpark[c]) begin
          p_valid[c] <= 1'b0;
        end else if (dsc_abort && p_valid[c]) begin
          e_flags[c][ABORTED] <= 1'b1;
        end else if (dsc_done[c]) begin
          e_valid[c]  <= 1'b0;
          e_status[c] <= 1'b0;
        end else if (dsc_abort && e_valid[c] && !e_status[c]) begin
          e_status[c]         <= 1'b1;
          e_flags[c][ABORTED] <= 1'b1;
        end else if (eq_done[c] && e_valid[c] && !e_status[c]) begin
          e_status[c]         <= 1'b1;
          e_flags[c][OVERRUN] <= eq_done_overrun;
        end
      end
    end
  end

  // SLOT FIELDS
  // Each group loads only as a descriptor enters its slot, so it runs on a gated clock and holds without a multiplexer.
  for (genvar c = 0; c < 2; c++) begin : g_chan
    logic w_clk;
    logic a_clk;
    logic estimates_clk;
    logic e_clk;

    brx_clk_gate u_w_gate (
      .clk       (clk),
      .enable    (load_w[c] || unpark[c]),
      .test_mode (test_mode),
      .gated_clk (w_clk)
    );

    brx_clk_gate u_a_gate (
      .clk       (clk),
      .enable    (move_wa[c]),
      .test_mode (test_mode),
      .gated_clk (a_clk)
    );

    brx_clk_gate u_estimates_gate (
      .clk       (clk),
      .enable    (acq_done[c]),
      .test_mode (test_mode),
      .gated_clk (estimates_clk)
    );

    brx_clk_gate u_e_gate (
      .clk       (clk),
      .enable    (move_ae[c] || load_p[c]),
      .test_mode (test_mode),
      .gated_clk (e_clk)
    );

    fields_t     w_fields_q;
    start_t      w_start_q;
    fields_t     a_fields_q;
    logic [6:0]  a_plen_q;
    logic [14:0] a_seed_q;
    measures_t   a_measures_q;
    fields_t     e_fields_q;
    estimates_t  e_estimates_q;

    // Waiting, from port or parked
    always_ff @(posedge w_clk or negedge rst_n) begin
      if (!rst_n) begin
        w_fields_q <= '0;
        w_start_q  <= '0;
      end else if (load_w[c]) begin
        w_fields_q <= in_fields;
        w_start_q  <= in_start;
      end else begin
        w_fields_q <= e_fields[c];
        w_start_q  <= p_start[c];
      end
    end

    // Acquiring, from waiting
    always_ff @(posedge a_clk or negedge rst_n) begin
      if (!rst_n) begin
        a_fields_q <= '0;
        a_plen_q   <= '0;
        a_seed_q   <= '0;
      end else begin
        a_fields_q <= w_fields[c];
        a_plen_q   <= w_start[c].plen;
        a_seed_q   <= w_start[c].seed;
      end
    end

    // Every result of the channel belongs to the burst in A, so each one is kept.
    always_ff @(posedge estimates_clk or negedge rst_n) begin
      if (!rst_n) begin
        a_measures_q <= '0;
      end else begin
        a_measures_q <= in_measures;
      end
    end

    // Equalizing, or parked
    always_ff @(posedge e_clk or negedge rst_n) begin
      if (!rst_n) begin
        e_fields_q    <= '0;
        e_estimates_q <= '0;
      end else if (move_ae[c]) begin
        e_fields_q    <= a_fields[c];
        e_estimates_q <= {a_measures[c].timing, acq_freq[c], a_measures[c].amp, acq_phase[c]};
      end else begin
        e_fields_q    <= in_fields;
        e_estimates_q <= {in_start, acq_phase[c][SPARE_BITS-1:0]};
      end
    end

    assign w_fields[c]    = w_fields_q;
    assign w_start[c]     = w_start_q;
    assign a_fields[c]    = a_fields_q;
    assign a_plen[c]      = a_plen_q;
    assign a_seed[c]      = a_seed_q;
    assign a_measures[c]  = a_measures_q;
    assign e_fields[c]    = e_fields_q;
    assign e_estimates[c] = e_estimates_q;
  end

  // STATUS WORDS
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      status_flagged[c] = |e_flags[c];
      status_word0[c]   = {e_flags[c], e_fields[c].mod, e_fields[c].profile, e_fields[c].modem, 5'b00000,
                           e_fields[c].length};
      status_word1[c]   = {{4{e_estimates[c].timing[11]}}, e_estimates[c].timing, e_estimates[c].freq};
      status_word2[c]   = {2'b00, e_estimates[c].amp, e_estimates[c].phase};
    end
  end

endmodule
