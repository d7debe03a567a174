// Payload bits and burst status of both channels into result words, one at a time on the port.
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
  input  logic        res_ready,       // the top took the port's word, from the input register
  output logic        res_valid,
  output logic        res_last,
  output logic        res_chan,
  output logic [31:0] res_data
);

  // CHANNEL STATE
  // Bits enter acc at its low end, so the oldest of its fill bits is acc[fill-1]. A symbol that comes
  // after the stall, while acc holds a word that waits for the port, is kept aside until that word leaves.
  logic [35:0] acc [2];
  logic [1:0]  late_valid;
  logic [5:0]  late_data [2];
  logic [1:0]  late_pairs [2];          // bits of the late symbol, in pairs
  logic [5:0]  fill [2];
  logic [2:0]  words_sent [2];          // payload words of the open segment already on the port
  logic [1:0]  discard;                 // the top must drop the open segment
  logic [1:0]  accepting;
  logic [1:0]  last_seen;
  logic [11:0] sum_low [2];
  logic [11:0] sum_high [2];
  logic [1:0]  sum_full;                // the sum passed 24 bits and reads as all ones
  logic        high_valid;
  logic        high_chan;
  logic        high_carry;
  logic [11:0] high_addend;
  logic [12:0] high_next;

  // STATUS AND DIVIDER
  logic        st_busy;
  logic        st_load;
  logic        st_ready;
  logic        st_chan;
  logic [4:0]  st_steps;
  logic [2:0]  st_index;                // status words 0 to 3, then the header
  logic [11:0] remainder;
  logic [15:0] quotient;

  // PORT
  logic        res_valid_q;
  logic        res_last_q;
  logic        res_chan_q;
  logic [31:0] res_data_q;
  logic        port_free;
  logic        load;
  logic        pick;
  logic        turn;
  logic        status_load;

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
  logic [1:0]  closing;
  logic [1:0]  segment_done;
  logic [1:0]  word_ready;
  logic [1:0]  header_ready;
  logic [1:0]  status_item;
  logic [1:0]  has_item;
  logic [1:0]  word_load;
  logic [1:0]  header_load;
  logic [1:0]  discard_load;
  logic [1:0]  status_end;
  logic [1:0]  data_done;
  logic [1:0]  status_can_start;
  logic [1:0]  status_start;
  logic [1:0]  drop;
  logic [12:0] low_next [2];
  logic [23:0] error_sum [2];

  assign port_free = !res_valid_q || res_ready;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      take_bits[c]    = bit_valid && (bit_chan == c[0]) && accepting[c];
      full[c]         = fill[c] >= 6'd32;
      closing[c]      = st_busy && (st_chan == c[0]);
      segment_done[c] = (words_sent[c] == 3'd4) || (last_seen[c] && (fill[c] == 6'd0) && (words_sent[c] != 3'd0));

      // A channel's next burst waits while its status is sent, so that no word enters the status segment.
      word_ready[c]   = full[c] && (words_sent[c] != 3'd4) && !closing[c];
      header_ready[c] = segment_done[c] && !closing[c];
      status_item[c]  = st_ready && (st_chan == c[0]) && !discard[c];
      has_item[c]     = word_ready[c] || header_ready[c] || discard[c] || status_item[c];
    end

    pick = has_item[turn] ? turn : !turn;
    load = port_free && (has_item != 2'b00);

    for (int c = 0; c < 2; c++) begin
      discard_load[c] = load && (pick == c[0]) && discard[c];
      header_load[c]  = load && (pick == c[0]) && !discard[c] && header_ready[c];
      word_load[c]    = load && (pick == c[0]) && !discard[c] && !header_ready[c] && word_ready[c];
    end
    status_load = load && status_item[pick];

    for (int c = 0; c < 2; c++) begin
      to_late[c]      = take_bits[c] && full[c] && !word_load[c];
      release_late[c] = late_valid[c] && word_load[c];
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

      status_end[c]   = status_load && (st_chan == c[0]) && (st_index == 3'd4);
      data_done[c]    = last_seen[c] && (fill[c] == 6'd0) && (words_sent[c] == 3'd0);
      low_next[c]     = {1'b0, sum_low[c]} + {1'b0, bit_err2[11:0]};
      error_sum[c]    = sum_full[c] ? 24'hFFFFFF : {sum_high[c], sum_low[c]};

      // A flagged burst drops the words of its open segment, but never a complete segment.
      status_can_start[c] = status_req[c] && !st_busy && !high_valid
                            && (status_flagged[c] ? !segment_done[c] : data_done[c]);
    end
  end

  assign status_start[0] = status_can_start[0];
  assign status_start[1] = status_can_start[1] && !status_can_start[0];
  assign drop            = status_start & status_flagged;
  assign bit_stall       = full;

  // CHANNEL STATES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting  <= '0;
      last_seen  <= '0;
      late_valid <= '0;
      discard    <= '0;
      for (int c = 0; c < 2; c++) begin
        fill[c]       <= '0;
        words_sent[c] <= '0;
        late_data[c]  <= '0;
        late_pairs[c] <= '0;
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
        end else if (word_load[c]) begin
          fill[c] <= fill[c] + 6'(shift_n[c]) - 6'd32;
        end else begin
          fill[c] <= fill[c] + 6'(shift_n[c]);
        end

        if (drop[c] || header_load[c]) begin
          words_sent[c] <= 3'd0;
        end else if (word_load[c]) begin
          words_sent[c] <= words_sent[c] + 3'd1;
        end

        if (drop[c]) begin
          discard[c] <= 1'b1;
        end else if (discard_load[c]) begin
          discard[c] <= 1'b0;
        end
      end
    end
  end

  // ACCUMULATORS AND ERROR SUMS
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
      st_index <= '0;
    end else begin
      if (|status_start) begin
        st_busy  <= 1'b1;
        st_load  <= 1'b1;
        st_chan  <= status_start[1];
        st_index <= '0;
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
      end else if (|status_end) begin
        st_ready <= 1'b0;
        st_busy  <= 1'b0;
      end else if (status_load) begin
        st_index <= st_index + 3'd1;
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

  // NEXT WORD
  // Every header closes its segment at the top, which also numbers it. A data header of no words is
  // sent after a flagged burst's drop, and tells the top to forget the words of the open segment.
  // A flagged burst sends zero for its estimates and its error and count.
  logic        next_status;
  logic        next_last;
  logic [2:0]  next_count;
  logic [31:0] header;
  logic [31:0] status_word;
  logic [31:0] next_data;

  assign next_status = status_item[pick];
  assign next_count  = next_status ? 3'd4 : words_sent[pick];
  assign next_last   = next_status ? (st_index == 3'd4) : (discard[pick] || header_ready[pick]);
  assign header      = {1'b0, next_status, 2'b00, pick, tag[pick], 16'h0000, next_count};

  always_comb begin
    case (st_index)
      3'd0:    status_word = status_word0[st_chan];
      3'd1:    status_word = status_word1[st_chan];
      3'd2:    status_word = status_word2[st_chan];
      default: status_word = {quotient, 4'b0000, status_word0[st_chan][11:0]};
    endcase
    if (next_last) begin
      next_data = header;
    end else if (!next_status) begin
      next_data = acc_word[pick];
    end else if (status_flagged[st_chan] && (st_index != 3'd0)) begin
      next_data = 32'd0;
    end else begin
      next_data = status_word;
    end
  end

  // PORT REGISTERS
  // A word stays on the port until the top takes it.
  logic port_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
      res_last_q  <= 1'b0;
      res_chan_q  <= 1'b0;
      turn        <= 1'b0;
    end else if (load) begin
      res_valid_q <= 1'b1;
      res_last_q  <= next_last;
      res_chan_q  <= pick;
      turn        <= !pick;
    end else if (res_ready) begin
      res_valid_q <= 1'b0;
    end
  end

  brx_clk_gate u_port_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data_q <= '0;
    end else begin
      res_data_q <= next_data;
    end
  end

  assign res_valid = res_valid_q;
  assign res_last  = res_last_q;
  assign res_chan  = res_chan_q;
  assign res_data  = res_data_q;
  assign busy      = st_busy || res_valid_q || (discard != 2'b00);

endmodule
