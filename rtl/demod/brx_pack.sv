// Payload bits and burst status of both channels into result segments.
module brx_pack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // PAYLOAD BITS
  input  logic        bit_valid,
  input  logic        bit_chan,
  input  logic [5:0]  bit_data,
  input  logic [2:0]  bit_count,
  input  logic        bit_last,
  input  logic [23:0] bit_err2,
  output logic [1:0]  bit_stall,

  // CONTROL
  // Status word 0 carries the burst's length, which an unflagged burst has delivered whole.
  input  logic [1:0]  burst_start,
  input  logic        burst_abort,
  input  logic [7:0]  tag [2],
  input  logic [1:0]  status_req,
  input  logic [1:0]  status_flagged,
  input  logic [31:0] status_word0 [2],
  input  logic [31:0] status_word1 [2],
  input  logic [31:0] status_word2 [2],
  output logic [1:0]  status_sent,
  output logic        busy,

  // RESULT PORT
  output logic        res_req,         // values for the port registers
  input  logic        res_ready,       // from the port register
  output logic        res_valid,
  output logic        res_last,
  output logic [31:0] res_data
);

  // SEGMENT BUFFERS
  // Bits enter acc at its low end, so the oldest of its fill bits is acc[fill-1]. A symbol that comes
  // after the stall, while acc holds the fourth word, waits aside until that word is sent.
  logic [31:0] words [2][3];
  logic [35:0] acc [2];
  logic [1:0]  late_valid;
  logic [5:0]  late_data [2];
  logic [1:0]  late_pairs [2];          // bits of the late symbol, in pairs
  logic [5:0]  fill [2];
  logic [1:0]  stored [2];             // complete words in words[c]
  logic [1:0]  seg_ready;
  logic [1:0]  accepting;
  logic [1:0]  last_seen;
  logic [7:0]  segment_number [2];
  logic [11:0] sum_low [2];
  logic [11:0] sum_high [2];
  logic [1:0]  sum_full;               // the sum passed 24 bits and reads as all ones
  logic        high_valid;
  logic        high_chan;
  logic        high_carry;
  logic [11:0] high_addend;
  logic [12:0] high_next;

  // SENDER
  logic        sending;
  logic        send_chan;
  logic        send_status;
  logic [2:0]  send_index;             // 0 header, then payload words
  logic [2:0]  send_count;
  logic        turn;

  // STATUS AND DIVIDER
  logic        st_busy;
  logic        st_load;
  logic        st_ready;
  logic        st_chan;
  logic [4:0]  st_steps;
  logic [11:0] remainder;
  logic [15:0] quotient;

  // BIT INTAKE
  logic [1:0]  take_bits;
  logic [1:0]  to_late;
  logic [1:0]  release_late;
  logic [1:0]  pad;
  logic [2:0]  shift_n [2];
  logic [5:0]  shift_data [2];
  logic [35:0] acc_shifted [2];
  logic [31:0] acc_word [2];
  logic [1:0]  full;
  logic [1:0]  move;
  logic [1:0]  sending_data;
  logic [1:0]  data_end;
  logic [1:0]  status_end;
  logic [1:0]  data_done;
  logic [1:0]  final_short;
  logic [1:0]  status_can_start;
  logic [1:0]  status_start;
  logic [1:0]  drop;
  logic [12:0] low_next [2];
  logic [23:0] error_sum [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      take_bits[c]    = bit_valid && (bit_chan == c[0]) && accepting[c];
      full[c]         = (stored[c] == 2'd3) && (fill[c] >= 6'd32);
      move[c]         = (stored[c] != 2'd3) && (fill[c] >= 6'd32);
      sending_data[c] = sending && !send_status && (send_chan == c[0]);
      data_end[c]     = sending_data[c] && (send_index == send_count);
      to_late[c]      = take_bits[c] && full[c] && !data_end[c];
      release_late[c] = late_valid[c] && data_end[c];
      pad[c]          = last_seen[c] && (fill[c] != 6'd0) && (fill[c] < 6'd32);

      if (take_bits[c] && !to_late[c]) begin
        shift_n[c]    = bit_count;
        shift_data[c] = bit_data;
      end else if (release_late[c]) begin
        shift_n[c]    = {late_pairs[c], 1'b0};
        shift_data[c] = late_data[c];
      end else if (pad[c]) begin
        shift_n[c]    = (fill[c] > 6'd26) ? 3'(6'd32 - fill[c]) : 3'd6;
        shift_data[c] = 6'd0;
      end else begin
        shift_n[c]    = 3'd0;
        shift_data[c] = 6'd0;
      end

      // acc only clocks while it shifts, so a shift of nothing needs no arm.
      case (shift_n[c])
        3'd2:    acc_shifted[c] = {acc[c][33:0], shift_data[c][5:4]};
        3'd4:    acc_shifted[c] = {acc[c][31:0], shift_data[c][5:2]};
        default: acc_shifted[c] = {acc[c][29:0], shift_data[c][5:0]};
      endcase

      // A word is complete from 32 bits, and acc takes no symbol beyond 36.
      case (fill[c])
        6'd34:   acc_word[c] = acc[c][33:2];
        6'd36:   acc_word[c] = acc[c][35:4];
        default: acc_word[c] = acc[c][31:0];
      endcase

      status_end[c]   = sending && send_status && (send_chan == c[0]) && (send_index == send_count);
      data_done[c]    = last_seen[c] && (fill[c] == 6'd0) && (stored[c] == 2'd0) && !seg_ready[c] && !sending_data[c];
      final_short[c]  = last_seen[c] && (fill[c] == 6'd0) && (stored[c] != 2'd0);
      low_next[c]     = {1'b0, sum_low[c]} + {1'b0, bit_err2[11:0]};
      error_sum[c]    = sum_full[c] ? 24'hFFFFFF : {sum_high[c], sum_low[c]};

      // A flagged burst drops its partial data, but never a segment that may already be granted.
      status_can_start[c] = status_req[c] && !st_busy && !high_valid
                            && (status_flagged[c] ? (!seg_ready[c] && !sending_data[c]) : data_done[c]);
    end
  end

  assign status_start[0] = status_can_start[0];
  assign status_start[1] = status_can_start[1] && !status_can_start[0];
  assign drop            = status_start & status_flagged;
  assign bit_stall       = full;

  // GRANT
  logic [1:0] has_data;
  logic [1:0] has_status;
  logic       grant;
  logic       grant_chan;
  logic       grant_status;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      has_data[c]   = seg_ready[c];
      has_status[c] = st_ready && (st_chan == c[0]);
    end
    if (has_data[turn] || has_status[turn]) begin
      grant_chan = turn;
    end else begin
      grant_chan = !turn;
    end
    grant        = res_ready && !sending && (|has_data || |has_status);
    grant_status = !has_data[grant_chan];
  end

  // BUFFER STATES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_ready  <= '0;
      accepting  <= '0;
      last_seen  <= '0;
      late_valid <= '0;
      for (int c = 0; c < 2; c++) begin
        fill[c]           <= '0;
        stored[c]         <= '0;
        segment_number[c] <= '0;
        late_data[c]      <= '0;
        late_pairs[c]     <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (burst_start[c]) begin
          accepting[c] <= 1'b1;
        end else if (burst_abort || drop[c] || (take_bits[c] && bit_last)) begin
          accepting[c] <= 1'b0;
        end

        if (take_bits[c] && bit_last) begin
          last_seen[c] <= 1'b1;
        end else if (drop[c] || status_end[c]) begin
          last_seen[c] <= 1'b0;
        end

        if (to_late[c]) begin
          late_valid[c] <= 1'b1;
          late_data[c]  <= bit_data;
          late_pairs[c] <= bit_count[2:1];
        end else if (drop[c] || release_late[c]) begin
          late_valid[c] <= 1'b0;
        end

        if (drop[c]) begin
          fill[c] <= 6'd0;
        end else if (move[c] || (data_end[c] && (send_count == 3'd4))) begin
          fill[c] <= fill[c] + 6'(shift_n[c]) - 6'd32;
        end else begin
          fill[c] <= fill[c] + 6'(shift_n[c]);
        end

        if (drop[c] || data_end[c]) begin
          stored[c] <= 2'd0;
        end else if (move[c]) begin
          stored[c] <= stored[c] + 2'd1;
        end

        if (grant && (grant_chan == c[0]) && !grant_status) begin
          seg_ready[c] <= 1'b0;
        end else if ((full[c] || final_short[c]) && !sending_data[c]) begin
          seg_ready[c] <= 1'b1;
        end

        if (status_end[c]) begin
          segment_number[c] <= '0;
        end else if (data_end[c]) begin
          segment_number[c] <= segment_number[c] + 8'd1;
        end
      end
    end
  end

  // BUFFER CONTENTS AND ERROR SUMS
  // These registers load only now and then, so each group runs on a gated clock and holds without a multiplexer.
  for (genvar c = 0; c < 2; c++) begin : g_chan
    logic        acc_clk;
    logic        low_clk;
    logic        high_clk;
    logic [35:0] acc_q;
    logic [11:0] low_q;
    logic [11:0] high_q;
    logic        full_q;

    brx_clk_gate u_acc_gate (
      .clk       (clk),
      .enable    ((take_bits[c] && !to_late[c]) || release_late[c] || pad[c]),
      .test_mode (test_mode),
      .gated_clk (acc_clk)
    );

    always_ff @(posedge acc_clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_q <= '0;
      end else begin
        acc_q <= acc_shifted[c];
      end
    end

    for (genvar k = 0; k < 3; k++) begin : g_word
      logic        word_clk;
      logic [31:0] word_q;

      brx_clk_gate u_word_gate (
        .clk       (clk),
        .enable    (move[c] && (stored[c] == 2'(k))),
        .test_mode (test_mode),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          word_q <= '0;
        end else begin
          word_q <= acc_word[c];
        end
      end

      assign words[c][k] = word_q;
    end

    // The sum is added in two halves on consecutive cycles, as one 24-bit carry chain is too slow.
    // Both gates also open in reset, since a reset that is low from the start has no falling edge to clear the sum.
    brx_clk_gate u_low_gate (
      .clk       (clk),
      .enable    (take_bits[c] || status_end[c] || !rst_n),
      .test_mode (test_mode),
      .gated_clk (low_clk)
    );

    always_ff @(posedge low_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_q <= '0;
      end else if (status_end[c]) begin
        low_q <= '0;
      end else begin
        low_q <= low_next[c][11:0];
      end
    end

    brx_clk_gate u_high_gate (
      .clk       (clk),
      .enable    ((high_valid && (high_chan == c[0])) || status_end[c] || !rst_n),
      .test_mode (test_mode),
      .gated_clk (high_clk)
    );

    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n) begin
        high_q <= '0;
        full_q <= 1'b0;
      end else if (status_end[c]) begin
        high_q <= '0;
        full_q <= 1'b0;
      end else begin
        high_q <= high_next[11:0];
        full_q <= full_q | high_next[12];
      end
    end

    assign acc[c]      = acc_q;
    assign sum_low[c]  = low_q;
    assign sum_high[c] = high_q;
    assign sum_full[c] = full_q;
  end

  // UPPER HALF OF THE ERROR SUM
  assign high_next = {1'b0, sum_high[high_chan]} + {1'b0, high_addend} + {12'd0, high_carry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_valid  <= 1'b0;
      high_chan   <= 1'b0;
      high_carry  <= 1'b0;
      high_addend <= '0;
    end else begin
      high_valid  <= |take_bits;
      high_chan   <= take_bits[1];
      high_carry  <= take_bits[1] ? low_next[1][12] : low_next[0][12];
      high_addend <= bit_err2[23:12];
    end
  end

  // MEAN SQUARED ERROR
  // 16 x sum / length, saturating; sum >= 4096 x length is exactly the case of a quotient past 16 bits.
  // The divider loads one cycle after the status starts, so the start decision stays off its path.
  // A flagged burst's status sends zero, so it skips the division.
  logic [11:0] st_sum_high;
  logic [11:0] st_sum_low;
  logic [11:0] st_length;
  logic [11:0] divisor;
  logic [12:0] trial;
  logic [12:0] difference;
  logic        trial_fits;
  logic        st_skip;
  logic        divisor_clk;
  logic        divider_clk;

  assign st_sum_high = error_sum[st_chan][23:12];
  assign st_sum_low  = error_sum[st_chan][11:0];
  assign st_length   = status_word0[st_chan][11:0];
  assign trial       = {remainder, quotient[15]};
  // The remainder stays below the length, so the trial is below twice the length and bit 12 of the
  // difference is its sign.
  assign difference  = trial - {1'b0, divisor};
  assign trial_fits  = !difference[12];
  assign st_skip     = status_flagged[st_chan] || (st_sum_high >= st_length);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_busy  <= 1'b0;
      st_load  <= 1'b0;
      st_ready <= 1'b0;
      st_chan  <= 1'b0;
      st_steps <= '0;
    end else begin
      if (|status_start) begin
        st_busy <= 1'b1;
        st_load <= 1'b1;
        st_chan <= status_start[1];
      end else if (st_load) begin
        st_load <= 1'b0;
        if (st_skip) begin
          st_ready <= 1'b1;
        end else begin
          st_steps <= 5'd16;
        end
      end else if (st_steps != 5'd0) begin
        st_steps <= st_steps - 5'd1;
        if (st_steps == 5'd1) begin
          st_ready <= 1'b1;
        end
      end else if (grant && grant_status) begin
        st_ready <= 1'b0;
      end else if (|status_end) begin
        st_busy <= 1'b0;
      end
    end
  end

  // The divisor is taken once, which keeps the channel select off the division steps.
  brx_clk_gate u_divisor_gate (
    .clk       (clk),
    .enable    (st_load),
    .test_mode (test_mode),
    .gated_clk (divisor_clk)
  );

  always_ff @(posedge divisor_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
    end else begin
      divisor <= st_length;
    end
  end

  brx_clk_gate u_divider_gate (
    .clk       (clk),
    .enable    (st_load || (st_steps != 5'd0)),
    .test_mode (test_mode),
    .gated_clk (divider_clk)
  );

  always_ff @(posedge divider_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      quotient  <= '0;
    end else if (st_load) begin
      remainder <= st_sum_high;
      quotient  <= st_skip ? 16'hFFFF : {st_sum_low, 4'b0000};
    end else begin
      remainder <= trial_fits ? difference[11:0] : trial[11:0];
      quotient  <= {quotient[14:0], trial_fits};
    end
  end

  assign status_sent = status_end;

  // SENDER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending     <= 1'b0;
      send_chan   <= 1'b0;
      send_status <= 1'b0;
      send_index  <= '0;
      send_count  <= '0;
      turn        <= 1'b0;
    end else begin
      if (grant) begin
        sending     <= 1'b1;
        send_chan   <= grant_chan;
        send_status <= grant_status;
        send_index  <= '0;
        send_count  <= (grant_status || full[grant_chan]) ? 3'd4 : {1'b0, stored[grant_chan]};
        turn        <= !grant_chan;
      end else if (sending) begin
        send_index <= send_index + 3'd1;
        if (send_index == send_count) begin
          sending <= 1'b0;
        end
      end
    end
  end

  // WORDS OUT
  // A flagged burst sends zero for its estimates and its error and count.
  logic [31:0] header;
  logic [31:0] payload;
  logic        zero;

  assign header = {1'b0, send_status, 2'b00, send_chan, tag[send_chan], 8'h00, segment_number[send_chan], send_count};
  assign zero   = send_status && status_flagged[send_chan] && (send_index >= 3'd2);

  always_comb begin
    if (send_status) begin
      case (send_index)
        3'd1:    payload = status_word0[send_chan];
        3'd2:    payload = status_word1[send_chan];
        3'd3:    payload = status_word2[send_chan];
        default: payload = {quotient, 4'b0000, status_word0[send_chan][11:0]};
      endcase
    end else begin
      case (send_index)
        3'd1:    payload = words[send_chan][0];
        3'd2:    payload = words[send_chan][1];
        3'd3:    payload = words[send_chan][2];
        default: payload = acc_word[send_chan];
      endcase
    end
  end

  assign res_valid = sending;
  assign res_last  = sending && (send_index == send_count);
  assign res_data  = (send_index == 3'd0) ? header : (zero ? 32'd0 : payload);
  assign res_req   = (|seg_ready || st_ready) && !grant;
  assign busy      = sending || st_busy;

endmodule
