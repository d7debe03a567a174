// Descriptor slots of both channels and the start and end of each burst.
module brx_ctl (
  input  logic        clk,
  input  logic        rst_n,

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
  input  logic [15:0] acq_freq,
  input  logic [15:0] acq_amp,
  input  logic [15:0] acq_phase,
  output logic        burst_abort,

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
  output logic [31:0] status_word1 [2],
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

  // WAITING SLOT
  logic [1:0]  w_valid;
  logic [1:0]  w_late;
  logic [1:0]  w_aborted;
  logic [23:0] w_s0 [2];
  logic [6:0]  w_modem [2];
  logic [11:0] w_length [2];
  logic [1:0]  w_mod [2];
  logic [1:0]  w_profile [2];
  logic [7:0]  w_tag [2];
  logic [6:0]  w_plen [2];
  logic [14:0] w_seed [2];

  // ACQUIRING SLOT
  logic [1:0]  a_valid;
  acq_state_t  a_state [2];
  logic [3:0]  a_flags [2];
  logic [6:0]  a_modem [2];
  logic [11:0] a_length [2];
  logic [1:0]  a_mod [2];
  logic [1:0]  a_profile [2];
  logic [7:0]  a_tag [2];
  logic [6:0]  a_plen [2];
  logic [14:0] a_seed [2];
  logic [63:0] a_estimates [2];        // timing, frequency, amplitude, phase

  // EQUALIZING SLOT
  logic [1:0]  e_valid;
  logic [1:0]  e_status;               // equalizer finished, status segment pending
  logic [3:0]  e_flags [2];
  logic [6:0]  e_modem [2];
  logic [11:0] e_length [2];
  logic [1:0]  e_mod [2];
  logic [1:0]  e_profile [2];
  logic [7:0]  e_tag [2];
  logic [63:0] e_estimates [2];

  // PARKED DESCRIPTOR
  // While no burst is equalized, the equalizing slot's registers hold a second waiting descriptor,
  // with its start fields where the estimates go, so that a channel takes three descriptors at any time.
  logic [1:0]  p_valid;
  logic [23:0] s0_in;

  assign s0_in = dsc_start >> dsc_step;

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
      eq_start[c] = move_ae[c] && (a_state[c] == FOUND);
      load_w[c]   = load[c] && (!w_valid[c] || move_wa[c]) && !p_valid[c];
      load_p[c]   = load[c] && !load_w[c];
    end
  end

  assign acq_s0      = acq_start[1] ? w_s0[1] : w_s0[0];
  assign acq_profile = acq_start[1] ? w_profile[1] : w_profile[0];

  assign eq_modem   = eq_start[1] ? a_modem[1] : a_modem[0];
  assign eq_mod     = eq_start[1] ? a_mod[1] : a_mod[0];
  assign eq_plen    = eq_start[1] ? a_plen[1] : a_plen[0];
  assign eq_profile = eq_start[1] ? a_profile[1] : a_profile[0];
  assign eq_length  = eq_start[1] ? a_length[1] : a_length[0];
  assign eq_seed    = eq_start[1] ? a_seed[1] : a_seed[0];

  // READY AND DONE
  // Ready falls in the cycle after each descriptor, and while A waits for E's registers so that it gets them.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      dsc_done[c]   = e_valid[c] && e_status[c] && status_sent[c];
      w_next[c]     = load_w[c] || (w_valid[c] && !move_wa[c]) || (p_valid[c] && move_wa[c]);
      p_next[c]     = load_p[c] || (p_valid[c] && !move_wa[c]);
      e_next[c]     = (e_valid[c] && !dsc_done[c]) || move_ae[c];
      dsc_ready[c]  = !hold && !load[c] && !(a_waits[c] && !move_ae[c])
                      && (!w_next[c] || (!p_next[c] && !e_next[c]));
      busy[c]       = w_valid[c] || a_valid[c] || e_valid[c] || p_valid[c];
      status_req[c] = e_valid[c] && e_status[c];
      tag[c]        = e_tag[c];
    end
  end

  // SLOTS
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
        w_s0[c]        <= '0;
        w_modem[c]     <= '0;
        w_length[c]    <= '0;
        w_mod[c]       <= '0;
        w_profile[c]   <= '0;
        w_tag[c]       <= '0;
        w_plen[c]      <= '0;
        w_seed[c]      <= '0;
        a_state[c]     <= ACQUIRE;
        a_flags[c]     <= '0;
        a_modem[c]     <= '0;
        a_length[c]    <= '0;
        a_mod[c]       <= '0;
        a_profile[c]   <= '0;
        a_tag[c]       <= '0;
        a_plen[c]      <= '0;
        a_seed[c]      <= '0;
        a_estimates[c] <= '0;
        e_flags[c]     <= '0;
        e_modem[c]     <= '0;
        e_length[c]    <= '0;
        e_mod[c]       <= '0;
        e_profile[c]   <= '0;
        e_tag[c]       <= '0;
        e_estimates[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        // Waiting
        if (load_w[c]) begin
          w_valid[c]   <= 1'b1;
          w_late[c]    <= dsc_late;
          w_aborted[c] <= 1'b0;
          w_s0[c]      <= s0_in;
          w_modem[c]   <= dsc_modem;
          w_length[c]  <= dsc_length;
          w_mod[c]     <= dsc_mod;
          w_profile[c] <= dsc_profile;
          w_tag[c]     <= dsc_tag;
          w_plen[c]    <= dsc_plen;
          w_seed[c]    <= dsc_seed;
        end else if (p_valid[c] && move_wa[c]) begin
          w_late[c]    <= e_flags[c][LATE];
          w_aborted[c] <= e_flags[c][ABORTED];
          w_s0[c]      <= e_estimates[c][63:40];
          w_modem[c]   <= e_modem[c];
          w_length[c]  <= e_length[c];
          w_mod[c]     <= e_mod[c];
          w_profile[c] <= e_profile[c];
          w_tag[c]     <= e_tag[c];
          w_plen[c]    <= e_estimates[c][39:33];
          w_seed[c]    <= e_estimates[c][32:18];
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
          a_modem[c]          <= w_modem[c];
          a_length[c]         <= w_length[c];
          a_mod[c]            <= w_mod[c];
          a_profile[c]        <= w_profile[c];
          a_tag[c]            <= w_tag[c];
          a_plen[c]           <= w_plen[c];
          a_seed[c]           <= w_seed[c];
        end else if (move_ae[c]) begin
          a_valid[c] <= 1'b0;
        end else if (dsc_abort && a_valid[c]) begin
          a_state[c]          <= FINISHED;
          a_flags[c][ABORTED] <= 1'b1;
        end else if (acq_done[c] && a_valid[c] && (a_state[c] == ACQUIRE)) begin
          a_state[c]           <= (acq_found && !acq_overrun) ? FOUND : FINISHED;
          a_flags[c][NOTFOUND] <= !acq_found;
          a_flags[c][OVERRUN]  <= acq_overrun;
          a_estimates[c]       <= {acq_timing, acq_freq, acq_amp, acq_phase};
        end

        // Equalizing, or a parked descriptor
        if (move_ae[c]) begin
          e_valid[c]     <= 1'b1;
          e_status[c]    <= !eq_start[c];
          p_valid[c]     <= 1'b0;
          e_flags[c]     <= a_flags[c];
          e_modem[c]     <= a_modem[c];
          e_length[c]    <= a_length[c];
          e_mod[c]       <= a_mod[c];
          e_profile[c]   <= a_profile[c];
          e_tag[c]       <= a_tag[c];
          e_estimates[c] <= a_estimates[c];
        end else if (load_p[c]) begin
          p_valid[c]       <= 1'b1;
          e_flags[c]       <= '0;
          e_flags[c][LATE] <= dsc_late;
          e_modem[c]       <= dsc_modem;
          e_length[c]      <= dsc_length;
          e_mod[c]         <= dsc_mod;
          e_profile[c]     <= dsc_profile;
          e_tag[c]         <= dsc_tag;
          e_estimates[c]   <= {s0_in, dsc_plen, dsc_seed, 18'd0};
        end else if (p_valid[c] && move_wa[c]) begin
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

  // STATUS WORDS
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      status_flagged[c] = |e_flags[c];
      status_word0[c]   = {e_flags[c], e_mod[c], e_profile[c], e_modem[c], 5'b00000, e_length[c]};
      status_word1[c]   = status_flagged[c] ? 32'd0 : e_estimates[c][63:32];
      status_word2[c]   = status_flagged[c] ? 32'd0 : e_estimates[c][31:0];
    end
  end

endmodule
