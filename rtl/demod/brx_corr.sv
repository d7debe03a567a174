// Preamble correlator: acquisition requests, two window passes and the half-sum pass over the ring.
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
  output logic [17:0]        metric,            // |C|^2 / 2^14
  input  logic [2:0]         best_offset,
  output logic               half1_valid,
  output logic               halves_valid,
  output logic signed [15:0] half1_i,
  output logic signed [15:0] half1_q,
  output logic signed [15:0] half2_i,
  output logic signed [15:0] half2_q,
  output logic signed [15:0] whole_i,
  output logic signed [15:0] whole_q,
  input  logic [11:0]        timing,            // d* + mu_t, 1/256 sample
  input  logic               est_done,
  input  logic               est_found
);

  typedef enum logic [2:0] {
    IDLE,
    PASS,
    METRIC,
    HALF_SETUP,
    HALF,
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

  logic              pass;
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
  // the readiness of each channel in turn (n_w >= s0 + 65, every window sample written). A
  // request is compared only with a sample written after it, since n_w is not an index of the
  // request's timebase after a reset or a change of rate step.
  logic        half_mode;
  logic        age_check;
  logic        check;
  logic [23:0] first_offset;
  logic [23:0] check_margin;
  logic        check_negative;
  logic        overrun_stop;
  logic        ready_next;
  logic        pick;
  logic        take;

  assign half_mode = (state == HALF);
  assign age_check = (state == PASS | half_mode) & (read_count == 7'd0);
  assign check     = age_check ? chan : check_chan;

  always_comb begin
    if (half_mode) begin
      first_offset = 24'(signed'({1'b0, best_offset}) - 4'sd4);
    end else if (pass) begin
      first_offset = 24'd0;
    end else begin
      first_offset = -24'd4;
    end
  end

  assign check_margin   = age_check ? first_offset + 24'd256 : 24'd65;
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

  assign reads_left   = half_mode ? (read_count != 7'd32) : (read_count != 7'd66);
  assign needs_pop    = half_mode | (~read_count[0] & (read_count <= 7'd62));
  assign pops_pending = {1'b0, tag1_valid & tag1_pop} + {1'b0, tag2_valid & tag2_pop};
  assign symbol_ready = ~needs_pop | (fifo_count > {1'b0, pops_pending});
  assign read         = (state == PASS | half_mode) & reads_left & symbol_ready & ~overrun_stop;
  assign read_addr    = start_index[chan][7:0] + first_offset[7:0]
                        + (half_mode ? {read_count, 1'b0} : {1'b0, read_count});
  assign pass_end     = (state == PASS | half_mode) & ~reads_left & ~tag1_valid & ~tag2_valid;

  // PREAMBLE LOOKUP
  logic [2:0] in_flight;
  logic       fetch_active;
  logic       lookup_issue;
  logic       push;
  logic       pop;
  logic [1:0] head;

  assign in_flight      = 3'(lookup[0]) + 3'(lookup[1]) + 3'(lookup[2]) + 3'(lookup[3]);
  assign fetch_active   = (state == PASS | state == METRIC | state == HALF_SETUP | half_mode) & ~fetch_index[5];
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
  // Sample i of a window pass feeds the accumulator of its parity with p(i/2) and the one two
  // offsets later with p(i/2 - 1). The half-sum pass feeds one accumulator per half and one for C.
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
  assign shift               = half_mode | ~tag2_parity;
  assign current_next        = shift ? head : current;
  assign current_next_valid  = shift ? tag2_pop : current_valid;
  assign previous_next       = shift ? current : previous;
  assign previous_next_valid = ~half_mode & (shift ? current_valid : previous_valid);

  assign sample_sum        = 11'(signed'(sample[19:10])) + 11'(signed'(sample[9:0]));
  assign sample_difference = 11'(signed'(sample[19:10])) - 11'(signed'(sample[9:0]));
  assign far_symbol        = half_mode ? current_next : previous_next;
  assign far_valid         = half_mode ? current_next_valid : previous_next_valid;

  // METRIC
  // One squarer on position 0: I^2 first, parked in its I sum, then I^2 + Q^2 into the free
  // position 3 (its top bits in the Q sum) as the accumulators move down by one, and from there to
  // the estimator. The sums are cleared after the last metric.
  logic signed [15:0] square_input;
  logic signed [31:0] square;
  logic [16:0]        square_scaled;
  logic [17:0]        metric_sum;

  assign metric_step   = read_count[2:0];
  assign square_input  = metric_step[0] ? acc_q[0] : acc_i[0];
  assign square        = square_input * square_input;
  assign square_scaled = 17'(unsigned'(square) >> 14);
  assign metric_sum    = {2'd0, unsigned'(acc_i[0])} + {1'b0, square_scaled};
  assign metric        = {acc_q[3][1:0], unsigned'(acc_i[3])};

  assign half1_i      = acc_i[0];
  assign half1_q      = acc_q[0];
  assign half2_i      = acc_i[1];
  assign half2_q      = acc_q[1];
  assign whole_i      = acc_i[2];
  assign whole_q      = acc_q[2];
  assign halves_valid = (state == ESTIMATE);
  assign half1_valid  = halves_valid | (half_mode & (read_count >= 7'd16) & ~(tag1_valid & ~tag1_parity)
                                        & ~(tag2_valid & ~tag2_parity));
  assign est_clear    = take | acq_abort | overrun_stop;

  // ACCUMULATORS
  // A window sample adds its near term to position 0 and its far term to position 2, and the
  // parities change places. A half-sum sample adds to position 0 or 1 by its half, and to
  // position 2 for C.
  logic               second_half;
  logic signed [15:0] near_base_i;
  logic signed [15:0] near_base_q;
  logic signed [15:0] near_sum_i;
  logic signed [15:0] near_sum_q;
  logic signed [15:0] far_sum_i;
  logic signed [15:0] far_sum_q;

  assign second_half = half_mode & tag2_parity;
  assign near_base_i = second_half ? acc_i[1] : acc_i[0];
  assign near_base_q = second_half ? acc_q[1] : acc_q[0];
  assign near_sum_i  = accumulate(near_base_i, current_next, 1'b0, current_next_valid, sample_sum, sample_difference);
  assign near_sum_q  = accumulate(near_base_q, current_next, 1'b1, current_next_valid, sample_sum, sample_difference);
  assign far_sum_i   = accumulate(acc_i[2], far_symbol, 1'b0, far_valid, sample_sum, sample_difference);
  assign far_sum_q   = accumulate(acc_q[2], far_symbol, 1'b1, far_valid, sample_sum, sample_difference);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        acc_i[k] <= '0;
        acc_q[k] <= '0;
      end
    end else if (take | (metric_valid & (state != METRIC))) begin
      for (int k = 0; k < 4; k++) begin
        acc_i[k] <= '0;
        acc_q[k] <= '0;
      end
    end else if (state == METRIC) begin
      if (metric_step[0]) begin
        for (int k = 0; k < 3; k++) begin
          acc_i[k] <= acc_i[k + 1];
          acc_q[k] <= acc_q[k + 1];
        end
        acc_i[3] <= signed'(metric_sum[15:0]);
        acc_q[3] <= 16'(metric_sum[17:16]);
      end else begin
        acc_i[0] <= (square_scaled[16] == 1'b1) ? 16'hffff : signed'(square_scaled[15:0]);
      end
    end else if (tag2_valid & half_mode) begin
      if (second_half) begin
        acc_i[1] <= near_sum_i;
        acc_q[1] <= near_sum_q;
      end else begin
        acc_i[0] <= near_sum_i;
        acc_q[0] <= near_sum_q;
      end
      acc_i[2] <= far_sum_i;
      acc_q[2] <= far_sum_q;
    end else if (tag2_valid) begin
      acc_i[0] <= acc_i[1];
      acc_q[0] <= acc_q[1];
      acc_i[1] <= near_sum_i;
      acc_q[1] <= near_sum_q;
      acc_i[2] <= acc_i[3];
      acc_q[2] <= acc_q[3];
      acc_i[3] <= far_sum_i;
      acc_q[3] <= far_sum_q;
    end
  end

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
      tag1_parity  <= half_mode ? read_count[4] : read_count[0];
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
      pass        <= 1'b0;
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
            pass        <= 1'b0;
            read_count  <= '0;
            fetch_index <= '0;
          end
        end
        PASS: begin
          if (overrun_stop) begin
            state <= IDLE;
          end else if (pass_end) begin
            state       <= METRIC;
            read_count  <= '0;
            fetch_index <= '0;
          end
        end
        METRIC: begin
          read_count <= read_count + 7'd1;
          if (metric_step == 3'd7) begin
            read_count <= '0;
            if (pass) begin
              state <= HALF_SETUP;
            end else begin
              state <= PASS;
              pass  <= 1'b1;
            end
          end
        end
        // The estimator takes the last metric in the first cycle here, and d* in the next.
        HALF_SETUP: begin
          if (!metric_valid) begin
            state <= HALF;
          end
        end
        HALF: begin
          if (overrun_stop) begin
            state <= IDLE;
          end else if (pass_end) begin
            state <= ESTIMATE;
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
  logic [23:0] acquired_position;

  assign acquired_position = {start_index[chan][15:0] + 16'(signed'(timing[11:8])), timing[7:0]};

  for (genvar c = 0; c < 2; c++) begin : g_start
    logic        start_clk;
    logic [23:0] start_index_q;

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
