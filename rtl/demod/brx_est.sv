// Acquisition estimator: peak search, parabola, CORDIC angles and magnitude, gain division and the acquired estimates.
module brx_est (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               clear,
  input  logic               chan,
  input  logic               metric_valid,
  input  logic [19:0]        metric,
  output logic [2:0]         best_offset,       // d* + 4
  output logic               timing_ready,
  input  logic               sum_valid,
  output logic               sum_taken,
  input  logic signed [16:0] sum_i,             // C2 and then C1 at the corrected timing
  input  logic signed [16:0] sum_q,
  input  logic signed [7:0]  correction,        // the correlator's timing correction, 1/256 sample
  input  logic [15:0]        detect_threshold,

  output logic               done,
  output logic               found,
  output logic [15:0]        amplitude,         // 1/16 input LSB

  output logic [11:0]        timing,            // d* + mu_t, then the corrected timing, 1/256 sample
  output logic [11:0]        gain_mant0,
  output logic [11:0]        gain_mant1,
  output logic [3:0]         gain_shift0,
  output logic [3:0]         gain_shift1,
  output logic [15:0]        phase0,            // 2^-16 cycle
  output logic [15:0]        phase1,
  output logic [15:0]        freq0,             // 2^-20 cycle per symbol
  output logic [15:0]        freq1
);

  // K = 512 / A as a mantissa over 2^shift: the mantissa is this dividend over |C| normalized to
  // [2^19, 2^20), and it holds the derotator's scale (6 y, sine amplitude 1023 over 4096) and the
  // CORDIC gain.
  localparam logic [30:0] GAIN_DIVIDEND     = 31'd1668700166;
  localparam logic [11:0] GAIN_DIVIDEND_LOW = GAIN_DIVIDEND[11:0];

  typedef enum logic [4:0] {
    TRACK,
    REFINE,
    SPREAD_LEFT,
    SPREAD_RIGHT,
    PARABOLA_SETUP,
    PARABOLA,
    PARABOLA_END,
    CORDIC_INIT,
    CORDIC_STEP,
    CORDIC_END,
    FREQUENCY,
    PHASE_HALF,
    PHASE,
    NORMALIZE,
    SCALE,
    AMPLITUDE,
    DIVIDE
  } state_t;

  state_t state;

  // Working registers: the best metric in the search and its neighbours; x, y and z of the
  // CORDIC; the divisor in work1 and the remainder in work2 of both divisions, the parabola's
  // quotient, angle(C2) and then the angle difference in work3, 16 f in work1, and last the
  // amplitude. C2's CORDIC x waits in its own register through C1's run.
  logic [19:0] work0;
  logic [21:0] work1;
  logic [19:0] work2;
  logic [19:0] work3;
  logic [19:0] magnitude;

  logic [4:0]  count;
  logic        run;
  logic        right_pending;
  logic        edge_peak;
  logic        negative;
  logic        above;

  logic [1:0][11:0] gain_mant;
  logic [1:0][3:0]  gain_shift;
  logic [1:0][15:0] phase;
  logic [1:0][15:0] freq;

  // atan(2^-i) in 2^-20 cycle
  function automatic logic [19:0] arctangent(input logic [4:0] iteration);
    case (iteration)
      5'd0:    return 20'd131072;
      5'd1:    return 20'd77376;
      5'd2:    return 20'd40884;
      5'd3:    return 20'd20753;
      5'd4:    return 20'd10417;
      5'd5:    return 20'd5213;
      5'd6:    return 20'd2607;
      5'd7:    return 20'd1304;
      5'd8:    return 20'd652;
      5'd9:    return 20'd326;
      5'd10:   return 20'd163;
      5'd11:   return 20'd81;
      5'd12:   return 20'd41;
      5'd13:   return 20'd20;
      5'd14:   return 20'd10;
      5'd15:   return 20'd5;
      5'd16:   return 20'd3;
      5'd17:   return 20'd1;
      default: return 20'd0;
    endcase
  endfunction

  // CORDIC INPUT
  // Turned into the right half plane, with three guard bits: |C| <= 2^15 sqrt 2 keeps x below 2^20.
  logic signed [16:0] input_i;
  logic signed [16:0] input_q;
  logic               flip;
  logic signed [16:0] turned_i;
  logic signed [16:0] turned_q;

  assign input_i = sum_i;
  assign input_q = sum_q;

  assign flip     = input_i[16];
  assign turned_i = flip ? -input_i : input_i;
  assign turned_q = flip ? -input_q : input_q;

  // CORDIC STEP
  // work1 holds y 2^k in step k, within +-2^21: y is then exact, takes no shift, and the next one
  // is 2 (y 2^k -+ x). x takes y 2^k >> 2k, nothing past step 10.
  logic [19:0] y_shifted;
  logic        rotate_down;
  logic [19:0] x_scaled;

  assign y_shifted   = (count > 5'd10) ? {20{work1[21]}} : 20'(signed'(work1) >>> {count, 1'b0});
  assign rotate_down = ~work1[21];

  // x / 8 and x / 64 for the scaling, x / 32 for the amplitude
  always_comb begin
    case (count[1:0])
      2'd3:    x_scaled = work0 >> 3;
      2'd2:    x_scaled = work0 >> 6;
      default: x_scaled = work0 >> 5;
    endcase
  end

  // X AND Y ADDERS
  // One adder on work0: the spreads from the best metric, the CORDIC's x
  // and the scaling; one on work1: the parabola's divisor and the CORDIC's y.
  logic [19:0] x_operand;
  logic        x_subtract;
  logic [20:0] x_wide;
  logic [19:0] x_sum;
  logic        x_borrow;
  logic [21:0] y_operand;
  logic        y_subtract;
  logic [21:0] y_sum;
  logic [3:0]  frequency_shift;

  // 16 f = delta (1 + 2^-4 + 2^-5 + 2^-7 + 2^-9), f = delta / 14.5 to within 0.01%.
  always_comb begin
    case (count[1:0])
      2'd0:    frequency_shift = 4'd4;
      2'd1:    frequency_shift = 4'd5;
      2'd2:    frequency_shift = 4'd7;
      default: frequency_shift = 4'd9;
    endcase
  end

  always_comb begin
    if (state == SPREAD_LEFT) begin
      x_operand  = work1[19:0];
      x_subtract = 1'b1;
    end else if (state == SPREAD_RIGHT) begin
      x_operand  = work2;
      x_subtract = 1'b1;
    end else if (state == CORDIC_STEP) begin
      x_operand  = y_shifted;
      x_subtract = ~rotate_down;
    end else begin
      x_operand  = x_scaled;
      x_subtract = 1'b1;
    end
    if (state == CORDIC_STEP) begin
      y_operand  = {2'b00, work0};
      y_subtract = rotate_down;
    end else if (state == FREQUENCY) begin
      y_operand  = 22'(signed'(work3)) >>> frequency_shift;
      y_subtract = 1'b0;
    end else begin
      y_operand  = {2'b00, work2};
      y_subtract = 1'b0;
    end
  end

  assign x_wide   = x_subtract ? {1'b0, work0} - {1'b0, x_operand} : {1'b0, work0} + {1'b0, x_operand};
  assign x_sum    = x_wide[19:0];
  assign x_borrow = x_wide[20];
  assign y_sum = y_subtract ? work1 - y_operand : work1 + y_operand;

  // Z ADDER
  // One adder on work2: the angle steps, the angle differences and the phase, and the division
  // step. Both divisions are non-restoring: the remainder, whose sign waits in its own register,
  // is shifted up by one with the dividend's next bit, and the divisor is subtracted from a
  // remainder of 0 or more and added to a negative one; the quotient bit is 1 where the new
  // remainder is 0 or more. The remainder lies within +-2^20, so 21 bits carry the step. The parabola's divisor is 2 (2 best - left - right), so that its first
  // bit is mu_t >= 1/2.
  logic        divide;
  logic        dividend_bit;
  logic [19:0] angle_step;
  logic        remainder_negative;
  logic [20:0] trial;
  logic [20:0] z_operand;
  logic        z_subtract;
  logic [20:0] z_sum;
  logic        fits;

  assign divide       = (state == PARABOLA) | (state == DIVIDE);
  assign dividend_bit = (state == DIVIDE) & GAIN_DIVIDEND_LOW[4'd11 - count[3:0]];
  assign trial        = divide ? {work2, dividend_bit} : 21'(signed'(work2));

  always_comb begin
    if (divide) begin
      z_operand  = {1'b0, work1[19:0]};
      z_subtract = ~remainder_negative;
    end else if (state == CORDIC_STEP) begin
      z_operand  = {1'b0, angle_step};
      z_subtract = ~rotate_down;
    end else if (state == PHASE) begin
      z_operand  = 21'(signed'(work1) >>> 4);
      z_subtract = 1'b1;
    end else if (state == PHASE_HALF) begin
      z_operand  = 21'(signed'(work1) >>> 1);
      z_subtract = 1'b1;
    end else begin
      z_operand  = 21'(signed'(work3));
      z_subtract = 1'b1;
    end
  end

  assign z_sum = z_subtract ? trial - z_operand : trial + z_operand;

  // The angle of the next micro-rotation is looked up a cycle ahead, which keeps the table off the
  // adder's paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_step <= '0;
    end else begin
      angle_step <= arctangent((state == CORDIC_STEP) ? count + 5'd1 : 5'd0);
    end
  end
  assign fits  = ~z_sum[20];

  // PARABOLA CORRECTION
  // The parabola through |C|^2 at whole offsets reads a raised-cosine peak up to 0.07 sample
  // short of its fraction. Its quotient is mapped back through the pulse's own curve, 17 points
  // over 0 to 1/2 sample with straight lines between them. A quotient of 6/256 or less is taken
  // as 0: the preamble's neighbours, silence before it and symbols after it, and the metric's
  // rounding tilt a whole-sample peak by that much, and such a burst is then taken at its own
  // samples.
  function automatic logic [7:0] parabola_point(input logic [4:0] index);
    case (index)
      5'd0:  return 8'd0;
      5'd1:  return 8'd12;
      5'd2:  return 8'd24;
      5'd3:  return 8'd35;
      5'd4:  return 8'd46;
      5'd5:  return 8'd56;
      5'd6:  return 8'd66;
      5'd7:  return 8'd74;
      5'd8:  return 8'd83;
      5'd9:  return 8'd90;
      5'd10: return 8'd97;
      5'd11: return 8'd103;
      5'd12: return 8'd109;
      5'd13: return 8'd114;
      5'd14: return 8'd119;
      5'd15: return 8'd124;
      5'd16: return 8'd128;
      default: return 8'd128;
    endcase
  endfunction

  logic [7:0] fraction_low;
  logic [7:0] fraction_high;
  logic [7:0] fraction_step;
  logic [7:0] fraction;

  assign fraction_low  = parabola_point(work3[7:3]);
  assign fraction_high = parabola_point(work3[7:3] + 5'd1);
  assign fraction_step = 8'((11'(fraction_high - fraction_low) * 11'(work3[2:0])) >> 3);
  assign fraction      = (work3[7:0] <= 8'd6) ? 8'd0 : fraction_low + fraction_step;

  assign edge_peak = (best_offset == 3'd0) | (best_offset == 3'd7);

  // SPREADS
  // A peak metric of 2^18 or more takes both spreads down by four, so that the parabola's divisor
  // stays within the divider's 20 bits. The quotient is a ratio and keeps its value.
  logic        spread_scaled;
  logic [19:0] spread;

  assign spread_scaled = work0[19] | work0[18];
  assign spread        = spread_scaled ? (x_sum >> 2) : x_sum;

  // The first timing rounded to 1/16 sample, as the correlator takes it for its sums.
  logic [7:0] rounded_timing;

  assign rounded_timing = 8'((timing + 12'd8) >> 4);

  // GAIN AND AMPLITUDE
  // x = 8 G |C| is shifted up until its top bit is set; the gain shift is 12 less that shift,
  // never below zero (|C| < 19). Two steps of x - x / 8 and x - x / 64 bring x / 32 within 0.4%
  // of A in 1/16 LSB.
  logic [3:0] gain_exponent;

  assign gain_exponent = (count > 5'd12) ? 4'd0 : 4'(5'd12 - count);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      right_pending      <= 1'b0;
      state              <= TRACK;
      work0              <= '0;
      work1              <= '0;
      work2              <= '0;
      work3              <= '0;
      magnitude          <= '0;
      count              <= '0;
      run                <= '0;
      best_offset        <= '0;
      negative           <= 1'b0;
      above              <= 1'b0;
      remainder_negative <= 1'b0;
      done               <= 1'b0;
      found              <= 1'b0;
      timing             <= '0;
    end else if (clear) begin
      right_pending <= 1'b0;
      state         <= TRACK;
      count         <= '0;
      done          <= 1'b0;
      found         <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        TRACK: begin
          if (metric_valid) begin
            if ((count == 5'd0) | (metric > work0)) begin
              work0         <= metric;
              work1         <= {2'b00, work3};
              best_offset   <= count[2:0];
              right_pending <= 1'b1;
            end else if (right_pending) begin
              work2         <= metric;
              right_pending <= 1'b0;
            end
            work3 <= metric;
            count <= count + 5'd1;
            if (count == 5'd7) begin
              state <= REFINE;
            end
          end
        end

        // The search's metrics are those of symbols 3 to 15, and the parabola runs through d* and
        // its neighbours. A peak at the window's edge takes them from the edge pass at d* - 1 to
        // d* + 2 into work1, work0 and work2; the pass's fourth, at d* + 2, is not kept.
        REFINE: begin
          if (!edge_peak) begin
            state <= SPREAD_LEFT;
          end else if (metric_valid) begin
            case (count[1:0])
              2'd0:    work1 <= {2'b00, metric};
              2'd1:    work0 <= metric;
              2'd2:    work2 <= metric;
              default: ;
            endcase
            count <= count + 5'd1;
            if (count == 5'd11) begin
              state <= SPREAD_LEFT;
            end
          end
        end

        // mu_t = (right - left) / (2 (2 best - left - right)), in 1/256 sample, from the spreads
        // best - left and best - right. A neighbour above d* puts the peak half a sample its way,
        // which the borrow of either spread shows.
        SPREAD_LEFT: begin
          work1    <= {2'b00, spread};
          negative <= ~(work2 > work1[19:0]);
          above    <= x_borrow;
          state    <= SPREAD_RIGHT;
        end
        SPREAD_RIGHT: begin
          work2 <= spread;
          if (above | x_borrow) begin
            timing <= {1'b0, best_offset, 8'd0} - 12'd1024 + (negative ? -12'd128 : 12'd128);
            run    <= 1'b0;
            state  <= CORDIC_INIT;
          end else begin
            state <= PARABOLA_SETUP;
          end
        end
        PARABOLA_SETUP: begin
          work1              <= y_sum << 1;
          work2              <= negative ? work2 - work1[19:0] : work1[19:0] - work2;
          remainder_negative <= 1'b0;
          work3              <= '0;
          count              <= '0;
          state              <= PARABOLA;
        end
        PARABOLA: begin
          work2              <= z_sum[19:0];
          remainder_negative <= z_sum[20];
          work3              <= {work3[18:0], fits};
          count <= count + 5'd1;
          if (count == 5'd7) begin
            state <= PARABOLA_END;
          end
        end
        PARABOLA_END: begin
          timing <= {1'b0, best_offset, 8'd0} - 12'd1024
                    + (negative ? -{4'd0, fraction} : {4'd0, fraction});
          run          <= 1'b0;
          state        <= CORDIC_INIT;
        end

        // Vectoring: 18 micro-rotations take y to zero, z gathers the angle. C2 is turned while
        // the correlator sums C1, whose sums take the corrected timing; the estimator's timing
        // takes the correction when C1 arrives. The angles start at 19 and 12, so that the
        // frequency and the phase keep a rounding of about 8.
        CORDIC_INIT: begin
          if (sum_valid) begin
            work0 <= 20'(unsigned'(turned_i)) << 3;
            work1 <= 22'(turned_q) << 3;
            work2 <= {flip, 14'd0, run ? 5'd12 : 5'd19};
            count <= '0;
            state <= CORDIC_STEP;
            if (run) begin
              timing <= {rounded_timing, 4'd0} + 12'(signed'(correction));
            end
          end
        end
        CORDIC_STEP: begin
          work0 <= x_sum;
          work1 <= y_sum << 1;
          work2 <= z_sum[19:0];
          count <= count + 5'd1;
          if (count == 5'd17) begin
            state <= CORDIC_END;
          end
        end

        // delta = angle(C2) - angle(C1); 16 f = delta x 16 / 14.5 in work1 over four steps, and
        // the phase at symbol 0 is angle(C1) - 9 f = angle(C1) - 16 f / 2 - 16 f / 16. The
        // amplitude takes 2 |C2| for |C|.
        CORDIC_END: begin
          run <= 1'b1;
          case (run)
            1'b0: begin
              work3     <= work2;
              magnitude <= work0;
              state     <= CORDIC_INIT;
            end
            default: begin
              work3 <= 20'(work3 - work2);
              work1 <= 22'(signed'(20'(work3 - work2)));
              count <= '0;
              state <= FREQUENCY;
            end
          endcase
        end
        FREQUENCY: begin
          work1 <= y_sum;
          count <= count + 5'd1;
          if (count == 5'd3) begin
            state <= PHASE_HALF;
          end
        end
        PHASE_HALF: begin
          work2 <= z_sum[19:0];
          state <= PHASE;
        end
        PHASE: begin
          work0 <= {magnitude[18:0], 1'b0};
          work1 <= {1'b0, magnitude, 1'b0};
          count <= '0;
          state <= NORMALIZE;
        end

        NORMALIZE: begin
          if (work1[19] | (count == 5'd19)) begin
            count <= 5'd3;
            state <= SCALE;
          end else begin
            work1 <= {2'b00, work1[18:0], 1'b0};
            count <= count + 5'd1;
          end
        end
        SCALE: begin
          work0 <= x_sum;
          count <= 5'd6;
          if (count == 5'd6) begin
            count <= 5'd5;
            state <= AMPLITUDE;
          end
        end
        AMPLITUDE: begin
          work3              <= x_scaled;
          work2              <= 20'(GAIN_DIVIDEND >> 12);
          remainder_negative <= 1'b0;
          count              <= '0;
          if (x_scaled[15:0] >= detect_threshold) begin
            found <= 1'b1;
            state <= DIVIDE;
          end else begin
            done  <= 1'b1;
            state <= TRACK;
          end
        end
        DIVIDE: begin
          work2              <= z_sum[19:0];
          remainder_negative <= z_sum[20];
          count              <= count + 5'd1;
          if (count == 5'd11) begin
            done  <= 1'b1;
            state <= TRACK;
          end
        end

        default: begin
          state <= TRACK;
        end
      endcase
    end
  end

  // The correlator starts its sum passes once the timing is set, and hands each sum over in the
  // cycle in which a rotation starts.
  assign timing_ready = (state == CORDIC_INIT) & ~run;
  assign sum_taken    = (state == CORDIC_INIT) & sum_valid;

  // RESULTS
  // Each channel's results load on gated clocks, so that they hold without a multiplexer. The
  // frequency and the phase load together, from 16 f in work1, saturated, and the phase step's
  // sum.
  logic [1:0]  angles_load;
  logic [1:0]  shift_load;
  logic [1:0]  mant_load;
  logic [15:0] frequency_limited;

  assign frequency_limited = (signed'(work1[21:4]) > 18'sd32767) ? 16'h7fff
                             : ((signed'(work1[21:4]) < -18'sd32768) ? 16'h8000 : work1[19:4]);

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      angles_load[c] = ~clear & (chan == 1'(c)) & (state == PHASE);
      shift_load[c]  = ~clear & (chan == 1'(c)) & (state == NORMALIZE) & (work1[19] | (count == 5'd19));
      mant_load[c]   = ~clear & (chan == 1'(c)) & (state == DIVIDE);
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_results
    logic angles_clk;
    logic shift_clk;
    logic mant_clk;

    brx_clk_gate u_angles_gate (
      .clk       (clk),
      .enable    (angles_load[c]),
      .test_mode (test_mode),
      .gated_clk (angles_clk)
    );

    brx_clk_gate u_shift_gate (
      .clk       (clk),
      .enable    (shift_load[c]),
      .test_mode (test_mode),
      .gated_clk (shift_clk)
    );

    brx_clk_gate u_mant_gate (
      .clk       (clk),
      .enable    (mant_load[c]),
      .test_mode (test_mode),
      .gated_clk (mant_clk)
    );

    logic [15:0] freq_q;
    logic [15:0] phase_q;
    logic [3:0]  gain_shift_q;
    logic [11:0] gain_mant_q;

    always_ff @(posedge angles_clk or negedge rst_n) begin
      if (!rst_n) begin
        freq_q  <= '0;
        phase_q <= '0;
      end else begin
        freq_q  <= frequency_limited;
        phase_q <= z_sum[19:4];
      end
    end

    always_ff @(posedge shift_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_shift_q <= '0;
      end else begin
        gain_shift_q <= gain_exponent;
      end
    end

    always_ff @(posedge mant_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_mant_q <= '0;
      end else begin
        gain_mant_q <= {gain_mant_q[10:0], fits};
      end
    end

    assign freq[c]       = freq_q;
    assign phase[c]      = phase_q;
    assign gain_shift[c] = gain_shift_q;
    assign gain_mant[c]  = gain_mant_q;
  end

  assign amplitude   = work3[15:0];
  assign gain_mant0  = gain_mant[0];
  assign gain_mant1  = gain_mant[1];
  assign gain_shift0 = gain_shift[0];
  assign gain_shift1 = gain_shift[1];
  assign phase0      = phase[0];
  assign phase1      = phase[1];
  assign freq0       = freq[0];
  assign freq1       = freq[1];

endmodule
