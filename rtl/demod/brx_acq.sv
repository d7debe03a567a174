// Acquisition side of the partition: the two sample rings, correlator, estimator, interpolator and derotator.
module brx_acq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        smp_valid,
  input  logic        smp_chan,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  input  logic [23:0] smp_ts,
  input  logic [2:0]  smp_step,

  input  logic [15:0] detect_threshold,

  input  logic [1:0]  acq_start,
  input  logic [23:0] acq_s0,
  input  logic [1:0]  acq_profile,
  output logic [1:0]  acq_busy,
  output logic [1:0]  acq_done,
  output logic        acq_found,
  output logic        acq_overrun,
  output logic [15:0] acq_timing,
  output logic [1:0][15:0] acq_freq,   // per channel, held until its next acquisition
  output logic [15:0] acq_amp,
  output logic [1:0][15:0] acq_phase,
  input  logic        acq_abort,

  input  logic [1:0]  eq_start,
  input  logic [1:0][15:0] burst_freq, // of the burst each channel equalizes
  input  logic [1:0]  sym_req,
  output logic [1:0]  sym_valid,
  output logic [11:0] sym_i,
  output logic [11:0] sym_q,
  output logic [1:0]  sym_overrun,

  input  logic        prm_slot,
  output logic [7:0]  prm_front_addr,
  input  logic [1:0]  prm_lookup,

  input  logic        bist_en,
  input  logic        ring0_bist_enable,
  input  logic        ring0_bist_write,
  input  logic [7:0]  ring0_bist_addr,
  input  logic [31:0] ring0_bist_wdata,
  input  logic [31:0] ring0_bist_wmask,
  output logic [31:0] ring0_bist_rdata,
  input  logic        ring1_bist_enable,
  input  logic        ring1_bist_write,
  input  logic [7:0]  ring1_bist_addr,
  input  logic [31:0] ring1_bist_wdata,
  input  logic [31:0] ring1_bist_wmask,
  output logic [31:0] ring1_bist_rdata
);

  logic [23:0]       write_index;
  logic [1:0]        ring_write;
  logic [1:0]        ring_read;
  logic [1:0][7:0]   ring_addr;
  logic [1:0][19:0]  ring_data;
  logic [1:0][23:0]  newest;
  logic [1:0][2:0]   step;

  logic              corr_read;
  logic [7:0]        corr_addr;
  logic              corr_grant;
  logic              corr_chan;
  logic              interp_read;
  logic              interp_chan;
  logic [7:0]        interp_addr;
  logic              interp_grant;

  // RING PORTS
  // The sample write comes first, then the interpolator, then the correlator.
  assign write_index  = smp_ts >> smp_step;
  assign ring_write[0] = smp_valid & ~smp_chan;
  assign ring_write[1] = smp_valid & smp_chan;

  assign interp_grant = interp_read & ~ring_write[interp_chan];
  assign corr_grant   = corr_read & ~ring_write[corr_chan] & ~(interp_read & (interp_chan == corr_chan));

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      ring_read[c] = (interp_grant & (interp_chan == 1'(c))) | (corr_grant & (corr_chan == 1'(c)));
      ring_addr[c] = (interp_read & (interp_chan == 1'(c))) ? interp_addr : corr_addr;
    end
  end

  brx_ring u_ring0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .write       (ring_write[0]),
    .write_index (write_index),
    .write_step  (smp_step),
    .write_i     (smp_i),
    .write_q     (smp_q),
    .read        (ring_read[0]),
    .read_addr   (ring_addr[0]),
    .read_data   (ring_data[0]),
    .newest      (newest[0]),
    .step        (step[0]),
    .bist_en     (bist_en),
    .bist_enable (ring0_bist_enable),
    .bist_write  (ring0_bist_write),
    .bist_addr   (ring0_bist_addr),
    .bist_wdata  (ring0_bist_wdata),
    .bist_wmask  (ring0_bist_wmask),
    .bist_rdata  (ring0_bist_rdata)
  );

  brx_ring u_ring1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .write       (ring_write[1]),
    .write_index (write_index),
    .write_step  (smp_step),
    .write_i     (smp_i),
    .write_q     (smp_q),
    .read        (ring_read[1]),
    .read_addr   (ring_addr[1]),
    .read_data   (ring_data[1]),
    .newest      (newest[1]),
    .step        (step[1]),
    .bist_en     (bist_en),
    .bist_enable (ring1_bist_enable),
    .bist_write  (ring1_bist_write),
    .bist_addr   (ring1_bist_addr),
    .bist_wdata  (ring1_bist_wdata),
    .bist_wmask  (ring1_bist_wmask),
    .bist_rdata  (ring1_bist_rdata)
  );

  // ACQUISITION
  logic               est_clear;
  logic               metric_valid;
  logic [19:0]        metric;
  logic [2:0]         best_offset;
  logic               timing_ready;
  logic               sum_valid;
  logic               sum_taken;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [7:0]  correction;
  logic               est_done;
  logic               est_found;
  logic [15:0]        amplitude;
  logic [1:0][23:0]   position;
  logic [11:0]        timing;
  logic [1:0][11:0]   gain_mant;
  logic [1:0][3:0]    gain_shift;
  logic [1:0][15:0]   phase;
  logic [1:0][15:0]   freq;

  brx_corr u_corr (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .acq_start      (acq_start),
    .acq_s0         (acq_s0),
    .acq_profile    (acq_profile),
    .acq_abort      (acq_abort),
    .acq_busy       (acq_busy),
    .acq_done       (acq_done),
    .acq_found      (acq_found),
    .acq_overrun    (acq_overrun),
    .chan           (corr_chan),
    .position0      (position[0]),
    .position1      (position[1]),
    .written        (ring_write),
    .newest0        (newest[0]),
    .newest1        (newest[1]),
    .step0          (step[0]),
    .step1          (step[1]),
    .data0          (ring_data[0]),
    .data1          (ring_data[1]),
    .read           (corr_read),
    .read_addr      (corr_addr),
    .read_grant     (corr_grant),
    .prm_slot       (prm_slot),
    .prm_front_addr (prm_front_addr),
    .prm_lookup     (prm_lookup),
    .est_clear      (est_clear),
    .metric_valid   (metric_valid),
    .metric         (metric),
    .best_offset    (best_offset),
    .timing_ready   (timing_ready),
    .sum_valid      (sum_valid),
    .sum_taken      (sum_taken),
    .sum_i          (sum_i),
    .sum_q          (sum_q),
    .correction     (correction),
    .timing         (timing),
    .est_done       (est_done),
    .est_found      (est_found)
  );

  brx_est u_est (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .clear            (est_clear),
    .chan             (corr_chan),
    .metric_valid     (metric_valid),
    .metric           (metric),
    .best_offset      (best_offset),
    .timing_ready     (timing_ready),
    .sum_valid        (sum_valid),
    .sum_taken        (sum_taken),
    .sum_i            (sum_i),
    .sum_q            (sum_q),
    .correction       (correction),
    .detect_threshold (detect_threshold),
    .done             (est_done),
    .found            (est_found),
    .amplitude        (amplitude),
    .timing           (timing),
    .gain_mant0       (gain_mant[0]),
    .gain_mant1       (gain_mant[1]),
    .gain_shift0      (gain_shift[0]),
    .gain_shift1      (gain_shift[1]),
    .phase0           (phase[0]),
    .phase1           (phase[1]),
    .freq0            (freq[0]),
    .freq1            (freq[1])
  );

  // RESULTS
  // In the status segment's units: the timing and amplitude of the channel just acquired, and
  // each channel's frequency and phase as the estimator holds them.
  assign acq_timing = 16'(signed'(timing));
  assign acq_freq   = freq;
  assign acq_amp    = amplitude;
  assign acq_phase  = phase;

  // SYMBOLS
  logic               lookup_chan;
  logic               cos_lookup;
  logic               sin_lookup;
  logic               load;
  logic [3:0]         stage;
  logic               stage_chan;
  logic [7:0]         mu;
  logic signed [14:0] coef_i;
  logic signed [14:0] coef_q;
  brx_interp u_interp (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .abort       (acq_abort),
    .eq_start    (eq_start),
    .position0   (position[0]),
    .position1   (position[1]),
    .sym_req     (sym_req),
    .sym_overrun (sym_overrun),
    .newest0     (newest[0][15:0]),
    .newest1     (newest[1][15:0]),
    .data0       (ring_data[0]),
    .data1       (ring_data[1]),
    .read        (interp_read),
    .read_chan   (interp_chan),
    .read_addr   (interp_addr),
    .read_grant  (interp_grant),
    .cos_lookup  (cos_lookup),
    .sin_lookup  (sin_lookup),
    .load        (load),
    .stage       (stage),
    .stage_chan  (stage_chan),
    .mu          (mu),
    .coef_i      (coef_i),
    .coef_q      (coef_q)
  );

  assign lookup_chan = interp_chan;

  brx_derot u_derot (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .abort       (acq_abort),
    .eq_start    (eq_start),
    .gain_mant0  (gain_mant[0]),
    .gain_mant1  (gain_mant[1]),
    .gain_shift0 (gain_shift[0]),
    .gain_shift1 (gain_shift[1]),
    .phase0      (phase[0]),
    .phase1      (phase[1]),
    .step0       (burst_freq[0]),
    .step1       (burst_freq[1]),
    .lookup_chan (lookup_chan),
    .cos_lookup  (cos_lookup),
    .sin_lookup  (sin_lookup),
    .load        (load),
    .stage       (stage),
    .stage_chan  (stage_chan),
    .mu          (mu),
    .coef_i      (coef_i),
    .coef_q      (coef_q),
    .sym_valid   (sym_valid),
    .sym_i       (sym_i),
    .sym_q       (sym_q)
  );

endmodule
