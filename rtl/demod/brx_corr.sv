// Preamble correlator: acquisition requests, half-metric and interpolated sum passes over the ring.
module brx_corr (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic [1:0]         acq_start,
  input  logic [23:0]        acq_s0,
  input  logic [1:0]         acq_profile,
  input  logic               acq_abort,
  output logic [1:0]         acq_busy,
  output logic [1:0]         acq_done,
  output logic               acq_found,
  output logic               acq_overrun,
  output logic               chan,
  output logic [23:0]        position0,         // s0 + d* + mu_t once acquired, 1/256 sample
  output logic [23:0]        position1,

  input  logic [1:0]         written,
  input  logic [23:0]        newest0,
  input  logic [23:0]        newest1,
  input  logic [2:0]         step0,
  input  logic [2:0]         step1,
  input  logic [19:0]        data0,
  input  logic [19:0]        data1,
  output logic               read,
  output logic [7:0]         read_addr,
  input  logic               read_grant,

  input  logic               prm_slot,
  output logic [7:0]         prm_front_addr,
  input  logic [1:0]         prm_lookup,

  output logic               est_clear,
  output logic               metric_valid,
  output logic [19:0]        metric,            // I^2 / 2^9 + Q^2 / 2^9, saturated
  input  logic [2:0]         best_offset,       // d* + 4
  input  logic               timing_ready,
  output logic               sum_valid,
  input  logic               sum_taken,
  output logic signed [16:0] sum_i,             // C1 and then C2 at d* + mu_t
  output logic signed [16:0] sum_q,
  input  logic [11:0]        timing,            // d* + mu_t, 1/256 sample
  input  logic               est_done,
  input  logic               est_found
);

  typedef enum logic [3:0] {
    IDLE,
    PASS,
    METRIC,
    SETUP,
    WAIT_TIMING,
    INTERPOLATE,
    OFFER,
    ESTIMATE
  } state_t;

  state_t state;

  logic [1:0]        pending;
  logic [1:0][23:0]  start_index;        // s0 per channel, then the acquired burst's position
  logic [1:0][1:0]   profile;
  logic [1:0]        ready;
  logic [1:0]        fresh;              // a sample written since the request
  logic              check_chan;
  logic              first;              // channel that became ready first

  logic [2:0]        pass;               // see PASSES
  logic [6:0]        read_count;         // reads of a pass, then steps of its metrics
  logic [2:0]        metric_step;        // offset, then I or Q
  logic [5:0]        fetch_index;
  logic [3:0][1:0]   fifo;
  logic [2:0]        fifo_count;
  logic [3:0]        lookup;             // lookups in flight, by age

  logic              tag1_valid;
  logic              tag1_parity;
  logic              tag1_pop;
  logic              tag2_valid;
  logic              tag2_parity;
  logic              tag2_pop;

  logic [1:0]        current;
  logic              current_valid;
  logic [1:0]        previous;
  logic              previous_valid;

  // Accumulators by position: the near and far sums of the current sample's parity in 0 and 2,
  // those of the other parity in 1 and 3. A sum of 32 terms lies within +-2^15, and only +2^15,
  // from 32 full-scale terms, wraps to -2^15, with the same square.
  logic signed [15:0] acc_i [4];
  logic signed [15:0] acc_q [4];

  // Sign of an index difference, taken at the top bit of the channel's index width (24 - k).
  function automatic logic index_negative(input logic [23:0] difference, input logic [2:0] step);
    return difference[5'd23 - {2'd0, step}];
  endfunction

  // One sum with one term of conj(p) x r: with S = I + Q and D = I - Q, the real term of p is
  // +-S or +-D, and the imaginary term the other of the two.
  function automatic logic signed [15:0] accumulate(input logic signed [15:0] base, input logic [1:0] symbol,
                                                    input logic imaginary, input logic valid,
                                                    input logic signed [10:0] sum, input logic signed [10:0] difference);
    logic               use_sum;
    logic               subtract;
    logic signed [15:0] term;
    use_sum  = (symbol[1] ^ symbol[0]) == imaginary;
    subtract = imaginary ? ~symbol[0] : symbol[1];
    term     = 16'(use_sum ? sum : difference);
    if (!valid) begin
      return base;
    end else if (subtract) begin
      return base - term;
    end
    return base + term;
  endfunction

  // READINESS AND AGE
  // One adder serves both: the age of a pass's first read while that read waits, and otherwise
  // the readiness of each channel in turn (n_w >= s0 + 68, every sample of the passes written,
  // the last at d* + 2 + 62 <= s0 + 67). A
  // request is compared only with a sample written after it, since n_w is not an index of the
  // request's timebase after a reset or a change of rate step.
  logic        age_check;
  logic        check;
  logic [23:0] first_offset;
  logic [23:0] check_margin;
  logic        check_negative;
  logic        overrun_stop;
  logic        ready_next;
  logic        pick;
  logic        take;

  assign age_check = (state == PASS) & (read_count == 7'd0);
  assign check     = age_check ? chan : check_chan;

  // PASSES
  // A pass reads 2 n + 2 samples for n symbols at four offsets. Its first offset counts from the
  // sample of its first symbol.
  // 0 and 1: symbols 3 to 15 at offsets -4 to -1 and 0 to +3, for the search.
  // 2: symbols 3 to 15 at d* - 1 to d* + 2, only for a peak at the window's edge, which lacks a
  //    neighbour.
  // 3: symbols 16 to 31 at d* - 1 to d* + 2, for the half metrics.
  // 4 and 5: symbols 0 to 15 and 16 to 31 at b - 1 to b + 2, for C1 and C2.
  // A previous burst of the channel that ends right before the preamble puts its last symbols
  // into symbols 0 to 2 at the early offsets, and they stay out of the search, so that a weak
  // burst after a loud one is found at its own offset.
  logic       metric_pass;
  logic       second_half;
  logic [6:0] pass_reads;
  logic [6:0] last_pop;
  logic [5:0] fetch_end;

  assign metric_pass = ~pass[2];
  assign second_half = (pass == 3'd3) | (pass == 3'd5);

  always_comb begin
    case (pass)
      3'd0:    first_offset = 24'd2;
      3'd1:    first_offset = 24'd6;
      3'd2:    first_offset = {21'd0, best_offset} + 24'd1;
      3'd3:    first_offset = {21'd0, best_offset} + 24'd27;
      3'd4:    first_offset = 24'(signed'(base)) - 24'd1;
      default: first_offset = 24'(signed'(base)) + 24'd31;
    endcase
    if (second_half) begin
      pass_reads = 7'd34;
      last_pop   = 7'd30;
      fetch_end  = 6'd32;
    end else if (pass == 3'd4) begin
      pass_reads = 7'd34;
      last_pop   = 7'd30;
      fetch_end  = 6'd16;
    end else begin
      pass_reads = 7'd28;
      last_pop   = 7'd24;
      fetch_end  = 6'd16;
    end
  end

  assign check_margin   = age_check ? first_offset + 24'd256 : 24'd68;
  assign check_negative = index_negative((check ? newest1 : newest0) - start_index[check] - check_margin,
                                         check ? step1 : step0);
  assign overrun_stop   = age_check & ~check_negative;
  assign ready_next     = pending[check_chan] & fresh[check_chan] & ~((state != IDLE) & (chan == check_chan))
                          & ~check_negative;

  assign pick = (ready == 2'b11) ? first : ready[1];
  assign take = (state == IDLE) & (ready != 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready      <= '0;
      fresh      <= '0;
      check_chan <= 1'b0;
      first      <= 1'b0;
    end else if (acq_abort) begin
      ready <= '0;
    end else begin
      fresh <= (fresh | written) & ~acq_start;
      if (~age_check) begin
        check_chan        <= ~check_chan;
        ready[check_chan] <= ready_next;
        if (ready_next & ~ready[0] & ~ready[1]) begin
          first <= check_chan;
        end
      end
      if (take) begin
        ready[pick] <= 1'b0;
      end
      for (int c = 0; c < 2; c++) begin
        if (acq_start[c]) begin
          ready[c] <= 1'b0;
        end
      end
    end
  end

  // READ ISSUE
  logic       reads_left;
  logic       needs_pop;
  logic [1:0] pops_pending;
  logic       symbol_ready;
  logic       pass_end;

  assign reads_left   = (read_count != pass_reads);
  assign needs_pop    = ~read_count[0] & (read_count <= last_pop);
  assign pops_pending = {1'b0, tag1_valid & tag1_pop} + {1'b0, tag2_valid & tag2_pop};
  assign symbol_ready = ~needs_pop | (fifo_count > {1'b0, pops_pending});
  assign read         = (state == PASS) & reads_left & symbol_ready & ~overrun_stop;
  assign read_addr    = start_index[chan][7:0] + first_offset[7:0] + {1'b0, read_count};
  assign pass_end     = (state == PASS) & ~reads_left & ~tag1_valid & ~tag2_valid;

  // PREAMBLE LOOKUP
  logic [2:0] in_flight;
  logic       fetch_active;
  logic       lookup_issue;
  logic       push;
  logic       pop;
  logic [1:0] head;

  assign in_flight      = 3'(lookup[0]) + 3'(lookup[1]) + 3'(lookup[2]) + 3'(lookup[3]);
  // The pass after the search is known only once the estimator has d*, so nothing is fetched
  // ahead of it.
  assign fetch_active   = (state != IDLE) & (state != ESTIMATE) & (fetch_index != fetch_end)
                          & ~((pass == 3'd2) & (state != PASS));
  assign lookup_issue   = ~prm_slot & fetch_active & (fifo_count + in_flight < 3'd4);
  assign prm_front_addr = {profile[chan], fetch_index};
  assign push           = lookup[3];
  assign pop            = tag2_valid & tag2_pop;
  assign head           = fifo[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup     <= '0;
      fifo       <= '0;
      fifo_count <= '0;
    end else if (take | acq_abort) begin
      lookup     <= '0;
      fifo_count <= '0;
    end else begin
      lookup <= {lookup[2:0], lookup_issue};
      if (pop) begin
        fifo[0] <= fifo[1];
        fifo[1] <= fifo[2];
        fifo[2] <= fifo[3];
      end
      if (push) begin
        fifo[2'(fifo_count - 3'(pop))] <= prm_lookup;
      end
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  // SAMPLE TERMS
  // Sample i of a pass feeds the accumulator of its parity with p(i/2) and the one two offsets
  // later with p(i/2 - 1).
  logic [19:0]        sample;
  logic               shift;
  logic [1:0]         current_next;
  logic               current_next_valid;
  logic [1:0]         previous_next;
  logic               previous_next_valid;
  logic signed [10:0] sample_sum;
  logic signed [10:0] sample_difference;
  logic [1:0]         far_symbol;
  logic               far_valid;

  assign sample              = chan ? data1 : data0;
  assign shift               = ~tag2_parity;
  assign current_next        = shift ? head : current;
  assign current_next_valid  = shift ? tag2_pop : current_valid;
  assign previous_next       = shift ? current : previous;
  assign previous_next_valid = shift ? current_valid : previous_valid;

  assign sample_sum        = 11'(signed'(sample[19:10])) + 11'(signed'(sample[9:0]));
  assign sample_difference = 11'(signed'(sample[19:10])) - 11'(signed'(sample[9:0]));
  assign far_symbol        = previous_next;
  assign far_valid         = previous_next_valid;

  // TIMING FOR THE SUMS
  // mu is taken to 1/16 sample, and b carries the rounding.
  logic [7:0] rounded;
  logic [3:0] base;
  logic [3:0] fraction;

  assign rounded  = 8'((timing + 12'd8) >> 4);
  assign base     = rounded[7:4];
  assign fraction = rounded[3:0];

  // Weights of the sums at b + 2 down to b - 1 in 1/64, the cubic interpolation at mu over the
  // raised cosine's interpolated peak, so that A reads true at every fraction. The outer two are
  // never positive and the inner two never negative, so only their sizes are kept.
  function automatic logic [3:0][6:0] weight_sizes(input logic [3:0] index);
    case (index)
      4'd0:    return '{7'd0, 7'd0, 7'd64, 7'd0};
      4'd1:    return '{7'd1, 7'd4, 7'd62, 7'd1};
      4'd2:    return '{7'd1, 7'd9, 7'd60, 7'd2};
      4'd3:    return '{7'd2, 7'd13, 7'd57, 7'd3};
      4'd4:    return '{7'd3, 7'd18, 7'd54, 7'd4};
      4'd5:    return '{7'd3, 7'd23, 7'd50, 7'd4};
      4'd6:    return '{7'd4, 7'd28, 7'd46, 7'd4};
      4'd7:    return '{7'd4, 7'd32, 7'd42, 7'd4};
      4'd8:    return '{7'd4, 7'd37, 7'd37, 7'd4};
      4'd9:    return '{7'd4, 7'd42, 7'd32, 7'd4};
      4'd10:   return '{7'd4, 7'd46, 7'd28, 7'd4};
      4'd11:   return '{7'd4, 7'd50, 7'd23, 7'd3};
      4'd12:   return '{7'd4, 7'd54, 7'd18, 7'd3};
      4'd13:   return '{7'd3, 7'd57, 7'd13, 7'd2};
      4'd14:   return '{7'd2, 7'd60, 7'd9, 7'd1};
      4'd15:   return '{7'd1, 7'd62, 7'd4, 7'd1};
      default: return '{7'd0, 7'd0, 7'd64, 7'd0};
    endcase
  endfunction

  // METRIC
  // A squarer on position 0 squares I, parked in its I sum and the top register, then Q, and
  // I^2 + Q^2 goes to the free position 3 (its top bits in the Q sum) as the accumulators move
  // down by one, and from there to the estimator. The sums are cleared after the last metric. The
  // metric keeps the squares over 2^9, so that a burst of one LSB a component (|C| = 26 for the 13
  // symbols of the search) still gives 1, and it saturates only beyond a full-scale burst.
  logic signed [15:0] square_input;
  logic signed [31:0] square;
  logic [21:0]        square_scaled;
  logic [19:0]        square_limited;
  logic [3:0]         square_high;
  logic [20:0]        metric_sum;
  logic [19:0]        metric_limited;

  assign metric_step    = read_count[2:0];
  assign square_input   = metric_step[0] ? acc_q[0] : acc_i[0];
  assign square         = square_input * square_input;
  assign square_scaled  = 22'(unsigned'(square) >> 9);
  assign square_limited = (square_scaled[21:20] != 2'b00) ? 20'hfffff : square_scaled[19:0];
  assign metric_sum     = {1'b0, square_high, unsigned'(acc_i[0])} + {1'b0, square_limited};
  assign metric_limited = metric_sum[20] ? 20'hfffff : metric_sum[19:0];
  assign metric         = {acc_q[3][3:0], unsigned'(acc_i[3])};

  // INTERPOLATION
  // Shift and add by radix-4 digits of the weights, lowest first: each step adds one sum times its
  // digit (0, +-1 or +-2), and each new digit first takes the total down by 4, so that after digit
  // 3 it holds sum(w_k S_k) / 64, each step down rounded down. The outer weights, 4 at most, have
  // no digits 2 and 3. I takes steps 0 to 11 and Q steps 16 to 27, and the last of each puts the
  // saturated total in position 0.
  logic               interpolating;
  logic [3:0]         step;
  logic [1:0]         tap;
  logic [1:0]         digit;
  logic               digit_start;
  logic               quadrature;
  logic               component_end;
  logic [3:0][6:0]    sizes;
  logic [8:0]         size_bits;
  logic [2:0]         digit_bits;
  logic               digit_one;
  logic               digit_two;
  logic               digit_negative;
  logic signed [15:0] tap_sum;
  logic signed [19:0] total;
  logic signed [19:0] total_base;
  logic signed [19:0] total_term;
  logic signed [19:0] total_next;
  logic signed [15:0] interp_value;

  assign interpolating = (state == INTERPOLATE);
  assign step          = read_count[3:0];
  assign quadrature    = read_count[4];
  assign tap           = step[3] ? (step[0] ? 2'd2 : 2'd1) : step[1:0];
  assign digit         = step[3] ? {1'b1, step[1]} : {1'b0, step[2]};
  assign digit_start   = step[3] ? ~step[0] : (step[1:0] == 2'd0);
  assign component_end = (step == 4'd11);
  assign sizes         = weight_sizes(fraction);
  assign tap_sum       = quadrature ? acc_q[tap] : acc_i[tap];

  // Bits 2i + 1, 2i and 2i - 1 of the size give digit i.
  assign size_bits      = {1'b0, sizes[tap], 1'b0};
  assign digit_bits     = size_bits[{1'b0, digit, 1'b0} +: 3];
  assign digit_one      = digit_bits[1] ^ digit_bits[0];
  assign digit_two      = (digit_bits == 3'b011) | (digit_bits == 3'b100);
  assign digit_negative = (digit_bits[2] & ~(digit_bits[1] & digit_bits[0])) ^ ((tap == 2'd0) | (tap == 2'd3));

  always_comb begin
    if (!digit_start) begin
      total_base = total;
    end else if (step == 4'd0) begin
      total_base = '0;
    end else begin
      total_base = total >>> 2;
    end
    if (digit_one) begin
      total_term = 20'(tap_sum);
    end else if (digit_two) begin
      total_term = 20'(tap_sum) <<< 1;
    end else begin
      total_term = '0;
    end
    if (digit_negative) begin
      total_term = -total_term;
    end
  end

  assign total_next   = total_base + total_term;
  assign interp_value = (total_next > 20'sd32767) ? 16'sh7fff
                        : ((total_next < -20'sd32768) ? -16'sh8000 : 16'(total_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else if (interpolating) begin
      total <= total_next;
    end
  end

  assign est_clear = take | acq_abort | overrun_stop;

  assign sum_i     = 17'(acc_i[0]);
  assign sum_q     = 17'(acc_q[0]);
  assign sum_valid = (state == OFFER);

  // ACCUMULATORS
  // A sample adds its near term to position 0 and its far term to position 2, and the parities
  // change places. After an even number of samples position k holds the pass's offset k.
  logic signed [15:0] near_sum_i;
  logic signed [15:0] near_sum_q;
  logic signed [15:0] far_sum_i;
  logic signed [15:0] far_sum_q;

  assign near_sum_i  = accumulate(acc_i[0], current_next, 1'b0, current_next_valid, sample_sum, sample_difference);
  assign near_sum_q  = accumulate(acc_q[0], current_next, 1'b1, current_next_valid, sample_sum, sample_difference);
  assign far_sum_i   = accumulate(acc_i[2], far_symbol, 1'b0, far_valid, sample_sum, sample_difference);
  assign far_sum_q   = accumulate(acc_q[2], far_symbol, 1'b1, far_valid, sample_sum, sample_difference);

  // Each position loads on its own gated clock, in the steps that write it.
  logic        acc_clear;
  logic        metric_shift;
  logic        sample_step;
  logic [4:0]  acc_load;             // I0, Q0, 1, 2, 3
  logic [4:0]  acc_clk;
  logic signed [15:0] acc_i0_next;
  logic signed [15:0] acc_q0_next;
  logic signed [15:0] acc_i1_next;
  logic signed [15:0] acc_q1_next;
  logic signed [15:0] acc_i2_next;
  logic signed [15:0] acc_q2_next;
  logic signed [15:0] acc_i3_next;
  logic signed [15:0] acc_q3_next;

  assign acc_clear    = take | (metric_valid & (state != METRIC)) | ((state == OFFER) & (pass == 3'd5) & sum_taken);
  assign metric_shift = (state == METRIC) & metric_step[0];
  assign sample_step  = (state != METRIC) & tag2_valid;

  assign acc_load[0] = acc_clear | (state == METRIC) | sample_step | (interpolating & component_end & ~quadrature);
  assign acc_load[1] = acc_clear | metric_shift | sample_step | (interpolating & component_end & quadrature);
  assign acc_load[2] = acc_clear | metric_shift | sample_step;
  assign acc_load[3] = acc_clear | metric_shift | sample_step;
  assign acc_load[4] = acc_clear | metric_shift | sample_step;

  always_comb begin
    if (acc_clear) begin
      acc_i0_next = '0;
      acc_q0_next = '0;
      acc_i1_next = '0;
      acc_q1_next = '0;
      acc_i2_next = '0;
      acc_q2_next = '0;
      acc_i3_next = '0;
      acc_q3_next = '0;
    end else if (state == METRIC) begin
      acc_i0_next = metric_step[0] ? acc_i[1] : signed'(square_limited[15:0]);
      acc_q0_next = acc_q[1];
      acc_i1_next = acc_i[2];
      acc_q1_next = acc_q[2];
      acc_i2_next = acc_i[3];
      acc_q2_next = acc_q[3];
      acc_i3_next = signed'(metric_limited[15:0]);
      acc_q3_next = 16'(metric_limited[19:16]);
    end else if (interpolating) begin
      acc_i0_next = interp_value;
      acc_q0_next = interp_value;
      acc_i1_next = acc_i[1];
      acc_q1_next = acc_q[1];
      acc_i2_next = acc_i[2];
      acc_q2_next = acc_q[2];
      acc_i3_next = acc_i[3];
      acc_q3_next = acc_q[3];
    end else begin
      acc_i0_next = acc_i[1];
      acc_q0_next = acc_q[1];
      acc_i1_next = near_sum_i;
      acc_q1_next = near_sum_q;
      acc_i2_next = acc_i[3];
      acc_q2_next = acc_q[3];
      acc_i3_next = far_sum_i;
      acc_q3_next = far_sum_q;
    end
  end

  for (genvar g = 0; g < 5; g++) begin : g_acc_gate
    brx_clk_gate u_gate (
      .clk       (clk),
      .enable    (acc_load[g]),
      .test_mode (test_mode),
      .gated_clk (acc_clk[g])
    );
  end

  logic signed [15:0] acc_i0_q;
  logic signed [15:0] acc_q0_q;
  logic signed [15:0] acc_i1_q;
  logic signed [15:0] acc_q1_q;
  logic signed [15:0] acc_i2_q;
  logic signed [15:0] acc_q2_q;
  logic signed [15:0] acc_i3_q;
  logic signed [15:0] acc_q3_q;

  always_ff @(posedge acc_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      acc_i0_q    <= '0;
      square_high <= '0;
    end else begin
      acc_i0_q    <= acc_i0_next;
      square_high <= square_limited[19:16];
    end
  end

  always_ff @(posedge acc_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      acc_q0_q <= '0;
    end else begin
      acc_q0_q <= acc_q0_next;
    end
  end

  always_ff @(posedge acc_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      acc_i1_q <= '0;
      acc_q1_q <= '0;
    end else begin
      acc_i1_q <= acc_i1_next;
      acc_q1_q <= acc_q1_next;
    end
  end

  always_ff @(posedge acc_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      acc_i2_q <= '0;
      acc_q2_q <= '0;
    end else begin
      acc_i2_q <= acc_i2_next;
      acc_q2_q <= acc_q2_next;
    end
  end

  always_ff @(posedge acc_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      acc_i3_q <= '0;
      acc_q3_q <= '0;
    end else begin
      acc_i3_q <= acc_i3_next;
      acc_q3_q <= acc_q3_next;
    end
  end

  assign acc_i = '{acc_i0_q, acc_i1_q, acc_i2_q, acc_i3_q};
  assign acc_q = '{acc_q0_q, acc_q1_q, acc_q2_q, acc_q3_q};

  // READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid     <= 1'b0;
      tag1_parity    <= 1'b0;
      tag1_pop       <= 1'b0;
      tag2_valid     <= 1'b0;
      tag2_parity    <= 1'b0;
      tag2_pop       <= 1'b0;
      metric_valid   <= 1'b0;
      current        <= '0;
      current_valid  <= 1'b0;
      previous       <= '0;
      previous_valid <= 1'b0;
    end else if (acq_abort) begin
      tag1_valid   <= 1'b0;
      tag2_valid   <= 1'b0;
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= (state == METRIC) & metric_step[0];
      tag1_valid   <= read & read_grant;
      tag1_parity  <= read_count[0];
      tag1_pop     <= needs_pop;
      tag2_valid   <= tag1_valid;
      tag2_parity  <= tag1_parity;
      tag2_pop     <= tag1_pop;
      if (state != PASS) begin
        current_valid  <= 1'b0;
        previous_valid <= 1'b0;
      end else if (tag2_valid) begin
        current        <= current_next;
        current_valid  <= current_next_valid;
        previous       <= previous_next;
        previous_valid <= previous_next_valid;
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      chan        <= 1'b0;
      pass        <= '0;
      read_count  <= '0;
      fetch_index <= '0;
    end else if (acq_abort) begin
      state <= IDLE;
    end else begin
      if (lookup_issue) begin
        fetch_index <= fetch_index + 6'd1;
      end
      if (read & read_grant) begin
        read_count <= read_count + 7'd1;
      end

      case (state)
        IDLE: begin
          if (take) begin
            state       <= PASS;
            chan        <= pick;
            pass        <= '0;
            read_count  <= '0;
            fetch_index <= 6'd3;
          end
        end

        // The next pass is set at the end of one, so that its symbols are fetched meanwhile.
        // Passes 3 and 5 read from symbol 16, pass 4 from symbol 0 and the others from symbol 3.
        PASS: begin
          if (overrun_stop) begin
            state <= IDLE;
          end else if (pass_end) begin
            state       <= metric_pass ? METRIC : INTERPOLATE;
            pass        <= pass + 3'd1;
            read_count  <= '0;
            fetch_index <= ((pass == 3'd2) | (pass == 3'd4)) ? 6'd16 : ((pass == 3'd3) ? 6'd0 : 6'd3);
          end
        end
        METRIC: begin
          read_count <= read_count + 7'd1;
          if (metric_step == 3'd7) begin
            read_count <= '0;
            if (pass == 3'd2) begin
              state <= SETUP;
            end else if (pass == 3'd4) begin
              state <= WAIT_TIMING;
            end else begin
              state <= PASS;
            end
          end
        end

        // The estimator takes the last search metric in the first cycle here, and d* in the
        // next. Only a peak at the window's edge takes pass 2.
        SETUP: begin
          if (!metric_valid) begin
            state <= PASS;
            if ((best_offset != 3'd0) & (best_offset != 3'd7)) begin
              pass        <= 3'd3;
              fetch_index <= 6'd16;
            end
          end
        end

        // The estimator's parabola gives b and mu before the first sum pass.
        WAIT_TIMING: begin
          if (timing_ready) begin
            state <= PASS;
          end
        end
        INTERPOLATE: begin
          read_count <= read_count + 7'd1;
          if (component_end) begin
            read_count <= 7'd16;
            if (quadrature) begin
              read_count <= '0;
              state      <= OFFER;
            end
          end
        end
        OFFER: begin
          if (sum_taken) begin
            state <= (pass == 3'd5) ? PASS : ESTIMATE;
          end
        end
        ESTIMATE: begin
          if (est_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // REQUESTS AND RESULTS
  logic finish;

  assign finish = overrun_stop | ((state == ESTIMATE) & est_done);

  // The start index loads s0 with a request and the position with the result, on a gated clock.
  // Each channel adds the timing to its own index, which keeps the channel select off the adder.
  for (genvar c = 0; c < 2; c++) begin : g_start
    logic        start_clk;
    logic [23:0] start_index_q;
    logic [23:0] acquired_position;

    assign acquired_position = {start_index_q[15:0] + 16'(signed'(timing[11:8])), timing[7:0]};

    brx_clk_gate u_start_gate (
      .clk       (clk),
      .enable    (acq_start[c] | (~acq_abort & finish & (chan == 1'(c)))),
      .test_mode (test_mode),
      .gated_clk (start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        start_index_q <= '0;
      end else if (acq_start[c]) begin
        start_index_q <= acq_s0;
      end else begin
        start_index_q <= acquired_position;
      end
    end

    assign start_index[c] = start_index_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= '0;
      profile     <= '0;
      acq_done    <= '0;
      acq_found   <= 1'b0;
      acq_overrun <= 1'b0;
    end else begin
      acq_done    <= '0;
      acq_found   <= 1'b0;
      acq_overrun <= 1'b0;
      if (acq_abort) begin
        pending <= '0;
      end else if (finish) begin
        pending[chan]     <= 1'b0;
        acq_done[chan]    <= 1'b1;
        acq_found         <= ~overrun_stop & est_found;
        acq_overrun       <= overrun_stop;
      end
      for (int c = 0; c < 2; c++) begin
        if (acq_start[c]) begin
          pending[c] <= 1'b1;
          profile[c] <= acq_profile;
        end
      end
    end
  end

  assign acq_busy  = pending;
  assign position0 = start_index[0];
  assign position1 = start_index[1];

endmodule
