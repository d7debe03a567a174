// Derotator: NCO and gain of the equalized burst, z = K e^(-j phi) y on one multiplier.
module brx_derot (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               abort,

  input  logic [1:0]         eq_start,
  input  logic [11:0]        gain_mant0,
  input  logic [11:0]        gain_mant1,
  input  logic [3:0]         gain_shift0,
  input  logic [3:0]         gain_shift1,
  input  logic [15:0]        phase0,
  input  logic [15:0]        phase1,
  input  logic [19:0]        freq0,
  input  logic [19:0]        freq1,

  input  logic [1:0]         horner_step,       // y follows the third step
  input  logic               y_valid,
  input  logic               y_chan,
  input  logic signed [13:0] y_i,
  input  logic signed [13:0] y_q,
  output logic               busy,

  output logic [1:0]         sym_valid,
  output logic signed [11:0] sym_i,
  output logic signed [11:0] sym_q
);

  logic [1:0][11:0]   mant;
  logic [1:0][3:0]    shift;
  logic [1:0][23:0]   phi;           // NCO phase, 2^-24 cycle
  logic [1:0][19:0]   step;          // f, 2^-24 cycle per symbol

  logic               chan;
  logic [10:0]        trig;          // table value, cosine then sine
  logic               trig_negative;
  logic [11:0]        gain_cos;      // |K cos phi|, mantissa scale
  logic               cos_negative;
  logic [11:0]        gain_sin;
  logic               sin_negative;
  logic [1:0]         stage;         // rotation products still to come after the first
  logic signed [14:0] z_i;           // 1/2 grid unit
  logic signed [14:0] z_q;

  // ESTIMATES OF THE EQUALIZED BURST
  logic [1:0][11:0] mant_start;
  logic [1:0][3:0]  shift_start;
  logic [1:0][15:0] phase_start;
  logic [1:0][19:0] freq_start;

  assign mant_start  = {gain_mant1, gain_mant0};
  assign shift_start = {gain_shift1, gain_shift0};
  assign phase_start = {phase1, phase0};
  assign freq_start  = {freq1, freq0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mant  <= '0;
      shift <= '0;
      phi   <= '0;
      step  <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (eq_start[c]) begin
          mant[c]  <= mant_start[c];
          shift[c] <= shift_start[c];
          phi[c]   <= {phase_start[c], 8'd0};
          step[c]  <= freq_start[c];
        end
      end
      if (sin_lookup) begin
        phi[chan] <= phi[chan] + 24'(signed'(step[chan]));
      end
    end
  end

  // SINE AND COSINE
  // The cosine is looked up in the first Horner step and the sine in the second, so that the
  // multiplier only sees registers.
  logic        cos_lookup;
  logic        sin_lookup;
  logic        cos_start;
  logic        sin_start;
  logic        trig_chan;
  logic [1:0]  quadrant;
  logic [9:0]  step_in_quadrant;
  logic        direct;
  logic [10:0] table_value;

  assign cos_lookup       = (horner_step == 2'd1);
  assign sin_lookup       = (horner_step == 2'd2);
  assign cos_start        = (horner_step == 2'd2);
  assign sin_start        = (horner_step == 2'd3);
  assign trig_chan        = cos_lookup ? y_chan : chan;
  assign quadrant         = phi[trig_chan][23:22];
  assign step_in_quadrant = phi[trig_chan][21:12];
  assign direct           = cos_lookup ? quadrant[0] : ~quadrant[0];

  brx_sincos u_sincos (
    .address (direct ? step_in_quadrant : ~step_in_quadrant),
    .value   (table_value)
  );

  // PRODUCTS
  // First |K cos| and |K sin| while the interpolator ends its Horner steps, then
  // z_i = y_i K cos, z_q = y_q K cos, z_i += y_q K sin, z_q -= y_i K sin.
  logic               gain_step;
  logic               use_sin;
  logic               use_q;
  logic signed [13:0] operand_a;
  logic signed [12:0] operand_b;
  logic signed [26:0] product;
  logic signed [13:0] term;
  logic               subtract;
  logic signed [14:0] base;
  logic signed [14:0] total;

  assign gain_step = cos_start | sin_start;
  assign use_sin   = (stage == 2'd2) | (stage == 2'd1);
  assign use_q     = (stage == 2'd3) | (stage == 2'd2);
  assign operand_a = gain_step ? signed'({2'b00, mant[chan]}) : (use_q ? y_q : y_i);
  assign operand_b = gain_step ? signed'({2'b00, trig})
                               : signed'({1'b0, use_sin ? gain_sin : gain_cos});
  assign product   = operand_a * operand_b;

  function automatic logic signed [13:0] saturate14(input logic signed [26:0] value);
    if (value > 27'sd8191) begin
      return 14'sd8191;
    end else if (value < -27'sd8191) begin
      return -14'sd8191;
    end
    return value[13:0];
  endfunction

  function automatic logic signed [11:0] output_level(input logic signed [14:0] value);
    logic signed [14:0] rounded;
    rounded = 15'((16'(value) + 16'sd1) >>> 1);
    if (rounded > 15'sd2047) begin
      return 12'sd2047;
    end else if (rounded < -15'sd2048) begin
      return -12'sd2048;
    end
    return rounded[11:0];
  endfunction

  assign term     = saturate14(product >>> shift[chan]);
  assign subtract = use_sin ? (sin_negative ^ (stage == 2'd1)) : cos_negative;
  assign base     = use_sin ? (use_q ? z_i : z_q) : 15'sd0;
  assign total    = subtract ? base - 15'(term) : base + 15'(term);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan          <= 1'b0;
      trig          <= '0;
      trig_negative <= 1'b0;
      gain_cos      <= '0;
      cos_negative  <= 1'b0;
      gain_sin      <= '0;
      sin_negative  <= 1'b0;
      stage         <= '0;
      z_i           <= '0;
      z_q           <= '0;
      sym_valid     <= '0;
    end else if (abort) begin
      stage     <= '0;
      sym_valid <= '0;
    end else begin
      sym_valid <= '0;
      if (cos_lookup | sin_lookup) begin
        trig          <= table_value;
        trig_negative <= cos_lookup ? quadrant[1] ^ quadrant[0] : quadrant[1];
      end
      if (cos_lookup) begin
        chan <= y_chan;
      end
      if (cos_start) begin
        gain_cos     <= 12'(product >> 11);
        cos_negative <= trig_negative;
      end
      if (sin_start) begin
        gain_sin     <= 12'(product >> 11);
        sin_negative <= trig_negative;
      end
      if (y_valid) begin
        stage <= 2'd3;
      end else if (stage != 2'd0) begin
        stage <= stage - 2'd1;
      end
      if (y_valid | (stage == 2'd2)) begin
        z_i <= total;
      end
      if ((stage == 2'd3) | (stage == 2'd1)) begin
        z_q <= total;
      end
      if (stage == 2'd1) begin
        sym_valid[chan] <= 1'b1;
      end
    end
  end

  assign busy  = (stage != 2'd0) | y_valid;
  assign sym_i = output_level(z_i);
  assign sym_q = output_level(z_q);

endmodule
