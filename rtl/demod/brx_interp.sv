// Cubic Lagrange interpolator in Newton form: symbol requests, ring reads, divided differences and the step sequence.
module brx_interp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               abort,

  input  logic [1:0]         eq_start,
  input  logic [23:0]        position0,         // s0 + d* + mu_t, 1/256 sample
  input  logic [23:0]        position1,

  input  logic [1:0]         sym_req,
  output logic [1:0]         sym_overrun,

  input  logic [15:0]        newest0,
  input  logic [15:0]        newest1,
  input  logic [19:0]        data0,
  input  logic [19:0]        data1,
  output logic               read,
  output logic               read_chan,         // also the channel of the NCO lookups
  output logic [7:0]         read_addr,
  input  logic               read_grant,

  output logic               cos_lookup,        // two cycles before the load
  output logic               sin_lookup,        // one cycle before the load
  output logic               load,              // the third difference into the Horner registers
  output logic [3:0]         stage,             // one-hot: three Horner steps, then the last rotation sum
  output logic               stage_chan,
  output logic [7:0]         mu,                // of the next Horner step
  output logic signed [14:0] coef_i,            // 6 times the Newton coefficient, input LSB
  output logic signed [14:0] coef_q
);

  logic [1:0][15:0] position;        // b of the channel's next symbol
  logic [1:0][7:0]  frac;            // mu, 1/256 sample
  logic [1:0][1:0]  pending;

  logic             active;
  logic [1:0]       read_count;

  logic             tag1_valid;
  logic [1:0]       tag1_slot;
  logic             tag1_chan;
  logic             tag2_valid;
  logic [1:0]       tag2_slot;
  logic             tag2_chan;

  // SCHEDULE
  // A symbol starts when x(b+2) is written (n_w - b >= 2), and reports an overrun instead when
  // x(b-1) is the oldest sample of the ring or overwritten (n_w - b >= 254), since a write may
  // come before its read. One subtraction registers both tests for each channel in turn, a cycle
  // or two old: a write every 8 cycles at most keeps them safe. The next symbol starts in the
  // cycle after the last sample lands: its first sample then lands after the last Horner step
  // that reads the differences, and its lookups after the last rotation product. An overrun
  // waits until the steps are done, to keep the channel's order.
  logic [1:0][15:0] newest;
  logic [1:0][23:0] start;
  logic             age_chan;
  logic [14:0]      age;             // n_w - b in pairs of samples
  logic [1:0]       present;
  logic [1:0]       overwritten;
  logic [1:0]       candidate;
  logic             select;
  logic             serve;
  logic             begin_symbol;
  logic             report_overrun;

  assign newest = {newest1, newest0};
  assign start  = {position1, position0};

  assign age = 15'((newest[age_chan] - position[age_chan]) >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_chan    <= 1'b0;
      present     <= '0;
      overwritten <= '0;
    end else begin
      age_chan              <= ~age_chan;
      present[age_chan]     <= ~age[14] & (age[13:0] != 14'd0);
      overwritten[age_chan] <= ~age[14] & ((age[13:7] != 7'd0) | (age[6:0] == 7'h7f));
      for (int c = 0; c < 2; c++) begin
        if (eq_start[c]) begin
          present[c] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      candidate[c] = (pending[c] != 2'd0) & present[c];
    end
  end

  assign select         = (candidate == 2'b11) ? ~read_chan : candidate[1];
  assign serve          = ~active & ~tag1_valid & ~tag2_valid & (candidate != 2'b00)
                          & ~(overwritten[select] & (steps != 6'd0));
  assign begin_symbol   = serve & ~overwritten[select];
  assign report_overrun = serve & overwritten[select];

  // The fraction loads only as a burst starts, on a gated clock.
  for (genvar c = 0; c < 2; c++) begin : g_frac
    logic       frac_clk;
    logic [7:0] frac_q;

    brx_clk_gate u_frac_gate (
      .clk       (clk),
      .enable    (eq_start[c] & ~abort),
      .test_mode (test_mode),
      .gated_clk (frac_clk)
    );

    always_ff @(posedge frac_clk or negedge rst_n) begin
      if (!rst_n) begin
        frac_q <= '0;
      end else begin
        frac_q <= start[c][7:0];
      end
    end

    assign frac[c] = frac_q;
  end

  // The position loads as a burst starts or a symbol begins, on a gated clock.
  logic [15:0] next_position;

  assign next_position = position[select] + 16'd2;

  for (genvar c = 0; c < 2; c++) begin : g_position
    logic        advance;
    logic        position_clk;
    logic [15:0] position_q;

    assign advance = begin_symbol & (select == 1'(c));

    brx_clk_gate u_position_gate (
      .clk       (clk),
      .enable    (~abort & (eq_start[c] | advance)),
      .test_mode (test_mode),
      .gated_clk (position_clk)
    );

    always_ff @(posedge position_clk or negedge rst_n) begin
      if (!rst_n) begin
        position_q <= '0;
      end else if (advance) begin
        position_q <= next_position;
      end else begin
        position_q <= start[c][23:8];
      end
    end

    assign position[c] = position_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= '0;
      sym_overrun <= '0;
    end else if (abort) begin
      pending     <= '0;
      sym_overrun <= '0;
    end else begin
      sym_overrun <= '0;
      for (int c = 0; c < 2; c++) begin
        if (eq_start[c]) begin
          pending[c] <= 2'(sym_req[c]);
        end else begin
          pending[c] <= pending[c] + 2'(sym_req[c]) - 2'(serve & (select == 1'(c)));
        end
      end
      if (report_overrun) begin
        sym_overrun[select] <= 1'b1;
      end
    end
  end

  // READS
  assign read       = active;
  assign read_addr  = position[read_chan][7:0] - 8'd3 + {6'd0, read_count};
  assign cos_lookup = read & read_grant & (read_count == 2'd3);
  assign sin_lookup = tag1_valid & (tag1_slot == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      read_count <= '0;
      read_chan  <= 1'b0;
      tag1_valid <= 1'b0;
      tag1_slot  <= '0;
      tag1_chan  <= 1'b0;
      tag2_valid <= 1'b0;
      tag2_slot  <= '0;
      tag2_chan  <= 1'b0;
    end else if (abort) begin
      active     <= 1'b0;
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      if (begin_symbol) begin
        active     <= 1'b1;
        read_count <= '0;
        read_chan  <= select;
      end else if (read & read_grant) begin
        read_count <= read_count + 2'd1;
        if (read_count == 2'd3) begin
          active <= 1'b0;
        end
      end
      tag1_valid <= read & read_grant;
      tag1_slot  <= read_count;
      tag1_chan  <= read_chan;
      tag2_valid <= tag1_valid;
      tag2_slot  <= tag1_slot;
      tag2_chan  <= tag1_chan;
    end
  end

  // STEP SEQUENCE
  // The load is the cycle in which x(b+2) lands, after its lookup of the sine. One-hot steps:
  // three Horner steps, the two rotation products and the last rotation sum.
  logic [5:0] steps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load       <= 1'b0;
      steps      <= '0;
      stage_chan <= 1'b0;
    end else if (abort) begin
      load  <= 1'b0;
      steps <= '0;
    end else begin
      load  <= sin_lookup;
      steps <= {steps[4:0], load};
      if (load) begin
        stage_chan <= tag2_chan;
      end
    end
  end

  assign stage     = {steps[5], steps[2:0]};
  assign mu        = frac[load ? tag2_chan : stage_chan];

  // DIVIDED DIFFERENCES
  // With x0 to x3 for x(b-1) to x(b+2), a = x2 - x1, d2 = x2 - 2 x1 + x0 and d3 the third
  // difference, 6 y = 6 x1 + mu (6 a + (mu - 1) (3 d2 + (mu + 1) d3)). The samples arrive in
  // order and leave x1, a and d2 in the registers, and d3 = x3 - x1 - 2 a - d2 in the load.
  logic [19:0]        sample;
  logic [1:0][9:0]    x;
  logic signed [9:0]  x1 [2];
  logic signed [10:0] a [2];
  logic signed [11:0] d2 [2];
  logic signed [10:0] first [2];
  logic signed [12:0] second [2];
  logic signed [13:0] third [2];
  logic signed [11:0] term [2];
  logic signed [14:0] coef [2];

  assign sample = tag2_chan ? data1 : data0;
  assign x      = {sample[19:10], sample[9:0]};

  // Lane 1 is I and lane 0 is Q. Slot 1 leaves x1 - x0 in a.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      first[l]  = 11'(signed'(x[l])) - 11'(x1[l]);
      second[l] = 13'(first[l]) - (load ? 13'(a[l]) <<< 1 : 13'(a[l]));
      third[l]  = 14'(second[l]) - 14'(d2[l]);
      if (stage[0]) begin
        term[l] = d2[l];
      end else if (stage[1]) begin
        term[l] = 12'(a[l]) <<< 1;
      end else begin
        term[l] = 12'(x1[l]) <<< 1;
      end
      coef[l] = load ? 15'(third[l]) : 15'(term[l]) + (15'(term[l]) <<< 1);
    end
  end

  // Each difference register loads only in its slots, on a gated clock.
  logic x1_clk;
  logic a_clk;
  logic d2_clk;

  brx_clk_gate u_x1_gate (
    .clk       (clk),
    .enable    (tag2_valid & (tag2_slot <= 2'd1)),
    .test_mode (test_mode),
    .gated_clk (x1_clk)
  );

  brx_clk_gate u_a_gate (
    .clk       (clk),
    .enable    (tag2_valid & ((tag2_slot == 2'd1) | (tag2_slot == 2'd2))),
    .test_mode (test_mode),
    .gated_clk (a_clk)
  );

  brx_clk_gate u_d2_gate (
    .clk       (clk),
    .enable    (tag2_valid & (tag2_slot == 2'd2)),
    .test_mode (test_mode),
    .gated_clk (d2_clk)
  );

  always_ff @(posedge x1_clk or negedge rst_n) begin
    if (!rst_n) begin
      x1 <= '{default: '0};
    end else begin
      for (int l = 0; l < 2; l++) begin
        x1[l] <= signed'(x[l]);
      end
    end
  end

  always_ff @(posedge a_clk or negedge rst_n) begin
    if (!rst_n) begin
      a <= '{default: '0};
    end else begin
      for (int l = 0; l < 2; l++) begin
        a[l] <= first[l];
      end
    end
  end

  always_ff @(posedge d2_clk or negedge rst_n) begin
    if (!rst_n) begin
      d2 <= '{default: '0};
    end else begin
      for (int l = 0; l < 2; l++) begin
        d2[l] <= 12'(second[l]);
      end
    end
  end

  assign coef_i = coef[1];
  assign coef_q = coef[0];

endmodule
