// Unit test of the acquisition side: synthetic bursts through the rings, estimates and symbols.
module tb_brx_acq #(
  parameter bit    HALF_SAMPLE = 1'b0,           // random patterns, bursts half-way between samples
  parameter string SCENARIO    = "standard",     // "standard" or "after"
  parameter string NAME        = "tb_brx_acq"
);

  localparam int  FRAME_CYCLES = 13;          // a sample frame is 12.7 core cycles
  localparam int  BURSTS       = (SCENARIO == "after") ? 30 : 6;
  localparam int  SAMPLES      = (SCENARIO == "after") ? 8000 : 1560;  // per channel
  localparam int  TIMEOUT      = 2000000 + 400 * SAMPLES;  // ns
  localparam int  QUIET_FROM   = 1050;        // samples from here on are noise-free
  localparam int  PREAMBLE     = 64;
  localparam real PI           = 3.14159265358979;
  localparam real ROLL_OFF     = 0.25;
  localparam int  LATENCY      = 40;
  localparam int  TS_BASE      = 16777216 - 300;  // the timestamp wraps inside the first windows

  logic        clk;
  logic        rst_n;

  logic        smp_valid;
  logic        smp_chan;
  logic [9:0]  smp_i;
  logic [9:0]  smp_q;
  logic [23:0] smp_ts;
  logic [2:0]  smp_step;
  logic [15:0] detect_threshold;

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
  logic        acq_abort;

  logic [1:0]  eq_start;
  logic [1:0][15:0] burst_freq = '0;
  logic [1:0]  sym_req;
  logic [1:0]  sym_valid;
  logic [11:0] sym_i;
  logic [11:0] sym_q;
  logic [1:0]  sym_overrun;

  logic        prm_slot;
  logic [7:0]  prm_front_addr;
  logic [1:0]  prm_lookup;

  logic [31:0] ring0_bist_rdata;
  logic [31:0] ring1_bist_rdata;

  brx_acq dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .smp_valid         (smp_valid),
    .smp_chan          (smp_chan),
    .smp_i             (smp_i),
    .smp_q             (smp_q),
    .smp_ts            (smp_ts),
    .smp_step          (smp_step),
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
    .acq_abort         (acq_abort),
    .eq_start          (eq_start),
    .burst_freq        (burst_freq),
    .sym_req           (sym_req),
    .sym_valid         (sym_valid),
    .sym_i             (sym_i),
    .sym_q             (sym_q),
    .sym_overrun       (sym_overrun),
    .prm_slot          (prm_slot),
    .prm_front_addr    (prm_front_addr),
    .prm_lookup        (prm_lookup),
    .bist_en           (1'b0),
    .ring0_bist_enable (1'b0),
    .ring0_bist_write  (1'b0),
    .ring0_bist_addr   (8'd0),
    .ring0_bist_wdata  (32'd0),
    .ring0_bist_wmask  (32'd0),
    .ring0_bist_rdata  (ring0_bist_rdata),
    .ring1_bist_enable (1'b0),
    .ring1_bist_write  (1'b0),
    .ring1_bist_addr   (8'd0),
    .ring1_bist_wdata  (32'd0),
    .ring1_bist_wmask  (32'd0),
    .ring1_bist_rdata  (ring1_bist_rdata)
  );

  // CHECKS
  int passed;
  int failed;
  int cycle;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #3.846 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // PREAMBLE LOOKUP
  // The address of each front slot comes back four cycles later.
  logic [1:0] pattern [4][PREAMBLE];
  logic [7:0] lookup_address [4];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prm_slot <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        lookup_address[k] <= '0;
      end
    end else begin
      prm_slot          <= ~prm_slot;
      lookup_address[0] <= prm_slot ? 8'h00 : prm_front_addr;
      for (int k = 1; k < 4; k++) begin
        lookup_address[k] <= lookup_address[k - 1];
      end
    end
  end

  assign prm_lookup = pattern[lookup_address[3][7:6]][lookup_address[3][5:0]];

  // BURSTS
  typedef struct {
    int  chan;
    int  s0;           // sample index of the first preamble sample
    real offset;       // symbol 0 against s0, samples
    real freq;         // cycles per symbol
    real phase;        // cycles at symbol 0
    real amplitude;    // complex RMS, input LSB
    int  symbols;
    int  profile;
  } burst_t;

  burst_t     bursts [BURSTS];
  logic [1:0] codes [BURSTS][256];
  real        wave_re [2][SAMPLES];
  real        wave_im [2][SAMPLES];
  logic [9:0] ring_i [2][SAMPLES];
  logic [9:0] ring_q [2][SAMPLES];
  int         write_cycle [2][SAMPLES];
  int         steps [2];
  real        noise_sigma;

  function automatic real raised_cosine(input real t);
    real x;
    x = 2.0 * ROLL_OFF * t;
    if (t == 0.0) begin
      return 1.0;
    end
    if ((x > 0.999999) && (x < 1.000001) || (x < -0.999999) && (x > -1.000001)) begin
      return PI / 4.0 * $sin(PI / (2.0 * ROLL_OFF)) / (PI / (2.0 * ROLL_OFF));
    end
    return $sin(PI * t) / (PI * t) * $cos(PI * ROLL_OFF * t) / (1.0 - x * x);
  endfunction

  function automatic real gaussian();
    real u1;
    real u2;
    u1 = (real'($urandom_range(1000000, 1)) ) / 1000001.0;
    u2 = (real'($urandom_range(1000000, 0)) ) / 1000001.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * PI * u2);
  endfunction

  function automatic real symbol_i(input logic [1:0] code);
    return code[1] ? -0.70710678 : 0.70710678;
  endfunction

  function automatic real symbol_q(input logic [1:0] code);
    return code[0] ? -0.70710678 : 0.70710678;
  endfunction

  task automatic add_burst(input int b);
    int  c;
    real center;
    real t;
    real pulse;
    real base_re;
    real base_im;
    real turn;
    c = bursts[b].chan;
    for (int n = PREAMBLE; n < bursts[b].symbols; n++) begin
      codes[b][n] = 2'($urandom_range(3, 0));
    end
    center = real'(bursts[b].s0) + bursts[b].offset;
    for (int index = 0; index < SAMPLES; index++) begin
      t = (real'(index) - center) / 2.0;
      if ((t > -20.0) && (t < real'(bursts[b].symbols) + 20.0)) begin
        base_re = 0.0;
        base_im = 0.0;
        for (int k = 0; k < bursts[b].symbols; k++) begin
          if ((real'(k) > t - 18.0) && (real'(k) < t + 18.0)) begin
            pulse   = raised_cosine(t - real'(k));
            base_re = base_re + pulse * symbol_i(codes[b][k]);
            base_im = base_im + pulse * symbol_q(codes[b][k]);
          end
        end
        turn = 2.0 * PI * (bursts[b].phase + bursts[b].freq * t);
        wave_re[c][index] += bursts[b].amplitude * (base_re * $cos(turn) - base_im * $sin(turn));
        wave_im[c][index] += bursts[b].amplitude * (base_re * $sin(turn) + base_im * $cos(turn));
      end
    end
  endtask

  function automatic logic [9:0] quantize(input real value, input int index);
    int level;
    level = int'(value + ((index < QUIET_FROM) ? noise_sigma * gaussian() : 0.0));
    if (level > 511) begin
      level = 511;
    end else if (level < -512) begin
      level = -512;
    end
    return 10'(level);
  endfunction

  // SAMPLE BUS
  // A frame has one slot per channel; a channel at rate step k is sent in frames that are
  // multiples of 2^k, and its sample index is the timestamp over 2^k. Sample n of the test is
  // index (TS_BASE >> k) + n of the unit, modulo 2^(24 - k).
  int  frame;
  int  frame_cycle;
  int  newest [2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame       <= 0;
      frame_cycle <= 0;
      smp_valid   <= 1'b0;
      smp_chan    <= 1'b0;
      smp_i       <= '0;
      smp_q       <= '0;
      smp_ts      <= '0;
      smp_step    <= '0;
      newest      <= '{-1, -1};
    end else begin
      smp_valid <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        if ((frame_cycle == 1 + 6 * c) && (frame % (1 << steps[c]) == 0) && ((frame >> steps[c]) < SAMPLES)) begin
          smp_valid                          <= 1'b1;
          smp_chan                           <= 1'(c);
          smp_i                              <= ring_i[c][frame >> steps[c]];
          smp_q                              <= ring_q[c][frame >> steps[c]];
          smp_ts                             <= 24'(TS_BASE + frame);
          smp_step                           <= 3'(steps[c]);
          write_cycle[c][frame >> steps[c]] <= cycle + 1;
          newest[c]                          <= frame >> steps[c];
        end
      end
      if (frame_cycle == FRAME_CYCLES - 1) begin
        frame_cycle <= 0;
        frame       <= frame + 1;
      end else begin
        frame_cycle <= frame_cycle + 1;
      end
    end
  end

  // RESULT MONITORS
  typedef struct {
    int  cycle;
    bit  found;
    bit  overrun;
    int  timing;
    int  freq;
    int  amp;
    int  phase;
  } result_t;

  typedef struct {
    int cycle;
    bit overrun;
    int z_i;
    int z_q;
  } symbol_t;

  // The control's copy of the frequency, taken as the burst starts its equalization.
  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (eq_start[c]) begin
        burst_freq[c] <= acq_freq[c];
      end
    end
  end

  result_t results [2][$];
  symbol_t symbols [2][$];

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (acq_done[c]) begin
        results[c].push_back('{cycle, acq_found, acq_overrun, int'(signed'(acq_timing)), int'(signed'(acq_freq[c])),
                               int'(acq_amp), int'(acq_phase[c])});
      end
      if (sym_valid[c]) begin
        symbols[c].push_back('{cycle, 1'b0, int'(signed'(sym_i)), int'(signed'(sym_q))});
      end
      if (sym_overrun[c]) begin
        symbols[c].push_back('{cycle, 1'b1, 0, 0});
      end
    end
    if (acq_done != 2'b00) begin
      check(acq_done != 2'b11, "one result a cycle");
      check(!(acq_found && acq_overrun), "not found together with overrun");
    end
  end

  // START CONDITIONS
  // Seen inside the unit: an acquisition starts only when its whole window is written, and a
  // symbol only when x(b+2) is written.
  int requested_s0 [2];
  int requested_cycle [2];

  always @(posedge clk) begin
    if (rst_n && dut.u_corr.take) begin
      check(newest[dut.u_corr.pick] >= requested_s0[dut.u_corr.pick] + 68,
            $sformatf("channel %0d acquired with sample %0d of %0d written", dut.u_corr.pick,
                      newest[dut.u_corr.pick], requested_s0[dut.u_corr.pick] + 68));
    end
    if (rst_n && dut.u_interp.begin_symbol) begin
      check(16'((TS_BASE >> steps[dut.u_interp.select]) + newest[dut.u_interp.select] - 2)
            - dut.u_interp.position[dut.u_interp.select] < 16'h8000,
            $sformatf("channel %0d symbol started before x(b+2) was written", dut.u_interp.select));
    end
  end

  // REQUEST PORTS
  // acq_s0 and acq_profile are shared, so one request is sent a cycle.
  bit port_busy;
  logic start_bit [2];
  logic eq_bit [2];
  logic req_bit [2];

  assign acq_start = {start_bit[1], start_bit[0]};
  assign eq_start  = {eq_bit[1], eq_bit[0]};
  assign sym_req   = {req_bit[1], req_bit[0]};

  task automatic request_acquisition(input int c, input int s0, input int profile);
    while (port_busy) begin
      @(negedge clk);
    end
    port_busy = 1'b1;
    @(negedge clk);
    start_bit[c] = 1'b1;
    requested_s0[c] = s0;
    requested_cycle[c] = cycle;
    acq_s0       = 24'(((TS_BASE >> steps[c]) + s0) % (1 << (24 - steps[c])));
    acq_profile  = 2'(profile);
    @(negedge clk);
    start_bit[c] = 1'b0;
    port_busy    = 1'b0;
  endtask

  task automatic wait_result(input int c, output result_t result);
    while (results[c].size() == 0) begin
      @(negedge clk);
    end
    result = results[c].pop_front();
  endtask

  task automatic wait_sample(input int c, input int index);
    while (newest[c] < index) begin
      @(negedge clk);
    end
  endtask

  function automatic int wrap16(input int value);
    int w;
    w = value % 65536;
    if (w >= 32768) begin
      w -= 65536;
    end else if (w < -32768) begin
      w += 65536;
    end
    return w;
  endfunction

  // ESTIMATES
  // The specified estimator in floating point, from the written samples.
  function automatic real angle_of(input real re, input real im);
    return $atan2(im, re) / (2.0 * PI);
  endfunction

  function automatic real code_value(input int b, input int n, input bit imaginary);
    if ((n < 0) || (n >= bursts[b].symbols)) begin
      return 0.0;
    end
    return codes[b][n][imaginary ? 0 : 1] ? -1.0 : 1.0;
  endfunction

  function automatic real pattern_value(input int b, input int n, input bit imaginary);
    return pattern[bursts[b].profile][n][imaginary ? 0 : 1] ? -1.0 : 1.0;
  endfunction

  // t_n of the second half, with the pattern taken as zero outside symbols 16 to 31
  function automatic real discriminator_weight(input int b, input int n);
    real weight;
    weight = 0.0;
    if (n < 31) begin
      weight += (pattern_value(b, n, 1'b0) * pattern_value(b, n + 1, 1'b0)
                 + pattern_value(b, n, 1'b1) * pattern_value(b, n + 1, 1'b1)) / 2.0;
    end
    if (n > 16) begin
      weight -= (pattern_value(b, n, 1'b0) * pattern_value(b, n - 1, 1'b0)
                 + pattern_value(b, n, 1'b1) * pattern_value(b, n - 1, 1'b1)) / 2.0;
    end
    return weight;
  endfunction

  function automatic void correlate(input int b, input int offset, input int first, input int count,
                                    input bit discriminating, output real re, output real im);
    int  c;
    int  index;
    real p_i;
    real p_q;
    real weight;
    c  = bursts[b].chan;
    re = 0.0;
    im = 0.0;
    for (int n = first; n < first + count; n++) begin
      index  = bursts[b].s0 + offset + 2 * n;
      p_i    = pattern_value(b, n, 1'b0);
      p_q    = pattern_value(b, n, 1'b1);
      weight = discriminating ? discriminator_weight(b, n) : 1.0;
      re    += weight * (p_i * sample_value(c, index, 1'b0) + p_q * sample_value(c, index, 1'b1));
      im    += weight * (p_i * sample_value(c, index, 1'b1) - p_q * sample_value(c, index, 1'b0));
    end
  endfunction

  function automatic real first_metric(input int b, input int offset);
    real re;
    real im;
    real total;
    correlate(b, offset, 3, 13, 1'b0, re, im);
    total = $floor(re * re / 512.0) + $floor(im * im / 512.0);
    return (total > 1048575.0) ? 1048575.0 : total;
  endfunction

  // The parabola's quotient in 1/256, mapped back through the raised cosine's curve: 17 points
  // over 0 to 1/2 sample, straight lines between them.
  function automatic int corrected_fraction(input int quotient);
    int points [18] = '{0, 12, 24, 35, 46, 56, 66, 74, 83, 90, 97, 103, 109, 114, 119, 124, 128, 128};
    int index;
    if (quotient <= 6) begin
      return 0;
    end
    index = quotient / 8;
    return points[index] + ((points[index + 1] - points[index]) * (quotient % 8)) / 8;
  endfunction

  // Weights of the sums at b - 1 to b + 2 and their slope per sample, in 1/256, for mu in 1/16.
  // Row 16 is the sum at b + 1 alone.
  int sum_weights [17][4] = '{
    '{0, 256, 0, 0},
    '{-7, 251, 14, -3},
    '{-14, 244, 30, -5},
    '{-19, 235, 47, -8},
    '{-23, 223, 65, -12},
    '{-25, 208, 85, -15},
    '{-26, 191, 106, -18},
    '{-26, 172, 128, -21},
    '{-24, 150, 150, -24},
    '{-21, 128, 172, -26},
    '{-18, 106, 191, -26},
    '{-15, 85, 208, -25},
    '{-12, 65, 223, -23},
    '{-8, 47, 235, -19},
    '{-5, 30, 244, -14},
    '{-3, 14, 251, -7},
    '{0, 0, 256, 0}
  };

  int slope_weights [17][4] = '{
    '{-127, -59, 221, -42},
    '{-111, -93, 240, -43},
    '{-93, -130, 260, -46},
    '{-73, -169, 283, -49},
    '{-51, -212, 306, -52},
    '{-27, -255, 329, -54},
    '{-3, -295, 347, -53},
    '{19, -328, 355, -48},
    '{36, -349, 349, -36},
    '{48, -355, 328, -19},
    '{53, -347, 295, 3},
    '{54, -329, 255, 27},
    '{52, -306, 212, 51},
    '{49, -283, 169, 73},
    '{46, -260, 130, 93},
    '{43, -240, 93, 111},
    '{42, -221, 59, 127}
  };

  function automatic real saturated(input real value);
    return (value > 32767.0) ? 32767.0 : ((value < -32768.0) ? -32768.0 : value);
  endfunction

  function automatic real magnitude(input real value);
    return (value < 0.0) ? -value : value;
  endfunction

  // eps = -128 R / R' in 1/256 sample, from |R| / R' to 1/512 rounded half up and held to 127
  function automatic int rounded_correction(input real error, input real slope);
    real ratio;
    int  size;
    if (slope <= 0.0) begin
      return 0;
    end
    ratio = magnitude(error) / slope;
    size  = (ratio >= 1.0) ? 127 : (int'($floor(256.0 * ratio)) + 1) / 2;
    size  = (size > 127) ? 127 : size;
    return (error > 0.0) ? -size : size;
  endfunction

  // The corrected timing 16 mu + eps goes to 0 or 256 within 2 of them. At mu = 8 either sample
  // lies 128 away, beyond the correction's range, so the correction is kept there.
  function automatic int whole_sample(input int correction, input int index);
    int target;
    target = 16 * index + correction;
    for (int whole = 0; whole <= 256; whole += 256) begin
      if ((target - whole <= 2) && (whole - target <= 2) && (whole - 16 * index <= 127)
          && (16 * index - whole <= 127)) begin
        return whole - 16 * index;
      end
    end
    return correction;
  endfunction

  // The first timing, the sums at b - 1 to b + 2 and the discriminator's correction.
  typedef struct {
    int  step;                 // first timing to 1/16 sample, 16 b + mu
    real first_re [4];
    real first_im [4];
    real second_re [4];
    real second_im [4];
    int  correction;
    int  correction_low;       // range the floored e, e' and C2 can move the correction over
    int  correction_high;
  } acquisition_t;

  // The reference at one correction, with its bounds against the RTL.
  typedef struct {
    int  timing;
    real freq;
    real amp;
    real phase;
    real first_size;
    real freq_bound;
    real amp_bound;
    real phase_bound;
  } model_t;

  function automatic void model_acquisition(input int b, output acquisition_t a);
    real metric [8];
    real side [3];
    real lower;
    real upper;
    int  quotient;
    int  shift;
    int  best;
    int  base;
    int  index;
    real discriminator_re [4];
    real discriminator_im [4];
    real e_re;
    real e_im;
    real slope_re;
    real slope_im;
    real c2_re;
    real c2_im;
    real error;
    real slope;
    real error_margin;
    real slope_margin;
    int  corner;

    // Search and parabola
    best = 0;
    for (int k = 0; k < 8; k++) begin
      metric[k] = first_metric(b, k - 4);
      best = (metric[k] > metric[best]) ? k : best;
    end
    for (int k = 0; k < 3; k++) begin
      side[k] = first_metric(b, best - 5 + k);
    end
    if ((side[0] > side[1]) || (side[2] > side[1])) begin
      shift = (side[2] > side[0]) ? 128 : -128;
    end else begin
      lower = side[1] - side[0];
      upper = side[1] - side[2];
      if (side[1] >= 262144.0) begin
        lower = $floor(lower / 4.0);
        upper = $floor(upper / 4.0);
      end
      quotient = 0;
      if (lower + upper > 0.0) begin
        quotient = int'($floor(256.0 * magnitude(lower - upper) / (2.0 * (lower + upper))));
      end
      quotient = (quotient > 128) ? 128 : quotient;
      shift    = (side[2] < side[0]) ? -corrected_fraction(quotient) : corrected_fraction(quotient);
    end
    a.step = int'($floor(real'(256 * (best - 4) + shift + 8) / 16.0));
    base   = int'($floor(real'(a.step) / 16.0));
    index  = a.step - 16 * base;

    // Sums at the first timing
    for (int k = 0; k < 4; k++) begin
      correlate(b, base - 1 + k, 16, 16, 1'b1, discriminator_re[k], discriminator_im[k]);
      correlate(b, base - 1 + k, 16, 16, 1'b0, a.second_re[k], a.second_im[k]);
      correlate(b, base - 1 + k, 3, 13, 1'b0, a.first_re[k], a.first_im[k]);
    end
    e_re     = 0.0;
    e_im     = 0.0;
    slope_re = 0.0;
    slope_im = 0.0;
    c2_re    = 0.0;
    c2_im    = 0.0;
    for (int k = 0; k < 4; k++) begin
      e_re     += real'(sum_weights[index][k]) * discriminator_re[k] / 512.0;
      e_im     += real'(sum_weights[index][k]) * discriminator_im[k] / 512.0;
      slope_re += real'(slope_weights[index][k]) * discriminator_re[k] / 1024.0;
      slope_im += real'(slope_weights[index][k]) * discriminator_im[k] / 1024.0;
      c2_re    += real'(sum_weights[index][k]) * a.second_re[k] / 256.0;
      c2_im    += real'(sum_weights[index][k]) * a.second_im[k] / 256.0;
    end
    e_re     = saturated(e_re);
    e_im     = saturated(e_im);
    slope_re = saturated(slope_re);
    slope_im = saturated(slope_im);
    c2_re    = saturated(c2_re);
    c2_im    = saturated(c2_im);

    // Correction
    error        = c2_re * e_re + c2_im * e_im;
    slope        = c2_re * slope_re + c2_im * slope_im;
    a.correction = whole_sample(rounded_correction(error, slope), index);

    // The RTL floors e, e' and C2, each component by less than one, which moves R by less than
    // |C2_I| + |C2_Q| + |e_I| + |e_Q| + 2 and R' likewise. The rounded correction is monotonic in R
    // and, for a positive R', in R', and the move to a whole sample keeps its order, so the corners
    // give its range.
    error_margin = magnitude(c2_re) + magnitude(c2_im) + magnitude(e_re) + magnitude(e_im) + 2.0;
    slope_margin = magnitude(c2_re) + magnitude(c2_im) + magnitude(slope_re) + magnitude(slope_im) + 2.0;
    if (slope - slope_margin <= 0.0) begin
      a.correction_low  = -127;
      a.correction_high = 127;
    end else begin
      a.correction_low  = 127;
      a.correction_high = -127;
      for (int sign_error = -1; sign_error <= 1; sign_error += 2) begin
        for (int sign_slope = -1; sign_slope <= 1; sign_slope += 2) begin
          corner = whole_sample(rounded_correction(error + real'(sign_error) * error_margin,
                                                   slope + real'(sign_slope) * slope_margin), index);
          a.correction_low  = (corner < a.correction_low) ? corner : a.correction_low;
          a.correction_high = (corner > a.correction_high) ? corner : a.correction_high;
        end
      end
    end
  endfunction

  // Bounds against the RTL at the same correction. The moved weights are floored to 1/1024, except
  // at a distance of 0, and alike in both halves. This turns C2 against C1 by up to
  // sum |S2_k / C2 - S1_k / C1| / 1024 radian, and the phase, angle(C1) (1 + 9 / 14.5) less
  // angle(C2) 9 / 14.5, by the like sum. Each C is floored once more, by up to sqrt 2, and the
  // CORDIC's x truncations turn it by up to 2 / (8 K |C|) = 0.15 / |C| radian (K = 1.647). The
  // CORDIC's table and last step leave 5.8 x 2^-20 cycle an angle. With the shifted terms, the
  // floors and the angles' start values this keeps the frequency's own part to 2 units, plus
  // 6.1e-5 of f from the 1 / 14.5 constant, and the phase's to 2 units. The amplitude reads 0.3%
  // high from the two scaling steps, and x's truncations and the floors add 1.3 to |C2| and 1.1 to
  // the amplitude.
  function automatic void model_at(input acquisition_t a, input int correction, output model_t m);
    int  index;
    int  target;
    int  nearest;
    int  distance;
    real weight;
    real c1_re;
    real c1_im;
    real c2_re;
    real c2_im;
    real c1_size;
    real c2_size;
    real ratio_re [2];
    real ratio_im [2];
    real freq_turn;
    real phase_turn;
    real amp_part;
    real cordic_part;
    real turn;
    real freq;
    real factor;

    index    = a.step % 16;
    index    = (index < 0) ? index + 16 : index;
    target   = 16 * index + correction;
    nearest  = (target + 8 < 0) ? 0 : (target + 8) / 16;
    nearest  = (nearest > 16) ? 16 : nearest;
    distance = target - 16 * nearest;

    // Sums at the corrected timing
    c1_re = 0.0;
    c1_im = 0.0;
    c2_re = 0.0;
    c2_im = 0.0;
    for (int k = 0; k < 4; k++) begin
      weight = (real'(sum_weights[nearest][k]) + real'(distance * slope_weights[nearest][k]) / 256.0) / 256.0;
      c1_re += weight * a.first_re[k];
      c1_im += weight * a.first_im[k];
      c2_re += weight * a.second_re[k];
      c2_im += weight * a.second_im[k];
    end
    c1_re   = saturated(c1_re);
    c1_im   = saturated(c1_im);
    c2_re   = saturated(c2_re);
    c2_im   = saturated(c2_im);
    c1_size = $sqrt(c1_re * c1_re + c1_im * c1_im);
    c2_size = $sqrt(c2_re * c2_re + c2_im * c2_im);

    // Estimates
    turn         = angle_of(c2_re, c2_im) - angle_of(c1_re, c1_im);
    turn         = turn - $floor(turn + 0.5);
    freq         = turn / 14.5;
    m.timing     = 16 * a.step + correction;
    m.freq       = freq * 1048576.0;
    m.phase      = (angle_of(c1_re, c1_im) - 9.0 * freq) * 65536.0;
    m.amp        = 2.0 * c2_size / (32.0 * $sqrt(2.0)) * 16.0;
    m.first_size = c1_size;

    // Bounds
    factor     = 9.0 / 14.5;
    freq_turn  = 0.0;
    phase_turn = 0.0;
    amp_part   = 0.0;
    if (distance != 0) begin
      for (int k = 0; k < 4; k++) begin
        ratio_re[0] = (a.first_re[k] * c1_re + a.first_im[k] * c1_im) / (c1_size * c1_size);
        ratio_im[0] = (a.first_im[k] * c1_re - a.first_re[k] * c1_im) / (c1_size * c1_size);
        ratio_re[1] = (a.second_re[k] * c2_re + a.second_im[k] * c2_im) / (c2_size * c2_size);
        ratio_im[1] = (a.second_im[k] * c2_re - a.second_re[k] * c2_im) / (c2_size * c2_size);
        freq_turn  += $sqrt((ratio_re[1] - ratio_re[0]) ** 2 + (ratio_im[1] - ratio_im[0]) ** 2) / 1024.0;
        phase_turn += $sqrt(((1.0 + factor) * ratio_re[0] - factor * ratio_re[1]) ** 2
                            + ((1.0 + factor) * ratio_im[0] - factor * ratio_im[1]) ** 2) / 1024.0;
        amp_part   += $sqrt(a.second_re[k] ** 2 + a.second_im[k] ** 2) / 1024.0;
      end
    end
    cordic_part   = $sqrt(2.0) + 0.15;
    freq_turn    += cordic_part / c1_size + cordic_part / c2_size;
    phase_turn   += (1.0 + factor) * cordic_part / c1_size + factor * cordic_part / c2_size;
    m.freq_bound  = 2.0 + 0.0001 * magnitude(m.freq) + freq_turn / (2.0 * PI) * 1048576.0 / 14.5;
    m.phase_bound = 2.0 + phase_turn / (2.0 * PI) * 65536.0;
    m.amp_bound   = 1.1 + m.amp * (0.003 + (amp_part + $sqrt(2.0) + 1.3) / c2_size);
  endfunction

  // Each estimate is held to the interface tolerance against the burst as sent, and to the model
  // as check_model gives. A result comes within two acquisitions of the later of the request and
  // the last sample of the passes, since both channels may become ready together; 575 cycles an
  // acquisition leaves room for ring reads of a symbol stream.
  task automatic check_delay(input int b, input result_t r);
    int delay;
    delay = r.cycle - write_cycle[bursts[b].chan][bursts[b].s0 + 68];
    if (requested_cycle[bursts[b].chan] > write_cycle[bursts[b].chan][bursts[b].s0 + 68]) begin
      delay = r.cycle - requested_cycle[bursts[b].chan];
    end
    $display("burst %0d: result %0d cycles after the request and the last window sample", b, delay);
    check(delay <= 1150, $sformatf("burst %0d result in %0d cycles", b, delay));
  endtask

  // The frequency and phase tolerances hold only for a pattern with two neighbouring symbols equal
  // or opposite among symbols 16 to 31, where the discriminator has a weight.
  function automatic bit discriminating_pattern(input int b);
    logic [1:0] here;
    logic [1:0] next;
    for (int n = 16; n < 31; n++) begin
      here = pattern[bursts[b].profile][n];
      next = pattern[bursts[b].profile][n + 1];
      if ((here == next) || ((here ^ next) == 2'b11)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_sent(input int b, input result_t r);
    int  timing;
    int  freq;
    int  amp;
    int  phase;
    bit  on_sample;
    real freq_limit;
    timing     = int'($floor(bursts[b].offset * 256.0 + 0.5));
    freq       = int'($floor(bursts[b].freq * 1048576.0 + 0.5));
    amp        = int'($floor(bursts[b].amplitude * 16.0 + 0.5));
    phase      = int'($floor(bursts[b].phase * 65536.0 + 0.5));
    on_sample  = (bursts[b].offset == $floor(bursts[b].offset));
    freq_limit = (on_sample ? 80.0 : 200.0) + 0.02 * real'((freq < 0) ? -freq : freq);
    check_delay(b, r);
    $display("burst %0d: timing %0d (%0d), freq %0d (%0d, within %0.0f), amp %0d (%0d), phase %0d (%0d)", b,
             r.timing, timing, r.freq, freq, freq_limit, r.amp, amp, r.phase, phase & 32'hFFFF);
    check(r.found && !r.overrun, $sformatf("burst %0d found", b));
    check((r.timing - timing <= 64) && (timing - r.timing <= 64), $sformatf("burst %0d timing", b));
    check(real'((r.amp > amp) ? r.amp - amp : amp - r.amp) <= 0.06 * real'(amp), $sformatf("burst %0d amplitude", b));
    if (discriminating_pattern(b)) begin
      check(real'((r.freq > freq) ? r.freq - freq : freq - r.freq) <= freq_limit, $sformatf("burst %0d frequency", b));
      check((wrap16(r.phase - phase) <= 1200) && (wrap16(r.phase - phase) >= -1200), $sformatf("burst %0d phase", b));
    end else begin
      $display("burst %0d: no equal or opposite neighbours in symbols 16 to 31, frequency and phase not held", b);
    end
  endtask

  function automatic real phase_difference(input int phase, input real model);
    real difference;
    difference = real'(phase) - model;
    return difference - 65536.0 * $floor(difference / 65536.0 + 0.5);
  endfunction

  // The floored values ahead of the division can move the RTL's correction over a range around the
  // model's, and a unit of correction can move the frequency by tens of units on some patterns.
  // The correction is therefore held to that range, and the other estimates to the model taken at
  // the RTL's own correction, within the bounds model_at derives.
  task automatic check_model(input int b, input result_t r);
    acquisition_t a;
    model_t       own;
    model_t       m;
    int           correction;
    model_acquisition(b, a);
    model_at(a, a.correction, own);
    correction = r.timing - 16 * a.step;
    model_at(a, (correction > 127) ? 127 : ((correction < -127) ? -127 : correction), m);
    $display("burst %0d: model timing %0d, freq %0.1f, amp %0.1f, phase %0.1f, |C1| %0.0f, correction %0d (%0d to %0d)",
             b, own.timing, own.freq, own.amp, own.phase - 65536.0 * $floor(own.phase / 65536.0), own.first_size,
             a.correction, a.correction_low, a.correction_high);
    $display("burst %0d: model at the correction %0d: freq %0.1f (within %0.1f), amp %0.1f (%0.1f), phase %0.1f (%0.1f)",
             b, correction, m.freq, m.freq_bound, m.amp, m.amp_bound, m.phase - 65536.0 * $floor(m.phase / 65536.0),
             m.phase_bound);
    check((correction >= a.correction_low) && (correction <= a.correction_high),
          $sformatf("burst %0d timing against the model (correction %0d)", b, correction));
    check(magnitude(real'(r.freq) - m.freq) <= m.freq_bound, $sformatf("burst %0d frequency against the model", b));
    check(magnitude(real'(r.amp) - m.amp) <= m.amp_bound, $sformatf("burst %0d amplitude against the model", b));
    check(magnitude(phase_difference(r.phase, m.phase)) <= m.phase_bound,
          $sformatf("burst %0d phase against the model", b));
  endtask

  task automatic check_estimates(input int b, input result_t r);
    check_sent(b, r);
    check_model(b, r);
  endtask

  // A loud burst clips at full scale between its symbols, which moves its estimates a little from
  // the burst as sent, so it is held to the model alone. The weak burst after it must be found and
  // its timing held to a quarter sample.
  task automatic check_loud(input int b, input result_t r);
    check_delay(b, r);
    $display("burst %0d: loud, timing %0d, freq %0d, amp %0d (%0.0f)", b, r.timing, r.freq, r.amp,
             bursts[b].amplitude * 16.0);
    check(r.found && !r.overrun, $sformatf("loud burst %0d found", b));
    check_model(b, r);
  endtask

  task automatic check_after(input int b, input result_t r);
    int timing;
    timing = int'($floor(bursts[b].offset * 256.0 + 0.5));
    check_delay(b, r);
    $display("burst %0d: weak after a loud one, found %0d, timing %0d (%0d), freq %0d, amp %0d (384)", b, r.found,
             r.timing, timing, r.freq, r.amp);
    check(r.found && !r.overrun, $sformatf("weak burst %0d found", b));
    check((r.timing - timing <= 64) && (timing - r.timing <= 64), $sformatf("weak burst %0d timing", b));
    check_model(b, r);
  endtask

  // A weak burst's samples are +-1 at the symbol instants, so |C| is 64 at its own offset and A
  // is 64 / (32 sqrt 2) LSB, 22 in 1/16 LSB, whatever its nominal amplitude. The peak must be
  // found at that offset and the timing held to the tolerance.
  task automatic check_weak(input int b, input result_t r);
    int timing;
    timing = int'($floor(bursts[b].offset * 256.0 + 0.5));
    $display("burst %0d: weak, timing %0d (%0d), amp %0d (22), threshold %0d", b, r.timing, timing, r.amp,
             detect_threshold);
    check(r.found && !r.overrun, $sformatf("weak burst %0d found", b));
    check((r.timing - timing <= 64) && (timing - r.timing <= 64), $sformatf("weak burst %0d timing", b));
    check((r.amp >= 20) && (r.amp <= 24), $sformatf("weak burst %0d amplitude", b));
  endtask

  // SYMBOLS
  // The specified interpolation and derotation in floating point, from the written samples and
  // the reported estimates.
  function automatic real sample_value(input int c, input int index, input bit imaginary);
    return real'(signed'(imaginary ? ring_q[c][index] : ring_i[c][index]));
  endfunction

  function automatic void model_symbol(input int b, input int n, input result_t r, output real z_re, output real z_im);
    int  c;
    real position;
    int  base;
    real mu;
    real x [2][4];
    real y [2];
    real turn;
    real gain;
    c        = bursts[b].chan;
    position = real'(bursts[b].s0) + real'(r.timing) / 256.0 + 2.0 * real'(n);
    base     = int'($floor(position));
    mu       = position - real'(base);
    for (int part = 0; part < 2; part++) begin
      for (int k = 0; k < 4; k++) begin
        x[part][k] = sample_value(c, base - 1 + k, 1'(part));
      end
      y[part] = x[part][1]
              + mu * (-x[part][0] / 3.0 - x[part][1] / 2.0 + x[part][2] - x[part][3] / 6.0)
              + mu * mu * (x[part][0] / 2.0 - x[part][1] + x[part][2] / 2.0)
              + mu * mu * mu * (-x[part][0] / 6.0 + x[part][1] / 2.0 - x[part][2] / 2.0 + x[part][3] / 6.0);
    end
    turn = 2.0 * PI * (real'(r.phase) / 65536.0 + real'(r.freq) / 1048576.0 * real'(n));
    gain = 512.0 / (real'(r.amp) / 16.0);
    z_re = gain * (y[0] * $cos(turn) + y[1] * $sin(turn));
    z_im = gain * (y[1] * $cos(turn) - y[0] * $sin(turn));
  endfunction

  // Requests follow the equalizer's pace, with at most two outstanding: the first symbols as
  // soon as they may be requested, the others at random intervals. Each symbol is held to the
  // model within 1.5% and 4 grid units, to the ideal QPSK point (+-362 +-362j) as loosely as the
  // noise and the interpolation allow, and to 40 cycles from its request or from the write of
  // its last sample, whichever is later. Of the first symbols, those whose samples are written
  // before their request must come at least one per 18 cycles, the equalizer's own rate.
  int rate_first [2];
  int rate_last [2];

  task automatic run_symbols(input int b, input int count, input int fast, input int pace, input result_t r,
                             input bit decisions_only = 1'b0);
    int  c;
    int  sent;
    int  received;
    int  request_cycle [$];
    int  base;
    int  ready;
    int  latency;
    int  worst;
    real error;
    real sum;
    real peak;
    real noise;
    real model_re;
    real model_im;
    real model_sum;
    real worst_model;
    real limit;
    int  fast_count;
    int  fast_first;
    int  fast_last;
    bit  fast_done;
    symbol_t s;
    c        = bursts[b].chan;
    fast_count = 0;
    fast_first = 0;
    fast_last  = 0;
    fast_done  = 1'b0;
    sent     = 0;
    received = 0;
    worst    = 0;
    sum      = 0.0;
    peak     = 0.0;
    model_sum   = 0.0;
    worst_model = 0.0;
    base     = bursts[b].s0 + (r.timing >>> 8);
    while (received < count) begin
      @(negedge clk);
      req_bit[c] = 1'b0;
      if ((sent < count) && (sent - received < 2) && ((sent < fast) || ($urandom_range(pace, 0) == 0))) begin
        req_bit[c] = 1'b1;
        request_cycle.push_back(cycle + 1);
        sent++;
      end
      while (symbols[c].size() > 0) begin
        s = symbols[c].pop_front();
        check(!s.overrun, $sformatf("burst %0d symbol %0d not overrun", b, received));
        error = $sqrt(real'((s.z_i - (codes[b][received][1] ? -362 : 362)) ** 2
                          + (s.z_q - (codes[b][received][0] ? -362 : 362)) ** 2));
        sum  += error * error;
        peak  = (error > peak) ? error : peak;
        model_symbol(b, received, r, model_re, model_im);
        model_sum += (model_re - (codes[b][received][1] ? -362.0 : 362.0)) ** 2
                   + (model_im - (codes[b][received][0] ? -362.0 : 362.0)) ** 2;
        limit = 4.0 + 0.015 * $sqrt(model_re * model_re + model_im * model_im);
        error = $sqrt((real'(s.z_i) - model_re) ** 2 + (real'(s.z_q) - model_im) ** 2);
        worst_model = (error > worst_model) ? error : worst_model;
        if (decisions_only) begin
          check(((s.z_i < 0) == codes[b][received][1]) && ((s.z_q < 0) == codes[b][received][0]),
                $sformatf("burst %0d symbol %0d: %0d %0d in its quadrant", b, received, s.z_i, s.z_q));
        end else begin
          check(error <= limit, $sformatf("burst %0d symbol %0d: %0d %0d against the model's %0.1f %0.1f", b,
                                          received, s.z_i, s.z_q, model_re, model_im));
        end
        ready = write_cycle[c][base + 2 * received + 2];
        latency = s.cycle - ((request_cycle[0] > ready) ? request_cycle[0] : ready);
        if ((received < fast) && (request_cycle[0] >= ready) && !fast_done) begin
          fast_first = (fast_count == 0) ? s.cycle : fast_first;
          fast_last  = s.cycle;
          fast_count++;
        end else if (fast_count > 0) begin
          fast_done = 1'b1;
        end
        worst = (latency > worst) ? latency : worst;
        void'(request_cycle.pop_front());
        received++;
      end
    end
    req_bit[c] = 1'b0;
    // The model's own error RMS is that of the noise (sqrt(2) sigma 512 / A) with the cubic
    // interpolation's on a raised cosine at two samples a symbol.
    noise = 1.41421 * noise_sigma * 512.0 / bursts[b].amplitude;
    $display("burst %0d: %0d symbols, error RMS %0.1f (model %0.1f, noise %0.1f), peak %0.1f, from model %0.1f grid units, latency %0d cycles",
             b, count, $sqrt(sum / real'(count)), $sqrt(model_sum / real'(count)), noise, peak, worst_model, worst);
    check(decisions_only || ($sqrt(sum / real'(count)) < 1.05 * $sqrt(model_sum / real'(count)) + 2.0),
          $sformatf("burst %0d symbol error RMS", b));
    check(peak < 181.0, $sformatf("burst %0d symbol error peak", b));
    check(worst <= LATENCY, $sformatf("burst %0d symbol latency %0d", b, worst));
    if (fast > 0) begin
      $display("burst %0d: %0d symbols at the full rate in %0d cycles", b, fast_count, fast_last - fast_first);
      rate_first[c] = fast_first;
      rate_last[c]  = fast_last;
    end
    check((fast == 0) || ((fast_count >= 20) && (fast_last - fast_first <= 18 * (fast_count - 1))),
          $sformatf("burst %0d symbol rate", b));
  endtask

  task automatic pulse_eq_start(input int c);
    @(negedge clk);
    eq_bit[c] = 1'b1;
    @(negedge clk);
    eq_bit[c] = 1'b0;
  endtask

  // SCENARIO
  // Channel 0 at the full rate, channel 1 at half rate; bursts 0 and 2 become ready together,
  // and both are equalized behind real time at the same time, with requests at pace 0.
  // Burst 1 peaks at the window's edge, burst 3 has a negative fraction. With 0.5 LSB of noise
  // and the input rounding the frequency's standard deviation is about 3000 / A units, 50 for the
  // weakest burst. With HALF_SAMPLE every burst lies half-way between two samples, the first
  // three at the window's edges, and every profile has a random pattern of all four symbols.
  bit started;
  bit channel0_finished;
  bit channel1_finished;

  initial begin
    if (SCENARIO == "standard") begin
      bursts[0] = '{0, 300, 1.22, 0.0021, 0.30, 200.0, 180, 0};
      bursts[1] = '{0, 680, 3.10, -0.0016, -0.20, 150.0, 72, 2};
      bursts[2] = '{1, 118, -2.00, -0.0035, -0.15, 120.0, 120, 1};
      bursts[3] = '{1, 560, -0.20, 0.0030, 0.45, 60.0, 72, 3};
      bursts[4] = '{0, 1100, 2.00, 0.0, 0.0, 1.7, 72, 1};
      bursts[5] = '{0, 1340, -3.00, 0.0, 0.0, 1.5, 72, 1};
      if (HALF_SAMPLE) begin
        bursts[0].offset = 2.50;
        bursts[1].offset = -3.50;
        bursts[2].offset = 2.50;
        bursts[3].offset = -0.50;
      end
    end
  end

  function automatic void plan_standard();
    // Profile 1 has all four symbols. The others have +-(1+j) only, unless HALF_SAMPLE.
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < PREAMBLE; n++) begin
        pattern[p][n] = ((p == 1) || HALF_SAMPLE) ? 2'($urandom_range(3, 0)) : {2{1'($urandom_range(1, 0))}};
      end
    end
    for (int b = 0; b < BURSTS; b++) begin
      for (int n = 0; n < PREAMBLE; n++) begin
        codes[b][n] = pattern[bursts[b].profile][n];
      end
    end
  endfunction

  // A pattern is taken when its correlation with itself shifted by one or two symbols either way
  // stays within 10 over symbols 3 to 15 and over 16 to 31, against peaks of 26 and 32.
  function automatic real sidelobe(input int b, input int first, input int count, input int shift);
    real re;
    real im;
    real a_i;
    real a_q;
    real b_i;
    real b_q;
    re = 0.0;
    im = 0.0;
    for (int n = first; n < first + count; n++) begin
      a_i = code_value(b, n, 1'b0);
      a_q = code_value(b, n, 1'b1);
      b_i = code_value(b, n + shift, 1'b0);
      b_q = code_value(b, n + shift, 1'b1);
      re += a_i * b_i + a_q * b_q;
      im += a_i * b_q - a_q * b_i;
    end
    return $sqrt(re * re + im * im);
  endfunction

  function automatic void draw_conditioned_pattern(input int b);
    bit good;
    do begin
      for (int n = 0; n < PREAMBLE; n++) begin
        codes[b][n] = 2'($urandom_range(3, 0));
      end
      good = 1'b1;
      for (int shift = -2; shift <= 2; shift++) begin
        if (shift != 0) begin
          good &= (sidelobe(b, 3, 13, shift) <= 10.0) && (sidelobe(b, 16, 16, shift) <= 10.0);
        end
      end
    end while (!good);
  endfunction

  // With SCENARIO "after", fifteen pairs on channel 0: a loud QPSK burst of 400 to 470 LSB with
  // 20 to 60 payload symbols and its first symbol on its start sample, and 2N samples later (N its
  // symbols) the next descriptor's start, with a weak QPSK burst of 24 LSB whose first symbol
  // comes 1, 2 or 3 samples after that start. No noise, no carrier offset.
  function automatic void plan_after();
    int start;
    int loud_burst;
    int weak_burst;
    start = 120;
    for (int pair = 0; pair < BURSTS / 2; pair++) begin
      loud_burst = 2 * pair;
      weak_burst = loud_burst + 1;
      bursts[loud_burst] = '{0, start, 0.0, 0.0, real'($urandom_range(65535, 0)) / 65536.0,
                             400.0 + real'($urandom_range(700, 0)) / 10.0, PREAMBLE + $urandom_range(60, 20), 0};
      bursts[weak_burst] = '{0, start + 2 * bursts[loud_burst].symbols, real'(1 + pair % 3), 0.0,
                             real'($urandom_range(65535, 0)) / 65536.0, 24.0, PREAMBLE + 40, 1};
      draw_conditioned_pattern(loud_burst);
      draw_conditioned_pattern(weak_burst);
      start = bursts[weak_burst].s0 + 2 * bursts[weak_burst].symbols + 60;
    end
  endfunction

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    noise_sigma      = (SCENARIO == "standard") ? 0.5 : 0.0;
    steps            = '{0, 1};
    passed           = 0;
    failed           = 0;
    cycle            = 0;
    port_busy        = 1'b0;
    start_bit        = '{1'b0, 1'b0};
    eq_bit           = '{1'b0, 1'b0};
    req_bit          = '{1'b0, 1'b0};
    acq_s0           = '0;
    acq_profile      = '0;
    acq_abort        = 1'b0;
    detect_threshold = 16'h0100;
    channel0_finished = 1'b0;
    channel1_finished = 1'b0;
    burst1_due        = 1'b0;
    burst1_requested  = 1'b0;
    started           = 1'b0;

    if (SCENARIO == "after") begin
      plan_after();
    end else begin
      plan_standard();
    end
    for (int c = 0; c < 2; c++) begin
      for (int index = 0; index < SAMPLES; index++) begin
        wave_re[c][index] = 0.0;
        wave_im[c][index] = 0.0;
        write_cycle[c][index] = 0;
      end
    end
    for (int b = 0; b < BURSTS; b++) begin
      add_burst(b);
    end
    for (int c = 0; c < 2; c++) begin
      for (int index = 0; index < SAMPLES; index++) begin
        ring_i[c][index] = quantize(wave_re[c][index], index);
        ring_q[c][index] = quantize(wave_im[c][index], index);
      end
    end

    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n   = 1'b1;
    started = 1'b1;

    wait (channel0_finished && channel1_finished);
    if (SCENARIO == "standard") begin
      check(((rate_last[0] < rate_last[1]) ? rate_last[0] : rate_last[1])
            - ((rate_first[0] > rate_first[1]) ? rate_first[0] : rate_first[1]) >= 360,
            "both channels at the full rate together");
    end
    $display("%s: %0d passed, %0d failed", NAME, passed, failed);
    $finish;
  end

  initial begin
    wait (started);
    if (SCENARIO == "after") begin
      acquire_after();
    end else begin
      channel0();
    end
    channel0_finished = 1'b1;
  end

  // Burst 1's request goes in while burst 0's symbols stream.
  bit burst1_due;
  bit burst1_requested;

  initial begin
    wait (burst1_due);
    request_acquisition(0, bursts[1].s0, bursts[1].profile);
    check(acq_busy[0], "busy after a request");
    burst1_requested = 1'b1;
  end

  initial begin
    wait (started);
    if (SCENARIO == "standard") begin
      channel1();
    end
    channel1_finished = 1'b1;
  end

  initial begin
    #(TIMEOUT);
    $display("FAIL: timeout");
    $display("%s: %0d passed, %0d failed", NAME, passed, failed + 1);
    $finish;
  end

  // A channel's bursts in turn: the burst's pattern goes into its profile, the request goes in
  // 100 samples ahead of its window, and the result passes to the equalizing slot before the
  // next request, as the control does.
  task automatic load_pattern(input int b);
    for (int n = 0; n < PREAMBLE; n++) begin
      pattern[bursts[b].profile][n] = codes[b][n];
    end
  endtask

  task automatic acquire_after();
    result_t r;
    for (int b = 0; b < BURSTS; b++) begin
      wait_sample(0, bursts[b].s0 - 100);
      load_pattern(b);
      request_acquisition(0, bursts[b].s0, bursts[b].profile);
      wait_result(0, r);
      if (b % 2 == 0) begin
        check_loud(b, r);
      end else begin
        check_after(b, r);
      end
      pulse_eq_start(0);
    end
    check(acq_busy == 2'b00, "idle after the last result");
  endtask

  task automatic channel0();
    result_t r;
    int      b1_base;
    // Burst 0, equalized behind real time, its first 90 symbols at the full rate and the others
    // slower, so that burst 1 is acquired from the same ring meanwhile.
    request_acquisition(0, bursts[0].s0, bursts[0].profile);
    wait_result(0, r);
    check_estimates(0, r);
    repeat (1200) @(negedge clk);
    pulse_eq_start(0);
    burst1_due = 1'b1;
    run_symbols(0, bursts[0].symbols, 90, 30, r);
    wait (burst1_requested);
    wait_result(0, r);
    check_estimates(1, r);

    // Burst 1 is left until x(b-1) of its first symbol is overwritten.
    b1_base = bursts[1].s0 + (r.timing >>> 8);
    wait_sample(0, b1_base - 1 + 256);
    pulse_eq_start(0);
    @(negedge clk);
    req_bit[0] = 1'b1;
    @(negedge clk);
    req_bit[0] = 1'b0;
    repeat (50) @(negedge clk);
    check((symbols[0].size() == 1) && symbols[0][0].overrun, "symbol overrun reported");
    symbols[0].delete();

    // A window whose first sample is already overwritten.
    request_acquisition(0, newest[0] - 300, 0);
    wait_result(0, r);
    check(!r.found && r.overrun, "acquisition overrun");

    // Noise only.
    request_acquisition(0, 960, 0);
    wait_result(0, r);
    check(!r.found && !r.overrun, "noise not found");

    // Weak bursts: noise-free QPSK of one LSB a component at whole-sample offsets, at the legal
    // threshold of 0 and at 16, below their amplitude of 22.
    detect_threshold = 16'h0000;
    request_acquisition(0, bursts[4].s0, bursts[4].profile);
    wait_result(0, r);
    check_weak(4, r);
    pulse_eq_start(0);
    run_symbols(4, bursts[4].symbols, 0, 2, r, 1'b1);
    detect_threshold = 16'h0010;
    request_acquisition(0, bursts[5].s0, bursts[5].profile);
    wait_result(0, r);
    check_weak(5, r);
    pulse_eq_start(0);
    run_symbols(5, bursts[5].symbols, 0, 2, r, 1'b1);
    detect_threshold = 16'h0100;
    check(acq_busy == 2'b00, "idle after the last result");
    channel0_finished = 1'b1;
  endtask

  task automatic channel1();
    result_t r;
    request_acquisition(1, bursts[2].s0, bursts[2].profile);
    wait_result(1, r);
    check_estimates(2, r);
    repeat (900) @(negedge clk);
    pulse_eq_start(1);
    run_symbols(2, bursts[2].symbols, bursts[2].symbols, 0, r);

    // An abort in mid-acquisition drops the request; the same request then succeeds.
    while (!channel0_finished) begin
      @(negedge clk);
    end
    request_acquisition(1, bursts[3].s0, bursts[3].profile);
    wait_sample(1, bursts[3].s0 + 66);
    repeat (60) @(negedge clk);
    acq_abort = 1'b1;
    @(negedge clk);
    acq_abort = 1'b0;
    check(acq_busy == 2'b00, "idle after abort");
    repeat (400) @(negedge clk);
    check(results[1].size() == 0, "no result after abort");
    request_acquisition(1, bursts[3].s0, bursts[3].profile);
    wait_result(1, r);
    check_estimates(3, r);
    pulse_eq_start(1);
    run_symbols(3, bursts[3].symbols, 0, 2, r);
  endtask

endmodule
