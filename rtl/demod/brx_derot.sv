// Derotator: NCO and gain of the equalized burst, and the two multiplier lanes of the Horner steps and z = K e^(-j phi) y.
module brx_derot (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               abort,

  input  logic [1:0]         eq_start,
  input  logic [11:0]        gain_mant0,
  input  logic [11:0]        gain_mant1,
  input  logic [3:0]         gain_shift0,
  input  logic [3:0]         gain_shift1,
  input  logic [15:0]        phase0,            // 2^-16 cycle
  input  logic [15:0]        phase1,
  input  logic [15:0]        step0,             // f of the equalized burst, 2^-20 cycle per symbol
  input  logic [15:0]        step1,

  input  logic               lookup_chan,
  input  logic               cos_lookup,
  input  logic               sin_lookup,
  input  logic               load,
  input  logic [3:0]         stage,             // one-hot: Horner steps by mu + 1, mu - 1 and mu, last rotation sum
  input  logic               stage_chan,
  input  logic [7:0]         mu,
  input  logic signed [14:0] coef_i,
  input  logic signed [14:0] coef_q,

  output logic [1:0]         sym_valid,
  output logic signed [11:0] sym_i,
  output logic signed [11:0] sym_q
);

  logic [1:0][11:0]   mant;
  logic [1:0][3:0]    shift;
  logic [1:0][19:0]   phi;           // NCO phase, 2^-20 cycle
  logic [1:0][15:0]   step;

  logic signed [10:0] gain_cos;      // the table's cosine, then K cos phi in the mantissa's scale
  logic signed [10:0] gain_sin;
  logic signed [14:0] horner_i;      // the gain mantissa, then 6 y in input LSB
  logic signed [14:0] horner_q;

  // ESTIMATES OF THE EQUALIZED BURST
  logic [1:0][11:0] mant_start;
  logic [1:0][3:0]  shift_start;
  logic [1:0][15:0] phase_start;

  assign mant_start  = {gain_mant1, gain_mant0};
  assign shift_start = {gain_shift1, gain_shift0};
  assign phase_start = {phase1, phase0};
  assign step        = {step1, step0};

  // The gain loads only as a burst starts, on a gated clock.
  for (genvar c = 0; c < 2; c++) begin : g_gain
    logic        gain_clk;
    logic [11:0] mant_q;
    logic [3:0]  shift_q;

    brx_clk_gate u_gain_gate (
      .clk       (clk),
      .enable    (eq_start[c]),
      .test_mode (test_mode),
      .gated_clk (gain_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        mant_q  <= '0;
        shift_q <= '0;
      end else begin
        mant_q  <= mant_start[c];
        shift_q <= shift_start[c];
      end
    end

    assign mant[c]  = mant_q;
    assign shift[c] = shift_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phi <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (eq_start[c]) begin
          phi[c] <= {phase_start[c], 4'd0};
        end
      end
      if (sin_lookup) begin
        phi[lookup_chan] <= phi[lookup_chan] + 20'(signed'(step[lookup_chan]));
      end
    end
  end

  // SINE AND COSINE
  logic [1:0]         quadrant;
  logic [7:0]         step_in_quadrant;
  logic               direct;
  logic               negative;
  logic [9:0]         table_value;
  logic signed [10:0] trig;

  assign quadrant         = phi[lookup_chan][19:18];
  assign step_in_quadrant = phi[lookup_chan][17:10];
  assign direct           = cos_lookup ? quadrant[0] : ~quadrant[0];
  assign negative         = cos_lookup ? quadrant[1] ^ quadrant[0] : quadrant[1];
  assign trig             = negative ? -signed'({1'b0, table_value}) : signed'({1'b0, table_value});

  brx_sincos u_sincos (
    .address (direct ? step_in_quadrant : ~step_in_quadrant),
    .value   (table_value)
  );

  // LANES
  // Lane I and lane Q each take one product a cycle: K cos and K sin in the load, the Horner
  // steps, then z_i = y_i K cos + y_q K sin and z_q = y_q K cos + y_i (-K sin). Both operands
  // of each product come straight from registers: the mantissa waits in the Horner registers
  // and each factor is registered in the cycle before its product. Each lane adds to its product
  // the gain's rounding, the Horner coefficient with its rounding, or in lane I lane Q's product
  // for the rotation.
  logic signed [10:0] mu_factor;
  logic signed [10:0] factor_i;
  logic signed [10:0] factor_q;
  logic               horner;
  logic signed [25:0] product_q;
  logic signed [25:0] addend_i;
  logic signed [25:0] addend_q;
  logic signed [25:0] lane_i;
  logic signed [25:0] lane_q;

  assign mu_factor = signed'({stage[0], stage[0], load | stage[0], mu});
  assign horner    = stage[0] | stage[1] | stage[2];
  assign product_q = horner_q * factor_q;

  always_comb begin
    if (load) begin
      addend_i = 26'sd2048;
      addend_q = 26'sd2048;
    end else if (horner) begin
      addend_i = 26'(signed'({coef_i, 8'd128}));
      addend_q = 26'(signed'({coef_q, 8'd128}));
    end else begin
      addend_i = product_q;
      addend_q = 26'sd0;
    end
  end

  assign lane_i = horner_i * factor_i + addend_i;
  assign lane_q = product_q + addend_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_i <= '0;
      factor_q <= '0;
    end else if (sin_lookup) begin
      factor_i <= gain_cos;
      factor_q <= trig;
    end else if (load | stage[0] | stage[1]) begin
      factor_i <= mu_factor;
      factor_q <= mu_factor;
    end else if (stage[2]) begin
      factor_i <= gain_cos;
      factor_q <= gain_sin;
    end else begin
      factor_i <= -gain_sin;
      factor_q <= gain_cos;
    end
  end

  // ROTATION
  // Lane I's sum is registered before its shift by the gain's exponent, and the output level of
  // z_i then z_q passes through the two output registers.
  logic signed [25:0] rotated;
  logic signed [25:0] scaled;         // 1/2 grid unit
  logic signed [11:0] z_next;
  logic signed [11:0] z_i;
  logic signed [11:0] z_q;

  assign scaled = rotated >>> shift[stage_chan];

  always_comb begin
    if (scaled > 26'sd4094) begin
      z_next = 12'sd2047;
    end else if (scaled < -26'sd4096) begin
      z_next = -12'sd2048;
    end else begin
      z_next = 12'((scaled + 26'sd1) >>> 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated <= '0;
      z_i     <= '0;
      z_q     <= '0;
    end else begin
      rotated <= lane_i;
      z_i     <= z_q;
      z_q     <= z_next;
    end
  end

  // OPERAND REGISTERS
  // Each group loads only in its steps, on a gated clock, and an abort stops all of them.
  logic cos_clk;
  logic sin_clk;
  logic horner_clk;

  brx_clk_gate u_cos_gate (
    .clk       (clk),
    .enable    (~abort & (cos_lookup | load)),
    .test_mode (test_mode),
    .gated_clk (cos_clk)
  );

  brx_clk_gate u_sin_gate (
    .clk       (clk),
    .enable    (~abort & (sin_lookup | load)),
    .test_mode (test_mode),
    .gated_clk (sin_clk)
  );

  brx_clk_gate u_horner_gate (
    .clk       (clk),
    .enable    (~abort & (sin_lookup | load | horner)),
    .test_mode (test_mode),
    .gated_clk (horner_clk)
  );

  always_ff @(posedge cos_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_cos <= '0;
    end else if (load) begin
      gain_cos <= 11'(lane_i >>> 12);
    end else begin
      gain_cos <= trig;
    end
  end

  always_ff @(posedge sin_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_sin <= '0;
    end else if (load) begin
      gain_sin <= 11'(lane_q >>> 12);
    end else begin
      gain_sin <= trig;
    end
  end

  always_ff @(posedge horner_clk or negedge rst_n) begin
    if (!rst_n) begin
      horner_i <= '0;
      horner_q <= '0;
    end else if (horner) begin
      horner_i <= 15'(lane_i >>> 8);
      horner_q <= 15'(lane_q >>> 8);
    end else if (load) begin
      horner_i <= coef_i;
      horner_q <= coef_q;
    end else begin
      horner_i <= signed'({3'b000, mant[lookup_chan]});
      horner_q <= signed'({3'b000, mant[lookup_chan]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= '0;
    end else begin
      sym_valid <= '0;
      if (~abort & stage[3]) begin
        sym_valid[stage_chan] <= 1'b1;
      end
    end
  end

  assign sym_i = z_i;
  assign sym_q = z_q;

endmodule
