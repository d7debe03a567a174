// Acquisition estimator: peak search, parabola, CORDIC angles and magnitude, gain division and the acquired estimates.
module brx_est (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               clear,
  input  logic               chan,
  input  logic               metric_valid,
  input  logic [17:0]        metric,
  output logic [2:0]         best_offset,       // d* + 4
  input  logic               half1_valid,
  input  logic               halves_valid,
  input  logic signed [15:0] half1_i,
  input  logic signed [15:0] half1_q,
  input  logic signed [15:0] half2_i,
  input  logic signed [15:0] half2_q,
  input  logic signed [15:0] whole_i,
  input  logic signed [15:0] whole_q,
  input  logic [15:0]        detect_threshold,

  output logic               done,
  output logic               found,
  output logic [15:0]        amplitude,         // 1/16 input LSB

  output logic [11:0]        timing,            // d* + mu_t, 1/256 sample, of the last acquisition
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

  typedef enum logic [3:0] {
    TRACK,
    SPREAD_LEFT,
    SPREAD_RIGHT,
    PARABOLA_SETUP,
    PARABOLA,
    PARABOLA_END,
    CORDIC_INIT,
    CORDIC_STEP,
    CORDIC_END,
    PHASE,
    NORMALIZE,
    SCALE,
    AMPLITUDE,
    DIVIDE
  } state_t;

  state_t state;

  // Working registers: best, left, right and previous metric in the search; x, y and z of the
  // CORDIC; the divisor in work1 and the remainder in work2 of both divisions, the parabola's
  // quotient, angle(C1) and then the frequency in work3, and last the amplitude.
  logic [19:0] work0;
  logic [21:0] work1;
  logic [19:0] work2;
  logic [19:0] work3;

  logic [4:0]  count;
  logic [1:0]  run;
  logic        right_pending;
  logic        negative;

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

  always_comb begin
    case (run)
      2'd0: begin
        input_i = 17'(half1_i);
        input_q = 17'(half1_q);
      end
      2'd1: begin
        input_i = 17'(half2_i);
        input_q = 17'(half2_q);
      end
      default: begin
        input_i = 17'(whole_i);
        input_q = 17'(whole_q);
      end
    endcase
  end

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
  // One adder on work0: the search's comparison, the spreads from the best metric, the CORDIC's x
  // and the scaling; one on work1: the parabola's divisor and the CORDIC's y.
  logic [19:0] x_operand;
  logic        x_subtract;
  logic [19:0] x_sum;
  logic [21:0] y_operand;
  logic        y_subtract;
  logic [21:0] y_sum;

  always_comb begin
    if (state == TRACK) begin
      x_operand  = {2'd0, metric};
      x_subtract = 1'b1;
    end else if (state == SPREAD_LEFT) begin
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
    end else begin
      y_operand  = {2'b00, work2};
      y_subtract = 1'b0;
    end
  end

  assign x_sum = x_subtract ? work0 - x_operand : work0 + x_operand;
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
      z_operand  = {1'b0, arctangent(count)};
      z_subtract = ~rotate_down;
    end else if (state == PHASE) begin
      z_operand  = 21'(signed'(work3) >>> 5);
      z_subtract = 1'b0;
    end else begin
      z_operand  = 21'(signed'(work3));
      z_subtract = 1'b1;
    end
  end

  assign z_sum = z_subtract ? trial - z_operand : trial + z_operand;
  assign fits  = ~z_sum[20];

  // GAIN AND AMPLITUDE
  // x = 8 G |C| is shifted up until its top bit is set; the gain shift is 12 less that shift,
  // never below zero (|C| < 19). Two steps of x - x / 8 and x - x / 64 bring x / 32 within 0.4%
  // of A in 1/16 LSB.
  logic [3:0] gain_exponent;

  assign gain_exponent = (count > 5'd12) ? 4'd0 : 4'(5'd12 - count);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= TRACK;
      work0              <= '0;
      work1              <= '0;
      work2              <= '0;
      work3              <= '0;
      count              <= '0;
      run                <= '0;
      best_offset        <= '0;
      right_pending      <= 1'b0;
      negative           <= 1'b0;
      remainder_negative <= 1'b0;
      done               <= 1'b0;
      found              <= 1'b0;
      timing             <= '0;
      gain_mant          <= '0;
      gain_shift         <= '0;
      phase              <= '0;
      freq               <= '0;
    end else if (clear) begin
      state         <= TRACK;
      count         <= '0;
      right_pending <= 1'b0;
      done          <= 1'b0;
      found         <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        TRACK: begin
          if (metric_valid) begin
            if ((count == 5'd0) | x_sum[19]) begin
              work0         <= {2'd0, metric};
              work1         <= {2'b00, work3};
              best_offset   <= count[2:0];
              right_pending <= 1'b1;
            end else if (right_pending) begin
              work2         <= {2'd0, metric};
              right_pending <= 1'b0;
            end
            work3 <= {2'd0, metric};
            count <= count + 5'd1;
            if (count == 5'd7) begin
              state <= SPREAD_LEFT;
            end
          end
        end

        // mu_t = (right - left) / (2 (2 best - left - right)), in 1/256 sample, from the spreads
        // best - left and best - right.
        SPREAD_LEFT: begin
          if ((best_offset == 3'd0) | (best_offset == 3'd7)) begin
            timing <= {1'b0, best_offset, 8'd0} - 12'd1024;
            run    <= 2'd0;
            state  <= CORDIC_INIT;
          end else begin
            work1    <= {2'b00, x_sum};
            negative <= work2 < work1[19:0];
            state    <= SPREAD_RIGHT;
          end
        end
        SPREAD_RIGHT: begin
          work2 <= x_sum;
          state <= PARABOLA_SETUP;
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
                    + (negative ? -{4'd0, work3[7:0]} : {4'd0, work3[7:0]});
          run          <= 2'd0;
          state        <= CORDIC_INIT;
        end

        // Vectoring: 18 micro-rotations take y to zero, z gathers the angle. C1 is turned while
        // the half-sum pass still gathers C2. The angle of C2 starts at the frequency's rounding,
        // 8, and that of C at twice it, since the phase takes away the difference.
        CORDIC_INIT: begin
          if ((run == 2'd0) ? half1_valid : halves_valid) begin
            work0 <= 20'(unsigned'(turned_i)) << 3;
            work1 <= 22'(turned_q) << 3;
            work2 <= {flip, 14'd0, run, 3'd0};
            count <= '0;
            state <= CORDIC_STEP;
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

        // The frequency is delta / 16 with delta = angle(C2) - angle(C1), and the phase at symbol 0
        // is angle(C) - 15.5 f = angle(C) - delta + delta / 32.
        CORDIC_END: begin
          run <= run + 2'd1;
          case (run)
            2'd0: begin
              work3 <= work2;
              state <= CORDIC_INIT;
            end
            2'd1: begin
              work3 <= z_sum[19:0];
              state <= CORDIC_INIT;
            end
            default: begin
              work1      <= {2'b00, work0};
              work2      <= z_sum[19:0];
              freq[chan] <= work3[19:4];
              state      <= PHASE;
            end
          endcase
        end
        PHASE: begin
          phase[chan] <= z_sum[19:4];
          count       <= '0;
          state       <= NORMALIZE;
        end

        NORMALIZE: begin
          if (work1[19] | (count == 5'd19)) begin
            gain_shift[chan] <= gain_exponent;
            count            <= 5'd3;
            state            <= SCALE;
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
          gain_mant[chan]    <= {gain_mant[chan][10:0], fits};
          count           <= count + 5'd1;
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
