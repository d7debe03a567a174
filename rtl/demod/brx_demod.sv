// Demodulator partition for two channels, its ports registered but those to and from the result packer.
module brx_demod #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        smp_valid,
  input  logic        smp_chan,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  input  logic [23:0] smp_ts,
  input  logic [2:0]  smp_step,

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
  output logic [1:0]  dsc_ready,
  output logic [1:0]  dsc_done,
  input  logic        dsc_abort,

  output logic [7:0]  prm_addr,
  input  logic [1:0]  prm_sym,

  output logic        pk_bit_valid,
  output logic        pk_bit_chan,
  output logic [5:0]  pk_bit_data,
  output logic [2:0]  pk_bit_count,
  output logic        pk_bit_last,
  output logic [23:0] pk_bit_err2,
  input  logic [1:0]  pk_bit_stall,
  output logic [1:0]  pk_burst_start,
  output logic        pk_burst_abort,
  output logic [1:0][7:0]  pk_tag,
  output logic [1:0]  pk_status_req,
  output logic [1:0]  pk_status_flagged,
  output logic [1:0][31:0] pk_status_word0,
  output logic [1:0][31:0] pk_status_word1,
  output logic [1:0][31:0] pk_status_word2,
  input  logic [1:0]  pk_status_sent,
  input  logic        pk_busy,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  // RESET
  // Scan drives the flops' reset straight from the pin, past the synchronizer. The bypass is one
  // multiplexer cell, because a select built of gates can pulse the reset as its inputs turn.
  logic sync_rst_n;
  logic rst_n;

  brx_sync u_rst_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (sync_rst_n)
  );

  brx_clk_mux u_rst_mux (
    .clk0    (sync_rst_n),
    .clk1    (core_rst_n),
    .select  (test_mode),
    .clk_out (rst_n)
  );

  // Chains are stitched in layout.
  assign scan_out = '0;

  // INPUT REGISTERS
  logic        smp_valid_q;
  logic        smp_chan_q;
  logic [9:0]  smp_i_q;
  logic [9:0]  smp_q_q;
  logic [23:0] smp_ts_q;
  logic [2:0]  smp_step_q;
  logic        dsc_valid_q;
  logic        dsc_chan_q;
  logic [6:0]  dsc_modem_q;
  logic [23:0] dsc_start_q;
  logic [11:0] dsc_length_q;
  logic [1:0]  dsc_mod_q;
  logic [1:0]  dsc_profile_q;
  logic [7:0]  dsc_tag_q;
  logic [2:0]  dsc_step_q;
  logic [6:0]  dsc_plen_q;
  logic [14:0] dsc_seed_q;
  logic        dsc_late_q;
  logic        dsc_abort_q;
  logic [1:0]  prm_sym_q;
  logic        cfg_req_q;
  logic        cfg_we_q;
  logic [11:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        bist_start_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_q   <= 1'b0;
      smp_chan_q    <= 1'b0;
      smp_i_q       <= '0;
      smp_q_q       <= '0;
      smp_ts_q      <= '0;
      smp_step_q    <= '0;
      dsc_valid_q   <= 1'b0;
      dsc_chan_q    <= 1'b0;
      dsc_modem_q   <= '0;
      dsc_start_q   <= '0;
      dsc_length_q  <= '0;
      dsc_mod_q     <= '0;
      dsc_profile_q <= '0;
      dsc_tag_q     <= '0;
      dsc_step_q    <= '0;
      dsc_plen_q    <= '0;
      dsc_seed_q    <= '0;
      dsc_late_q    <= 1'b0;
      dsc_abort_q   <= 1'b0;
      prm_sym_q     <= '0;
      cfg_req_q     <= 1'b0;
      bist_start_q  <= 1'b0;
    end else begin
      smp_valid_q   <= smp_valid;
      smp_chan_q    <= smp_chan;
      smp_i_q       <= smp_i;
      smp_q_q       <= smp_q;
      smp_ts_q      <= smp_ts;
      smp_step_q    <= smp_step;
      dsc_valid_q   <= dsc_valid;
      dsc_chan_q    <= dsc_chan;
      dsc_modem_q   <= dsc_modem;
      dsc_start_q   <= dsc_start;
      dsc_length_q  <= dsc_length;
      dsc_mod_q     <= dsc_mod;
      dsc_profile_q <= dsc_profile;
      dsc_tag_q     <= dsc_tag;
      dsc_step_q    <= dsc_step;
      dsc_plen_q    <= dsc_plen;
      dsc_seed_q    <= dsc_seed;
      dsc_late_q    <= dsc_late;
      dsc_abort_q   <= dsc_abort;
      prm_sym_q     <= prm_sym;
      cfg_req_q     <= cfg_req;
      bist_start_q  <= bist_start;
    end
  end

  // The equalizer's tap port needs these steady until its answer, so they load only with a
  // request, on a gated clock.
  logic cfg_clk;

  brx_clk_gate u_cfg_gate (
    .clk       (core_clk),
    .enable    (cfg_req),
    .test_mode (test_mode),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_we_q    <= 1'b0;
      cfg_addr_q  <= '0;
      cfg_wdata_q <= '0;
    end else begin
      cfg_we_q    <= cfg_we;
      cfg_addr_q  <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
  end

  // INTERNAL SIGNALS
  logic        bist_hold;
  logic        bist_active;
  logic        bist_done_int;
  logic        bist_fail_int;
  logic        ring_bist_en;
  logic        ring0_bist_enable;
  logic        ring1_bist_enable;
  logic        ring_bist_write;
  logic [7:0]  ring_bist_addr;
  logic [31:0] ring_bist_wdata;
  logic [31:0] ring0_bist_rdata;
  logic [31:0] ring1_bist_rdata;
  logic        table_bist_en;
  logic        table_bist_enable;
  logic        table_bist_write;
  logic [8:0]  table_bist_addr;
  logic [63:0] table_bist_wdata;
  logic [63:0] table_bist_rdata;

  logic [1:0]  ctl_ready;
  logic [1:0]  dsc_ready_q;
  logic [1:0]  ctl_done;
  logic [1:0]  ctl_busy;
  logic [1:0]  acq_start;
  logic [23:0] acq_s0;
  logic [1:0]  acq_profile;
  logic [1:0]  acq_busy;
  logic [1:0]  acq_done;
  logic        acq_found;
  logic        acq_overrun;
  logic [15:0] acq_timing;
  logic [1:0][15:0] acq_freq;
  logic [15:0] acq_amp;
  logic [1:0][15:0] acq_phase;
  logic        burst_abort;
  logic [1:0][15:0] burst_freq;
  logic [1:0]  eq_start;
  logic [6:0]  eq_modem;
  logic [1:0]  eq_mod;
  logic [6:0]  eq_plen;
  logic [1:0]  eq_profile;
  logic [11:0] eq_length;
  logic [14:0] eq_seed;
  logic [1:0]  eq_busy;
  logic [1:0]  eq_done;
  logic        eq_done_overrun;

  logic [1:0]  sym_req;
  logic [1:0]  sym_valid;
  logic [11:0] sym_i;
  logic [11:0] sym_q;
  logic [1:0]  sym_overrun;

  logic        prm_slot;
  logic [7:0]  prm_front_addr;
  logic [7:0]  prm_back_addr;

  logic        eq_bit_valid;
  logic        eq_bit_chan;
  logic [5:0]  eq_bit_data;
  logic [2:0]  eq_bit_count;
  logic        eq_bit_last;
  logic [23:0] eq_bit_err2;
  logic        bit_valid;
  logic        bit_chan;
  logic [5:0]  bit_data;
  logic [2:0]  bit_count;
  logic        bit_last;
  logic [23:0] bit_err2;
  logic [1:0]  bit_stall;

  logic [7:0]  tag [2];
  logic [1:0]  status_req;
  logic [1:0]  status_flagged;
  logic [31:0] status_word0 [2];
  logic [31:0] status_word1 [2];
  logic [31:0] status_word2 [2];
  logic [1:0]  status_sent;
  logic        pack_busy;

  logic        tap_req;
  logic        tap_ack;
  logic [31:0] tap_rdata;
  logic        tap_pending;
  logic [7:0]  eq_step;
  logic [15:0] detect_threshold;

  // PREAMBLE LOOKUP
  // The front takes slot 0 and the back slot 1; each answer returns in the slot of its address.
  logic [7:0] prm_addr_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      prm_slot   <= 1'b0;
      prm_addr_q <= '0;
    end else begin
      prm_slot   <= !prm_slot;
      prm_addr_q <= prm_slot ? prm_back_addr : prm_front_addr;
    end
  end

  // REGISTER BUS
  localparam logic [11:0] EQ_STEP_ADDR          = 12'h800;
  localparam logic [11:0] DETECT_THRESHOLD_ADDR = 12'h801;
  localparam logic [11:0] DEMOD_STATUS_ADDR     = 12'h802;

  logic        cfg_tap;
  logic        cfg_ack_q;
  logic [31:0] cfg_rdata_q;
  logic [31:0] register_rdata;

  assign cfg_tap = (cfg_addr_q[11:10] == 2'b00);
  assign tap_req = cfg_req_q && cfg_tap && !bist_active;

  always_comb begin
    case (cfg_addr_q)
      EQ_STEP_ADDR:          register_rdata = {24'd0, eq_step};
      DETECT_THRESHOLD_ADDR: register_rdata = {16'd0, detect_threshold};
      DEMOD_STATUS_ADDR:     register_rdata = {28'd0, ctl_busy, bist_fail_int, bist_done_int};
      default:               register_rdata = 32'd0;
    endcase
  end

  // A tap access during BIST is answered with zero and leaves the table alone.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_step          <= 8'h74;
      detect_threshold <= 16'h0100;
      tap_pending      <= 1'b0;
      cfg_ack_q        <= 1'b0;
      cfg_rdata_q      <= '0;
    end else begin
      cfg_ack_q <= 1'b0;
      if (tap_req) begin
        tap_pending <= 1'b1;
      end else if (tap_pending && tap_ack) begin
        tap_pending <= 1'b0;
        cfg_ack_q   <= 1'b1;
        cfg_rdata_q <= tap_rdata;
      end else if (cfg_req_q) begin
        cfg_ack_q   <= 1'b1;
        cfg_rdata_q <= cfg_tap ? 32'd0 : register_rdata;
        if (cfg_we_q && (cfg_addr_q == EQ_STEP_ADDR)) begin
          eq_step <= cfg_wdata_q[7:0];
        end
        if (cfg_we_q && (cfg_addr_q == DETECT_THRESHOLD_ADDR)) begin
          detect_threshold <= cfg_wdata_q[15:0];
        end
      end
    end
  end

  // CONTROL
  brx_ctl u_ctl (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .dsc_valid       (dsc_valid_q),
    .dsc_chan        (dsc_chan_q),
    .dsc_modem       (dsc_modem_q),
    .dsc_start       (dsc_start_q),
    .dsc_length      (dsc_length_q),
    .dsc_mod         (dsc_mod_q),
    .dsc_profile     (dsc_profile_q),
    .dsc_tag         (dsc_tag_q),
    .dsc_step        (dsc_step_q),
    .dsc_plen        (dsc_plen_q),
    .dsc_seed        (dsc_seed_q),
    .dsc_late        (dsc_late_q),
    .dsc_abort       (dsc_abort_q),
    .dsc_ready       (ctl_ready),
    .ready_shown     (dsc_ready_q),
    .dsc_done        (ctl_done),
    .hold            (bist_hold),
    .busy            (ctl_busy),
    .acq_start       (acq_start),
    .acq_s0          (acq_s0),
    .acq_profile     (acq_profile),
    .acq_busy        (acq_busy),
    .acq_done        (acq_done),
    .acq_found       (acq_found),
    .acq_overrun     (acq_overrun),
    .acq_timing      (acq_timing),
    .acq_freq        (acq_freq),
    .acq_amp         (acq_amp),
    .acq_phase       (acq_phase),
    .burst_abort     (burst_abort),
    .burst_freq      (burst_freq),
    .eq_start        (eq_start),
    .eq_modem        (eq_modem),
    .eq_mod          (eq_mod),
    .eq_plen         (eq_plen),
    .eq_profile      (eq_profile),
    .eq_length       (eq_length),
    .eq_seed         (eq_seed),
    .eq_done         (eq_done),
    .eq_done_overrun (eq_done_overrun),
    .tag             (tag),
    .status_req      (status_req),
    .status_flagged  (status_flagged),
    .status_word0    (status_word0),
    .status_word1    (status_word1),
    .status_word2    (status_word2),
    .status_sent     (status_sent)
  );

  // ACQUISITION
  brx_acq u_acq (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .smp_valid         (smp_valid_q && !bist_active),
    .smp_chan          (smp_chan_q),
    .smp_i             (smp_i_q),
    .smp_q             (smp_q_q),
    .smp_ts            (smp_ts_q),
    .smp_step          (smp_step_q),
    .detect_threshold  (detect_threshold),
    .acq_start         (acq_start),
    .acq_s0            (acq_s0),
    .acq_profile       (acq_profile),
    .acq_busy          (acq_busy),
    .acq_done          (acq_done),
    .acq_found         (acq_found),
    .acq_overrun       (acq_overrun),
    .acq_timing        (acq_timing),
    .acq_freq          (acq_freq),
    .acq_amp           (acq_amp),
    .acq_phase         (acq_phase),
    .acq_abort         (burst_abort),
    .eq_start          (eq_start),
    .burst_freq        (burst_freq),
    .sym_req           (sym_req),
    .sym_valid         (sym_valid),
    .sym_i             (sym_i),
    .sym_q             (sym_q),
    .sym_overrun       (sym_overrun),
    .prm_slot          (prm_slot),
    .prm_front_addr    (prm_front_addr),
    .prm_lookup        (prm_sym_q),
    .bist_en           (ring_bist_en),
    .ring0_bist_enable (ring0_bist_enable),
    .ring0_bist_write  (ring_bist_write),
    .ring0_bist_addr   (ring_bist_addr),
    .ring0_bist_wdata  (ring_bist_wdata),
    .ring0_bist_wmask  ({32{1'b1}}),
    .ring0_bist_rdata  (ring0_bist_rdata),
    .ring1_bist_enable (ring1_bist_enable),
    .ring1_bist_write  (ring_bist_write),
    .ring1_bist_addr   (ring_bist_addr),
    .ring1_bist_wdata  (ring_bist_wdata),
    .ring1_bist_wmask  ({32{1'b1}}),
    .ring1_bist_rdata  (ring1_bist_rdata)
  );

  // EQUALIZER
  brx_eq #(
    .LANES (LANES)
  ) u_eq (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .start         (eq_start),
    .start_modem   (eq_modem),
    .start_mod     (eq_mod),
    .start_plen    (eq_plen),
    .start_profile (eq_profile),
    .start_length  (eq_length),
    .busy          (eq_busy),
    .done          (eq_done),
    .done_overrun  (eq_done_overrun),
    .abort         (burst_abort),
    .sym_req       (sym_req),
    .sym_valid     (sym_valid),
    .sym_i         (sym_i),
    .sym_q         (sym_q),
    .sym_overrun   (sym_overrun),
    .prm_addr      (prm_back_addr),
    .prm_slot      (prm_slot),
    .prm_lookup    (prm_sym_q),
    .bit_valid     (eq_bit_valid),
    .bit_chan      (eq_bit_chan),
    .bit_data      (eq_bit_data),
    .bit_count     (eq_bit_count),
    .bit_last      (eq_bit_last),
    .bit_err2      (eq_bit_err2),
    .bit_stall     (bit_stall),
    .step_train    (eq_step[3:0]),
    .step_track    (eq_step[7:4]),
    .tap_req       (tap_req),
    .tap_we        (cfg_we_q),
    .tap_addr      (cfg_addr_q[9:0]),
    .tap_wdata     (cfg_wdata_q),
    .tap_ack       (tap_ack),
    .tap_rdata     (tap_rdata),
    .bist_en       (table_bist_en),
    .bist_enable   (table_bist_enable),
    .bist_write    (table_bist_write),
    .bist_addr     (table_bist_addr),
    .bist_wdata    (table_bist_wdata),
    .bist_wmask    ({64{1'b1}}),
    .bist_rdata    (table_bist_rdata)
  );

  // DERANDOMIZER
  brx_descr u_descr (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .start     (eq_start),
    .seed      (eq_seed),
    .bit_valid (eq_bit_valid),
    .bit_chan  (eq_bit_chan),
    .bit_data  (eq_bit_data),
    .bit_count (eq_bit_count),
    .bit_last  (eq_bit_last),
    .bit_err2  (eq_bit_err2),
    .out_valid (bit_valid),
    .out_chan  (bit_chan),
    .out_data  (bit_data),
    .out_count (bit_count),
    .out_last  (bit_last),
    .out_err2  (bit_err2)
  );

  // RESULT PACKER
  // The packer stands at the top beside the partition. Its ports keep the packer's own timing:
  // the bits, the status words and the tags come from registers through a gate at most, and its
  // stall, its status-sent answer and its busy flag reach the logic here without a register, as
  // the handshakes between the two need their cycle.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      pk_tag[c]          = tag[c];
      pk_status_word0[c] = status_word0[c];
      pk_status_word1[c] = status_word1[c];
      pk_status_word2[c] = status_word2[c];
    end
  end

  assign pk_bit_valid      = bit_valid;
  assign pk_bit_chan       = bit_chan;
  assign pk_bit_data       = bit_data;
  assign pk_bit_count      = bit_count;
  assign pk_bit_last       = bit_last;
  assign pk_bit_err2       = bit_err2;
  assign bit_stall         = pk_bit_stall;
  assign pk_burst_start    = eq_start;
  assign pk_burst_abort    = burst_abort;
  assign pk_status_req     = status_req;
  assign pk_status_flagged = status_flagged;
  assign status_sent       = pk_status_sent;
  assign pack_busy         = pk_busy;

  // BIST
  logic traffic_idle;

  assign traffic_idle = (ctl_busy == 2'b00) && (acq_busy == 2'b00) && (eq_busy == 2'b00)
                        && !pack_busy && !tap_pending && !cfg_req_q;

  brx_demod_bist u_bist (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .bist_start    (bist_start_q),
    .idle          (traffic_idle),
    .hold          (bist_hold),
    .active        (bist_active),
    .bist_done     (bist_done_int),
    .bist_fail     (bist_fail_int),
    .ring_bist_en  (ring_bist_en),
    .ring0_enable  (ring0_bist_enable),
    .ring1_enable  (ring1_bist_enable),
    .ring_write    (ring_bist_write),
    .ring_addr     (ring_bist_addr),
    .ring_wdata    (ring_bist_wdata),
    .ring0_rdata   (ring0_bist_rdata),
    .ring1_rdata   (ring1_bist_rdata),
    .table_bist_en (table_bist_en),
    .table_enable  (table_bist_enable),
    .table_write   (table_bist_write),
    .table_addr    (table_bist_addr),
    .table_wdata   (table_bist_wdata),
    .table_rdata   (table_bist_rdata)
  );

  // OUTPUT REGISTERS
  logic [1:0]  dsc_done_q;
  logic        bist_done_q;
  logic        bist_fail_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      dsc_ready_q <= '0;
      dsc_done_q  <= '0;
      bist_done_q <= 1'b0;
      bist_fail_q <= 1'b0;
    end else begin
      dsc_ready_q <= ctl_ready;
      dsc_done_q  <= ctl_done;
      bist_done_q <= bist_done_int;
      bist_fail_q <= bist_fail_int;
    end
  end

  assign dsc_ready = dsc_ready_q;
  assign dsc_done  = dsc_done_q;
  assign prm_addr  = prm_addr_q;
  assign cfg_ack   = cfg_ack_q;
  assign cfg_rdata = cfg_rdata_q;
  assign bist_done = bist_done_q;
  assign bist_fail = bist_fail_q;

endmodule
