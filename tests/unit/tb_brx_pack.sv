// Unit test of the packer: bits of both channels, stalls, statuses and an abort.
module tb_brx_pack;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   passed = 0;
  int   failed = 0;
  int   cycle = 0;

  always #4 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic        bit_valid = 1'b0;
  logic        bit_chan = 1'b0;
  logic [5:0]  bit_data = '0;
  logic [2:0]  bit_count = '0;
  logic        bit_last = 1'b0;
  logic [23:0] bit_err2 = '0;
  logic [1:0]  bit_stall;
  logic        test_mode = 1'b0;
  logic [1:0]  burst_start = '0;
  logic        burst_abort = 1'b0;
  logic [7:0]  tag [2];
  logic [1:0]  status_req = '0;
  logic [1:0]  status_flagged = '0;
  logic [31:0] status_word0 [2];
  logic [31:0] status_word1 [2];
  logic [31:0] status_word2 [2];
  logic [1:0]  status_sent;
  logic        busy;
  logic        res_valid;
  logic        res_last;
  logic        res_chan;
  logic [31:0] res_data;

  // PORT
  // The partition's input register delays the take by one cycle.
  logic        res_ready_pin;
  logic        res_ready_q;
  int          sink_errors;
  int          sink_segments;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_ready_q <= 1'b0;
    end else begin
      res_ready_q <= res_ready_pin;
    end
  end

  brx_pack u_pack (.*, .res_ready(res_ready_q));

  tb_res_sink #(.TAKE_DELAY(12)) u_sink (
    .clk(clk), .rst_n(rst_n), .res_ready(res_ready_pin), .res_valid(res_valid), .res_last(res_last),
    .res_chan(res_chan), .res_data(res_data), .errors(sink_errors), .segments(sink_segments)
  );

  // BURSTS
  typedef struct {
    int length;
    int bits;
    int tag;
    int abort_after;                 // symbols before an abort, or -1
    int err2_max;                    // a negative value is used as it stands
  } burst_t;

  burst_t plan [2][$];
  int     running [2];               // 0 idle, 1 symbols, 2 status requested, 3 status sent
  int     remaining [2];
  int     next_time [2];
  logic   scheduled_stall [2];
  burst_t current [2];
  bit     sent_bits [2][$];
  longint err_sum [2];
  int     symbols_sent [2];
  int     aborted [2];
  int     bursts_done [2];
  int     stall_cycles [2];
  int     late_symbols;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // Channel 1 decides on the stall one symbol early, which tests the margin of one late symbol.
  always @(posedge clk) begin
    bit taken;
    taken = 1'b0;
    bit_valid   <= 1'b0;
    burst_start <= '0;
    for (int c = 0; c < 2; c++) begin
      if (bit_stall[c]) stall_cycles[c]++;
      if (rst_n && running[c] == 0 && plan[c].size() != 0 && !status_sent[c] && !status_req[c]) begin
        current[c]      = plan[c].pop_front();
        running[c]      = 1;
        remaining[c]    = current[c].length;
        next_time[c]    = cycle + 3;
        tag[c]         <= 8'(current[c].tag);
        status_word0[c] <= {20'($urandom()), 12'(current[c].length)};
        status_word1[c] <= $urandom();
        status_word2[c] <= $urandom();
        burst_start[c] <= 1'b1;
        sent_bits[c].delete();
        err_sum[c]      = 0;
        symbols_sent[c] = 0;
        aborted[c]      = 0;
        scheduled_stall[c] = 1'b0;
      end else if (running[c] == 1 && cycle >= next_time[c] && !taken
                   && !(c == 0 ? bit_stall[0] : scheduled_stall[1])) begin
        logic [5:0] data;
        int         err2;
        data = 6'($urandom());
        if (current[c].err2_max < 0) begin
          err2 = -current[c].err2_max;
        end else begin
          err2 = (current[c].err2_max == 0) ? 0 : $urandom_range(current[c].err2_max, 0);
        end
        taken = 1'b1;
        if (bit_stall[c]) late_symbols++;
        bit_valid <= 1'b1;
        bit_chan  <= c[0];
        bit_data  <= data;
        bit_count <= 3'(current[c].bits);
        bit_last  <= (remaining[c] == 1);
        bit_err2  <= 24'(err2);
        for (int k = 0; k < current[c].bits; k++) sent_bits[c].push_back(data[5-k]);
        err_sum[c] += err2;
        symbols_sent[c]++;
        remaining[c]--;
        next_time[c] = cycle + $urandom_range(24, 2);
        scheduled_stall[c] = bit_stall[c];
        if (remaining[c] == 0) begin
          running[c]    = 2;
          next_time[c]  = cycle + $urandom_range(30, 5);
        end else if (symbols_sent[c] == current[c].abort_after) begin
          burst_abort <= 1'b1;
        end
      end else if (running[c] == 1 && c == 1 && scheduled_stall[1]) begin
        scheduled_stall[1] = bit_stall[1];
      end else if (running[c] == 2 && cycle >= next_time[c] && !status_req[c]) begin
        status_req[c]     <= 1'b1;
        status_flagged[c] <= (aborted[c] != 0);
      end
    end
  end

  // Every running burst stops at an abort and ends with a flagged status.
  always @(posedge clk) begin
    if (burst_abort) begin
      burst_abort <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        if (running[c] == 1) begin
          running[c]   = 2;
          aborted[c]   = 1;
          next_time[c] = cycle + 2;
        end
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (status_sent[c]) begin
        status_req[c] <= 1'b0;
        running[c]     = 3;
      end
    end
  end

  // RESULTS
  logic [31:0] got_words [2][$];
  int          next_number [2] = '{0, 0};

  task automatic check_status(input int c, input tb_res_pkg::segment_t s);
    logic [31:0] expected [$];
    logic [31:0] word;
    int          n;
    longint      mse;
    expected.delete();
    n = 0;
    word = '0;
    for (int i = 0; i < sent_bits[c].size(); i++) begin
      word[31-n] = sent_bits[c][i];
      n++;
      if (n == 32) begin
        expected.push_back(word);
        word = '0;
        n = 0;
      end
    end
    if (n != 0) expected.push_back(word);
    check(s.payload[0] == status_word0[c], $sformatf("channel %0d status word 0 as given", c));
    if (aborted[c] != 0) begin
      bit prefix;
      check(s.payload[1] == 32'd0 && s.payload[2] == 32'd0,
            $sformatf("channel %0d aborted status words 1 and 2 are zero", c));
      prefix = (got_words[c].size() <= expected.size()) && (got_words[c].size() % 4 == 0);
      for (int i = 0; i < got_words[c].size(); i++) begin
        if (i < expected.size() && got_words[c][i] != expected[i]) prefix = 0;
      end
      check(prefix, $sformatf("channel %0d aborted burst sent whole segments of its data only", c));
      check(s.payload[3] == 32'd0, $sformatf("channel %0d aborted status word 3 is zero", c));
    end else begin
      check(s.payload[1] == status_word1[c] && s.payload[2] == status_word2[c],
            $sformatf("channel %0d status words 1 and 2 as given", c));
      mse = (err_sum[c] * 16) / symbols_sent[c];
      if (mse > 65535) mse = 65535;
      if (got_words[c] != expected) begin
        for (int i = 0; i < expected.size(); i++) $display("word %0d expected %08x got %08x", i, expected[i], got_words[c][i]);
      end
      check(got_words[c] == expected, $sformatf("channel %0d tag %0d: %0d payload words as sent (got %0d)",
            c, s.tag, expected.size(), got_words[c].size()));
      check(s.payload[3] == {16'(mse), 4'b0, 12'(symbols_sent[c])},
            $sformatf("channel %0d MSE and count %08x against %04x %0d", c, s.payload[3], mse, symbols_sent[c]));
    end
    bursts_done[c]++;
    got_words[c].delete();
    running[c] = 0;
  endtask

  always @(posedge clk) begin
    while (u_sink.queue.size() != 0) begin
      tb_res_pkg::segment_t s;
      int c;
      s = u_sink.queue.pop_front();
      c = s.channel & 1;
      check(s.channel >> 1 == 0, "header bits 29:28 are zero");
      check(s.tag == current[c].tag, $sformatf("channel %0d segment tag", c));
      check(s.number == next_number[c], $sformatf("channel %0d segment number %0d against %0d", c, s.number, next_number[c]));
      next_number[c]++;
      if (s.kind == 1) begin
        check(s.count == 4, "status segment has four words");
        check_status(c, s);
        next_number[c] = 0;
      end else begin
        check(s.kind == 0, "data or status kind");
        for (int k = 0; k < s.count; k++) got_words[c].push_back(s.payload[k]);
      end
    end
  end

  // PORT TURNS
  // When both channels have a word or header ready, the port goes to the one it did not serve last.
  int turn_errors = 0;
  int both_ready = 0;
  int last_served = 1;

  always @(posedge clk) begin
    if (rst_n && u_pack.load) begin
      if (u_pack.has_item == 2'b11) begin
        both_ready++;
        if (int'(u_pack.pick) == last_served) turn_errors++;
      end
      last_served = int'(u_pack.pick);
    end
  end

  // SCENARIO
  initial begin
    running      = '{0, 0};
    bursts_done  = '{0, 0};
    stall_cycles = '{0, 0};
    late_symbols = 0;
    tag[0] = '0;
    tag[1] = '0;
    status_word0 = '{32'd0, 32'd0};
    status_word1 = '{32'd0, 32'd0};
    status_word2 = '{32'd0, 32'd0};
    // length, bits, tag, abort after, largest |e|^2
    plan[0].push_back('{64, 6, 11, -1, 5000});
    plan[0].push_back('{16, 6, 12, -1, 5000});
    plan[0].push_back('{1, 6, 13, -1, 300});
    plan[0].push_back('{500, 6, 14, -1, 100000});
    plan[0].push_back('{37, 4, 15, -1, 16777215});
    plan[0].push_back('{200, 6, 16, 150, 5000});
    plan[0].push_back('{33, 2, 17, -1, 0});
    plan[0].push_back('{2, 2, 18, -1, -8388608});
    plan[1].push_back('{16, 2, 21, -1, 900});
    plan[1].push_back('{32, 4, 22, -1, 900});
    plan[1].push_back('{1, 2, 23, -1, 900});
    plan[1].push_back('{700, 4, 24, -1, 70000});
    plan[1].push_back('{45, 6, 25, -1, 1});
    plan[1].push_back('{400, 2, 26, -1, 2000});
    plan[1].push_back('{29, 6, 27, -1, 2000});
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    fork
      wait (bursts_done[0] == 8 && bursts_done[1] == 7);
      repeat (60000) @(posedge clk);
    join_any
    repeat (20) @(posedge clk);
    check(bursts_done[0] == 8 && bursts_done[1] == 7, $sformatf("every burst ends in a status (%0d, %0d)",
          bursts_done[0], bursts_done[1]));
    check(sink_errors == 0, "result port timing and format");
    check(stall_cycles[0] > 0 && stall_cycles[1] > 0, "both channels were stalled at least once");
    check(!busy && res_valid == 1'b0, "packer idle at the end");
    check(both_ready > 0 && turn_errors == 0,
          $sformatf("the channels take the port in turn (%0d loads with both ready)", both_ready));
    check(late_symbols > 0, $sformatf("symbols given after the stall rose were taken (%0d)", late_symbols));
    $display("tb_brx_pack: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("tb_brx_pack failed");
    $finish;
  end

endmodule
