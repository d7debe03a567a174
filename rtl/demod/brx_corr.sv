// Preamble correlator: acquisition requests, search and sum passes over the ring, the timing discriminator and the
// sums at the corrected timing.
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
  output logic signed [16:0] sum_i,             // C2 and then C1 at the corrected timing
  output logic signed [16:0] sum_q,
  output logic signed [7:0]  correction,        // the discriminator's timing correction, 1/256 sample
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
  logic [6:0]        read_count;         // reads of a pass, then steps of its metrics or its products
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
  logic              tag1_last;
  logic              tag2_last;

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

  // One sum with one term of t conj(p) x r: with S = I + Q and D = I - Q, the real term of p is
  // +-S or +-D, and the imaginary term the other of the two. t is 1 outside the discriminator's
  // pass, and there -2 to +2, a shift and a sign.
  function automatic logic signed [15:0] accumulate(input logic signed [15:0] base, input logic [1:0] symbol,
                                                    input logic imaginary, input logic valid,
                                                    input logic signed [2:0] weight,
                                                    input logic signed [10:0] sum, input logic signed [10:0] difference);
    logic               use_sum;
    logic               subtract;
    logic signed [15:0] term;
    use_sum  = (symbol[1] ^ symbol[0]) == imaginary;
    subtract = (imaginary ? ~symbol[0] : symbol[1]) ^ weight[2];
    term     = 16'(use_sum ? sum : difference);
    if ((weight == 3'sd2) || (weight == -3'sd2)) begin
      term = term <<< 1;
    end
    if (!valid || (weight == 3'sd0)) begin
      return base;
    end else if (subtract) begin
      return base - term;
    end
    return base + term;
  endfunction

  // Half the real part of conj(a) b for two pattern symbols: 1 where they are equal, -1 where they
  // are opposite, 0 otherwise.
  function automatic logic signed [1:0] real_product(input logic [1:0] a, input logic [1:0] b);
    logic [1:0] differ;
    differ = a ^ b;
    case (differ)
      2'b00:   return 2'sd1;
      2'b11:   return -2'sd1;
      default: return 2'sd0;
    endcase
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
  // 3: symbols 16 to 31 at b - 1 to b + 2, weighted by t, for the timing discriminator.
  // 4 and 5: symbols 16 to 31 and 3 to 15 at b - 1 to b + 2, for C2 and C1.
  // A previous burst of the channel that ends right before the preamble puts its last symbols
  // into symbols 0 to 2 at the early offsets, and they stay out of every pass, so that a weak
  // burst after a loud one is found and measured at its own timing.
  logic       metric_pass;
  logic       second_half;
  logic       discriminating;
  logic [6:0] pass_reads;
  logic [6:0] last_pop;
  logic [5:0] fetch_end;

  assign metric_pass    = (pass < 3'd3);
  assign second_half    = (pass == 3'd3) | (pass == 3'd4);
  assign discriminating = (pass == 3'd3);

  always_comb begin
    case (pass)
      3'd0:    first_offset = 24'd2;
      3'd1:    first_offset = 24'd6;
      3'd2:    first_offset = {21'd0, best_offset} + 24'd1;
      3'd5:    first_offset = 24'(signed'(base)) + 24'd5;
      default: first_offset = 24'(signed'(base)) + 24'd31;
    endcase
    if (second_half) begin
      pass_reads = 7'd34;
      last_pop   = 7'd30;
      fetch_end  = 6'd32;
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

  // The discriminator's weight of a symbol needs the symbol after it, except for the half's last.
  logic       last_symbol;

  assign reads_left   = (read_count != pass_reads);
  assign needs_pop    = ~read_count[0] & (read_count <= last_pop);
  assign last_symbol  = (read_count == last_pop);
  assign pops_pending = {1'b0, tag1_valid & tag1_pop} + {1'b0, tag2_valid & tag2_pop};
  assign symbol_ready = ~needs_pop
                        | (fifo_count > {1'b0, pops_pending} + {2'b00, discriminating & ~last_symbol});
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
  // later with p(i/2 - 1). In the discriminator's pass each symbol carries its weight t, from the
  // symbols on either side of it within the half.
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
  logic signed [2:0]  weight_current;
  logic signed [2:0]  weight_previous;
  logic signed [2:0]  head_weight;
  logic signed [2:0]  current_weight_next;
  logic signed [2:0]  previous_weight_next;
  logic signed [1:0]  ahead_product;
  logic signed [1:0]  behind_product;

  assign sample              = chan ? data1 : data0;
  assign shift               = ~tag2_parity;
  assign current_next        = shift ? head : current;
  assign current_next_valid  = shift ? tag2_pop : current_valid;
  assign previous_next       = shift ? current : previous;
  assign previous_next_valid = shift ? current_valid : previous_valid;

  assign ahead_product        = tag2_last ? 2'sd0 : real_product(head, fifo[1]);
  assign behind_product       = current_valid ? real_product(current, head) : 2'sd0;
  assign head_weight          = discriminating ? 3'(ahead_product) - 3'(behind_product) : 3'sd1;
  assign current_weight_next  = shift ? head_weight : weight_current;
  assign previous_weight_next = shift ? weight_current : weight_previous;

  assign sample_sum        = 11'(signed'(sample[19:10])) + 11'(signed'(sample[9:0]));
  assign sample_difference = 11'(signed'(sample[19:10])) - 11'(signed'(sample[9:0]));
  assign far_symbol        = previous_next;
  assign far_valid         = previous_next_valid;

  // TIMING FOR THE SUMS
  // mu is taken to 1/16 sample, and b carries the rounding.
  logic [7:0] rounded;
  logic [3:0] base;
  logic [3:0] fraction;

  assign rounded      = 8'((timing + 12'd8) >> 4);
  assign base         = rounded[7:4];
  assign fraction     = rounded[3:0];

  // Weights w_k(mu) of the sums at b - 1 (k = 0) to b + 2, and their slope per sample, in 1/256,
  // for mu in sixteenths; a sixteenth of 16 takes the sum at b + 1 alone. A raised-cosine burst at
  // b + mu gives its own symbol at one and the symbols next to it at zero.
  function automatic logic [3:0][9:0] interpolation_weights(input logic [4:0] index);
    case (index)
      5'd0:   return '{10'sd0, 10'sd0, 10'sd256, 10'sd0};
      5'd1:   return '{-10'sd3, 10'sd14, 10'sd251, -10'sd7};
      5'd2:   return '{-10'sd5, 10'sd30, 10'sd244, -10'sd14};
      5'd3:   return '{-10'sd8, 10'sd47, 10'sd235, -10'sd19};
      5'd4:   return '{-10'sd12, 10'sd65, 10'sd223, -10'sd23};
      5'd5:   return '{-10'sd15, 10'sd85, 10'sd208, -10'sd25};
      5'd6:   return '{-10'sd18, 10'sd106, 10'sd191, -10'sd26};
      5'd7:   return '{-10'sd21, 10'sd128, 10'sd172, -10'sd26};
      5'd8:   return '{-10'sd24, 10'sd150, 10'sd150, -10'sd24};
      5'd9:   return '{-10'sd26, 10'sd172, 10'sd128, -10'sd21};
      5'd10:  return '{-10'sd26, 10'sd191, 10'sd106, -10'sd18};
      5'd11:  return '{-10'sd25, 10'sd208, 10'sd85, -10'sd15};
      5'd12:  return '{-10'sd23, 10'sd223, 10'sd65, -10'sd12};
      5'd13:  return '{-10'sd19, 10'sd235, 10'sd47, -10'sd8};
      5'd14:  return '{-10'sd14, 10'sd244, 10'sd30, -10'sd5};
      5'd15:  return '{-10'sd7, 10'sd251, 10'sd14, -10'sd3};
      5'd16:  return '{10'sd0, 10'sd256, 10'sd0, 10'sd0};
      default: return '{10'sd0, 10'sd0, 10'sd256, 10'sd0};
    endcase
  endfunction

  function automatic logic [3:0][9:0] slope_weights(input logic [4:0] index);
    case (index)
      5'd0:   return '{-10'sd42, 10'sd221, -10'sd59, -10'sd127};
      5'd1:   return '{-10'sd43, 10'sd240, -10'sd93, -10'sd111};
      5'd2:   return '{-10'sd46, 10'sd260, -10'sd130, -10'sd93};
      5'd3:   return '{-10'sd49, 10'sd283, -10'sd169, -10'sd73};
      5'd4:   return '{-10'sd52, 10'sd306, -10'sd212, -10'sd51};
      5'd5:   return '{-10'sd54, 10'sd329, -10'sd255, -10'sd27};
      5'd6:   return '{-10'sd53, 10'sd347, -10'sd295, -10'sd3};
      5'd7:   return '{-10'sd48, 10'sd355, -10'sd328, 10'sd19};
      5'd8:   return '{-10'sd36, 10'sd349, -10'sd349, 10'sd36};
      5'd9:   return '{-10'sd19, 10'sd328, -10'sd355, 10'sd48};
      5'd10:  return '{10'sd3, 10'sd295, -10'sd347, 10'sd53};
      5'd11:  return '{10'sd27, 10'sd255, -10'sd329, 10'sd54};
      5'd12:  return '{10'sd51, 10'sd212, -10'sd306, 10'sd52};
      5'd13:  return '{10'sd73, 10'sd169, -10'sd283, 10'sd49};
      5'd14:  return '{10'sd93, 10'sd130, -10'sd260, 10'sd46};
      5'd15:  return '{10'sd111, 10'sd93, -10'sd240, 10'sd43};
      5'd16:  return '{10'sd127, 10'sd59, -10'sd221, 10'sd42};
      default: return '{10'sd0, 10'sd0, 10'sd0, 10'sd0};
    endcase
  endfunction

  // METRIC
  // The multiplier squares I of position 0 and then its Q, a step apart; I^2 is parked in its I sum
  // and the top register when it comes out, and I^2 + Q^2 goes to the free position 3 (its top
  // bits in the Q sum) as the accumulators move down by one, and from there to the estimator. The
  // next position's I is squared in that same step, from position 1. The sums are cleared after
  // the last metric. The metric keeps the squares over 2^9, so that a burst of one LSB a component
  // (|C| = 26 for the 13 symbols of the search) still gives 1, and it saturates only beyond a
  // full-scale burst.
  logic [3:0]         metric_count;
  logic               metric_park;
  logic               metric_out;
  logic signed [15:0] square_input;
  logic [21:0]        square_scaled;
  logic [19:0]        square_limited;
  logic [3:0]         square_high;
  logic [20:0]        metric_sum;
  logic [19:0]        metric_limited;
  logic signed [31:0] product_q;

  assign metric_count   = read_count[3:0];
  assign metric_park    = (state == METRIC) & metric_count[0];
  assign metric_out     = (state == METRIC) & ~metric_count[0] & (metric_count != 4'd0);
  assign square_input   = metric_count[0] ? acc_q[0] : ((metric_count == 4'd0) ? acc_i[0] : acc_i[1]);
  assign square_scaled  = 22'(unsigned'(product_q) >> 9);
  assign square_limited = (square_scaled[21:20] != 2'b00) ? 20'hfffff : square_scaled[19:0];
  assign metric_sum     = {1'b0, square_high, unsigned'(acc_i[0])} + {1'b0, square_limited};
  assign metric_limited = metric_sum[20] ? 20'hfffff : metric_sum[19:0];
  assign metric         = {acc_q[3][3:0], unsigned'(acc_i[3])};

  // STEPS AFTER A SUM PASS
  // Each step issues one product; the product is registered and added to the total in the next
  // step, which also stores a finished value. After the discriminator's pass, steps 0 to 15 give
  // e = sum w E / 512 and e' = sum w' E / 1024, I and Q, each over four sums. After the pass for
  // C2, steps 0 to 7 give C2 at the first timing (sum w S2 / 256), steps 8 to 11 the projections
  // R' = Re(conj(C2) e') and R = Re(conj(C2) e), step 13 takes |R| and steps 14 to 21 divide it
  // by R' to 1/256. Steps 22 to 25 move the nearest sixteenth's weights along their slope by the
  // distance from it, v = 4 w + floor(d w' / 64) in 1/1024, into the registers of e and e', which
  // are free by then, and steps 27 to 34 give C2 at the corrected timing with them. After the pass
  // for C1, steps 0 to 7 give C1 there.
  logic              interpolating;
  logic              discriminator_job;
  logic              reference_job;
  logic [5:0]        job_step;
  logic              final_job;
  logic [5:0]        final_step;
  logic              final_quadrature;
  logic              moving;
  logic [1:0]        tap;
  logic              quadrature;
  logic              weight_slope;
  logic signed [9:0] weight;
  logic              dividing;
  logic              divide_start;
  logic              job_end;

  assign interpolating     = (state == INTERPOLATE);
  assign discriminator_job = (pass == 3'd4);
  assign reference_job     = (pass == 3'd5);
  assign job_step          = read_count[5:0];
  assign final_job         = ~discriminator_job & (~reference_job | (job_step >= 6'd27));
  assign final_step        = reference_job ? job_step - 6'd27 : job_step;
  assign final_quadrature  = final_step[2];
  assign moving            = reference_job & (job_step >= 6'd22) & (job_step < 6'd26);
  assign dividing          = interpolating & reference_job & (job_step >= 6'd14) & (job_step <= 6'd21);
  assign divide_start      = interpolating & reference_job & (job_step == 6'd13);
  assign job_end           = interpolating & (discriminator_job ? (job_step == 6'd16)
                                              : (final_job & (final_step == 6'd8)));

  // The nearest sixteenth to the corrected timing, from 0 to 16, and the distance from it.
  logic signed [9:0] target;
  logic [4:0]        nearest;
  logic signed [8:0] distance;
  logic signed [7:0] correction_q;

  assign target = 10'({fraction, 4'd0}) + 10'(correction_q);

  always_comb begin
    if (target < 10'sd0) begin
      nearest = 5'd0;
    end else if (target >= 10'sd248) begin
      nearest = 5'd16;
    end else begin
      nearest = 5'(10'(target + 10'sd8) >>> 4);
    end
  end

  assign distance = 9'(target - 10'({1'b0, nearest, 4'd0}));

  always_comb begin
    if (final_job) begin
      tap          = final_step[1:0];
      quadrature   = final_quadrature;
      weight_slope = 1'b0;
    end else if (moving) begin
      tap          = job_step[1:0] - 2'd2;
      quadrature   = tap[0];
      weight_slope = 1'b1;
    end else begin
      tap          = job_step[1:0];
      quadrature   = job_step[2];
      weight_slope = discriminator_job & job_step[3];
    end
  end

  // One lookup serves both: the first timing's row, and the nearest sixteenth's for the moved
  // weights.
  logic [4:0]        row;
  logic signed [9:0] row_weight;
  logic signed [9:0] row_slope;

  assign row        = moving ? nearest : {1'b0, fraction};
  assign row_weight = interpolation_weights(row)[tap];
  assign row_slope  = slope_weights(row)[tap];
  assign weight     = weight_slope ? row_slope : row_weight;

  // Held values of the discriminator, then the moved weights v0 to v3, and of C2 at the first
  // timing.
  logic signed [15:0] e_i;
  logic signed [15:0] e_q;
  logic signed [15:0] slope_i;
  logic signed [15:0] slope_q;
  logic signed [15:0] reference_i;
  logic signed [15:0] reference_q;

  // ISSUE
  // Each product carries what its next step does with it: add to a fresh total or to the last,
  // and which value, if any, it finishes.
  typedef enum logic [2:0] {
    STORE_NONE,
    STORE_E,
    STORE_SLOPE,
    STORE_REFERENCE,
    STORE_DIVISOR,
    STORE_MOVED_LOW,
    STORE_MOVED_HIGH,
    STORE_VALUE
  } store_t;

  logic signed [15:0] mul_a;
  logic signed [15:0] mul_b;
  logic               issue;
  logic               issue_load;
  store_t             issue_store;
  logic               reference_sums;
  logic               projection_step;
  logic [1:0]         projection;

  assign reference_sums  = reference_job & (job_step < 6'd8);
  assign projection_step = reference_job & (job_step >= 6'd8) & (job_step < 6'd12);
  assign projection      = 2'(job_step - 6'd8);

  always_comb begin
    mul_a       = quadrature ? acc_q[tap] : acc_i[tap];
    mul_b       = 16'(weight);
    if (state == METRIC) begin
      mul_a = square_input;
      mul_b = square_input;
    end
    issue       = 1'b0;
    issue_load  = 1'b0;
    issue_store = STORE_NONE;
    if (interpolating) begin
      if (discriminator_job) begin
        issue       = (job_step < 6'd16);
        issue_load  = (job_step[1:0] == 2'd0);
        if (job_step[1:0] == 2'd3) begin
          issue_store = job_step[3] ? STORE_SLOPE : STORE_E;
        end
      end else if (reference_sums) begin
        issue       = 1'b1;
        issue_load  = (job_step[1:0] == 2'd0);
        if (job_step[1:0] == 2'd3) begin
          issue_store = STORE_REFERENCE;
        end
      end else if (projection_step) begin
        mul_a      = projection[0] ? reference_q : reference_i;
        case (projection)
          2'd0:    mul_b = slope_i;
          2'd1:    mul_b = slope_q;
          2'd2:    mul_b = e_i;
          default: mul_b = e_q;
        endcase
        issue      = 1'b1;
        issue_load = ~projection[0];
        if (projection == 2'd1) begin
          issue_store = STORE_DIVISOR;
        end
      end else if (moving) begin
        mul_a       = 16'(distance);
        issue       = 1'b1;
        issue_load  = 1'b1;
        issue_store = tap[1] ? STORE_MOVED_HIGH : STORE_MOVED_LOW;
      end else if (final_job) begin
        case (tap)
          2'd0:    mul_b = e_i;
          2'd1:    mul_b = e_q;
          2'd2:    mul_b = slope_i;
          default: mul_b = slope_q;
        endcase
        issue      = (final_step < 6'd8);
        issue_load = (tap == 2'd0);
        if (tap == 2'd3) begin
          issue_store = STORE_VALUE;
        end
      end
    end
  end

  // ACCUMULATE
  logic               add_q;
  logic               add_load_q;
  store_t             add_store_q;
  logic               add_quadrature_q;
  logic               add_moved_q;
  logic signed [9:0]  add_weight_q;
  logic signed [33:0] total;
  logic signed [33:0] total_next;
  logic signed [34:0] trial;
  logic signed [31:0] divisor;

  // R' waits for the division in the registers of e', which its own products have just used.
  assign divisor = {slope_q, slope_i};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q        <= '0;
      add_q            <= 1'b0;
      add_load_q       <= 1'b0;
      add_store_q      <= STORE_NONE;
      add_quadrature_q <= 1'b0;
      add_moved_q      <= 1'b0;
      add_weight_q     <= '0;
    end else begin
      product_q        <= mul_a * mul_b;
      add_q            <= issue;
      add_load_q       <= issue_load;
      add_store_q      <= issue ? issue_store : STORE_NONE;
      add_quadrature_q <= projection_step ? projection[0] : quadrature;
      add_moved_q      <= moving;
      add_weight_q     <= row_weight;
    end
  end

  // Division of |R| by R' to 1/256: the remainder doubles and takes R' off where it can.
  assign trial = {total, 1'b0} - 35'(divisor);

  always_comb begin
    if (divide_start) begin
      total_next = total[33] ? -total : total;
    end else if (dividing) begin
      total_next = trial[34] ? {total[32:0], 1'b0} : trial[33:0];
    end else if (add_q) begin
      total_next = (add_load_q ? (add_moved_q ? 34'(add_weight_q) <<< 8 : 34'sd0) : total) + 34'(product_q);
    end else begin
      total_next = total;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else if (interpolating) begin
      total <= total_next;
    end
  end

  function automatic logic signed [15:0] saturate16(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'sh7fff;
    end else if (value < -34'sd32768) begin
      return -16'sh8000;
    end
    return 16'(value);
  endfunction

  // A finished value is the total over 2^6 (a moved weight), 2^8 (C2 at the first timing), 2^9 (e)
  // or 2^10 (e' and the sums at the corrected timing), saturated.
  logic signed [15:0] finished;

  always_comb begin
    case (add_store_q)
      STORE_MOVED_LOW,
      STORE_MOVED_HIGH: finished = saturate16(total_next >>> 6);
      STORE_REFERENCE:  finished = saturate16(total_next >>> 8);
      STORE_E:          finished = saturate16(total_next >>> 9);
      default:          finished = saturate16(total_next >>> 10);
    endcase
  end

  // The held values load on gated clocks in their own steps.
  logic [2:0] hold_load;     // e, e', C2
  logic [2:0] hold_clk;
  logic       correction_load;
  logic       correction_clk;

  assign hold_load[0]    = (add_store_q == STORE_E) | (add_store_q == STORE_MOVED_LOW);
  assign hold_load[1]    = (add_store_q == STORE_SLOPE) | (add_store_q == STORE_MOVED_HIGH)
                           | (add_store_q == STORE_DIVISOR);
  assign hold_load[2]    = (add_store_q == STORE_REFERENCE);
  assign correction_load = divide_start | dividing | take;

  for (genvar g = 0; g < 3; g++) begin : g_hold_gate
    brx_clk_gate u_gate (
      .clk       (clk),
      .enable    (hold_load[g]),
      .test_mode (test_mode),
      .gated_clk (hold_clk[g])
    );
  end

  brx_clk_gate u_correction_gate (
    .clk       (clk),
    .enable    (correction_load),
    .test_mode (test_mode),
    .gated_clk (correction_clk)
  );

  always_ff @(posedge hold_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      e_i <= '0;
      e_q <= '0;
    end else if (add_quadrature_q) begin
      e_q <= finished;
    end else begin
      e_i <= finished;
    end
  end

  always_ff @(posedge hold_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      slope_i <= '0;
      slope_q <= '0;
    end else if (add_store_q == STORE_DIVISOR) begin
      {slope_q, slope_i} <= 32'(total_next);
    end else if (add_quadrature_q) begin
      slope_q <= finished;
    end else begin
      slope_i <= finished;
    end
  end

  always_ff @(posedge hold_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      reference_i <= '0;
      reference_q <= '0;
    end else if (add_quadrature_q) begin
      reference_q <= finished;
    end else begin
      reference_i <= finished;
    end
  end

  // The correction: 0 where R' is not positive; |R| of R' or more takes the limit; otherwise the
  // quotient to 1/256 gives 128 |R| / R' rounded half up, at most 127, against the sign of R. A
  // corrected timing within 2/256 of a whole sample takes that sample, so that a burst on the
  // sample grid keeps its own samples exactly despite their rounding.
  logic [6:0] quotient;
  logic       remainder_sign;
  logic       correction_limit;
  logic       no_slope;
  logic [7:0] quotient_last;
  logic [7:0] rounded_size;
  logic [6:0] correction_size;
  logic signed [7:0] raw_correction;
  logic signed [9:0] raw_target;
  logic signed [9:0] to_sample;
  logic signed [9:0] to_next_sample;
  logic signed [7:0] final_correction;

  // The last quotient bit arrives with step 21, so the correction takes it directly there.
  assign quotient_last   = {quotient, ~trial[34]};
  assign rounded_size    = 8'((9'(quotient_last) + 9'd1) >> 1);
  assign correction_size = (correction_limit | rounded_size[7]) ? 7'd127 : rounded_size[6:0];
  assign raw_correction  = no_slope ? 8'sd0 : (remainder_sign ? 8'(correction_size) : -8'(correction_size));
  assign raw_target      = 10'({fraction, 4'd0}) + 10'(raw_correction);
  assign to_sample       = -10'({fraction, 4'd0});
  assign to_next_sample  = 10'sd256 - 10'({fraction, 4'd0});

  always_comb begin
    final_correction = raw_correction;
    if ((raw_target >= -10'sd2) && (raw_target <= 10'sd2) && (to_sample >= -10'sd127)) begin
      final_correction = 8'(to_sample);
    end else if ((raw_target >= 10'sd254) && (raw_target <= 10'sd258) && (to_next_sample <= 10'sd127)) begin
      final_correction = 8'(to_next_sample);
    end
  end

  always_ff @(posedge correction_clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_q     <= '0;
      quotient         <= '0;
      remainder_sign   <= 1'b0;
      correction_limit <= 1'b0;
      no_slope         <= 1'b0;
    end else if (take) begin
      correction_q <= '0;
    end else if (divide_start) begin
      remainder_sign   <= total[33];
      no_slope         <= (divisor <= 32'sd0);
      correction_limit <= ((total[33] ? -total : total) >= 34'(divisor));
      quotient         <= '0;
    end else begin
      quotient <= {quotient[5:0], ~trial[34]};
      if (job_step == 6'd21) begin
        correction_q <= final_correction;
      end
    end
  end

  assign correction = correction_q;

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

  assign near_sum_i = accumulate(acc_i[0], current_next, 1'b0, current_next_valid, current_weight_next,
                                 sample_sum, sample_difference);
  assign near_sum_q = accumulate(acc_q[0], current_next, 1'b1, current_next_valid, current_weight_next,
                                 sample_sum, sample_difference);
  assign far_sum_i  = accumulate(acc_i[2], far_symbol, 1'b0, far_valid, previous_weight_next,
                                 sample_sum, sample_difference);
  assign far_sum_q  = accumulate(acc_q[2], far_symbol, 1'b1, far_valid, previous_weight_next,
                                 sample_sum, sample_difference);

  // Each position loads on its own gated clock, in the steps that write it. A sum at the corrected
  // timing goes to position 0 at the end of its component.
  logic        acc_clear;
  logic        metric_shift;
  logic        sample_step;
  logic        value_end;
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

  assign value_end    = (add_store_q == STORE_VALUE);
  assign acc_clear    = take | (metric_valid & (state != METRIC)) | (interpolating & discriminator_job & job_end)
                        | ((state == OFFER) & (pass == 3'd5) & sum_taken);
  assign metric_shift = metric_out;
  assign sample_step  = (state != METRIC) & tag2_valid;

  assign acc_load[0] = acc_clear | metric_park | metric_out | sample_step | (value_end & ~add_quadrature_q);
  assign acc_load[1] = acc_clear | metric_shift | sample_step | (value_end & add_quadrature_q);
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
      acc_i0_next = metric_out ? acc_i[1] : signed'(square_limited[15:0]);
      acc_q0_next = acc_q[1];
      acc_i1_next = acc_i[2];
      acc_q1_next = acc_q[2];
      acc_i2_next = acc_i[3];
      acc_q2_next = acc_q[3];
      acc_i3_next = signed'(metric_limited[15:0]);
      acc_q3_next = 16'(metric_limited[19:16]);
    end else if (interpolating) begin
      acc_i0_next = finished;
      acc_q0_next = finished;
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
      tag1_valid      <= 1'b0;
      tag1_parity     <= 1'b0;
      tag1_pop        <= 1'b0;
      tag1_last       <= 1'b0;
      tag2_valid      <= 1'b0;
      tag2_parity     <= 1'b0;
      tag2_pop        <= 1'b0;
      tag2_last       <= 1'b0;
      metric_valid    <= 1'b0;
      current         <= '0;
      current_valid   <= 1'b0;
      previous        <= '0;
      previous_valid  <= 1'b0;
      weight_current  <= '0;
      weight_previous <= '0;
    end else if (acq_abort) begin
      tag1_valid   <= 1'b0;
      tag2_valid   <= 1'b0;
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= metric_out;
      tag1_valid   <= read & read_grant;
      tag1_parity  <= read_count[0];
      tag1_pop     <= needs_pop;
      tag1_last    <= last_symbol;
      tag2_valid   <= tag1_valid;
      tag2_parity  <= tag1_parity;
      tag2_pop     <= tag1_pop;
      tag2_last    <= tag1_last;
      if (state != PASS) begin
        current_valid  <= 1'b0;
        previous_valid <= 1'b0;
      end else if (tag2_valid) begin
        current         <= current_next;
        current_valid   <= current_next_valid;
        previous        <= previous_next;
        previous_valid  <= previous_next_valid;
        weight_current  <= current_weight_next;
        weight_previous <= previous_weight_next;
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
        // Passes 3 and 4 read from symbol 16 and the others from symbol 3.
        PASS: begin
          if (overrun_stop) begin
            state <= IDLE;
          end else if (pass_end) begin
            state       <= metric_pass ? METRIC : INTERPOLATE;
            pass        <= pass + 3'd1;
            read_count  <= '0;
            fetch_index <= ((pass == 3'd2) | (pass == 3'd3)) ? 6'd16 : 6'd3;
          end
        end
        METRIC: begin
          read_count <= read_count + 7'd1;
          if (metric_count == 4'd8) begin
            read_count <= '0;
            if (pass == 3'd2) begin
              state <= SETUP;
            end else if (pass == 3'd3) begin
              state <= WAIT_TIMING;
            end else begin
              state <= PASS;
            end
          end
        end

        // The estimator takes the last search metric in the first cycle here, and d* in the
        // next. Only a peak at the window's edge takes pass 2; otherwise the parabola follows at
        // once.
        SETUP: begin
          if (!metric_valid) begin
            state <= PASS;
            if ((best_offset != 3'd0) & (best_offset != 3'd7)) begin
              state       <= WAIT_TIMING;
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
          if (job_end) begin
            read_count <= '0;
            state      <= discriminator_job ? PASS : OFFER;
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
