// Unit test of the descriptor slots against models of acquisition, equalizer and packer.
module tb_brx_ctl;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   passed = 0;
  int   failed = 0;
  int   cycle = 0;

  always #4 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // DESCRIPTOR PINS AND PORT REGISTERS
  logic        pin_valid = 1'b0;
  logic        pin_chan = 1'b0;
  logic [63:0] pin_fields = '0;
  logic        pin_late = 1'b0;
  logic        pin_abort = 1'b0;
  logic [1:0]  pin_ready;
  logic [1:0]  pin_done;

  logic        dsc_valid;
  logic        dsc_chan;
  logic [63:0] fields;
  logic        dsc_late;
  logic        dsc_abort;
  logic [1:0]  dsc_ready;
  logic [1:0]  dsc_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsc_valid <= 1'b0;
      dsc_chan  <= 1'b0;
      fields    <= '0;
      dsc_late  <= 1'b0;
      dsc_abort <= 1'b0;
      pin_ready <= '0;
      pin_done  <= '0;
    end else begin
      dsc_valid <= pin_valid;
      dsc_chan  <= pin_chan;
      fields    <= pin_fields;
      dsc_late  <= pin_late;
      dsc_abort <= pin_abort;
      pin_ready <= dsc_ready;
      pin_done  <= dsc_done;
    end
  end

  // Fields: modem 7, start 24, length 12, mod 2, profile 2, tag 8, step 3, plen 6.
  logic [6:0]  f_modem;
  logic [23:0] f_start;
  logic [11:0] f_length;
  logic [1:0]  f_mod;
  logic [1:0]  f_profile;
  logic [7:0]  f_tag;
  logic [2:0]  f_step;
  logic [5:0]  f_plen;
  assign {f_modem, f_start, f_length, f_mod, f_profile, f_tag, f_step, f_plen} = fields;

  // DUT
  logic        hold = 1'b0;
  logic [1:0]  busy;
  logic [1:0]  acq_start;
  logic [23:0] acq_s0;
  logic [1:0]  acq_profile;
  logic [1:0]  acq_done = '0;
  logic [1:0]  acq_busy = '0;
  logic        acq_found = 1'b0;
  logic        acq_overrun = 1'b0;
  logic [15:0] acq_timing = '0;
  logic [1:0][15:0] acq_freq = '0;
  logic [15:0] acq_amp = '0;
  logic [1:0][15:0] acq_phase = '0;
  logic [1:0][15:0] burst_freq;
  logic        burst_abort;
  logic [1:0]  eq_start;
  logic [6:0]  eq_modem;
  logic [1:0]  eq_mod;
  logic [6:0]  eq_plen;
  logic [1:0]  eq_profile;
  logic [11:0] eq_length;
  logic [14:0] eq_seed;
  logic [1:0]  eq_done = '0;
  logic        eq_done_overrun = 1'b0;
  logic [7:0]  tag [2];
  logic [1:0]  status_req;
  logic [1:0]  status_flagged;
  logic [31:0] status_word0 [2];
  logic [31:0] status_word1 [2];
  logic [31:0] status_word2 [2];
  logic [1:0]  status_sent = '0;

  brx_ctl u_ctl (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .dsc_valid(dsc_valid), .dsc_chan(dsc_chan), .dsc_modem(f_modem),
    .dsc_start(f_start), .dsc_length(f_length), .dsc_mod(f_mod), .dsc_profile(f_profile), .dsc_tag(f_tag),
    .dsc_step(f_step), .dsc_plen({1'b1, f_plen}), .dsc_seed({f_tag, f_modem}), .dsc_late(dsc_late),
    .dsc_abort(dsc_abort), .dsc_ready(dsc_ready), .ready_shown(pin_ready), .dsc_done(dsc_done), .hold(hold), .busy(busy),
    .acq_start(acq_start), .acq_s0(acq_s0), .acq_profile(acq_profile), .acq_busy(acq_busy), .acq_done(acq_done),
    .acq_found(acq_found), .acq_overrun(acq_overrun), .acq_timing(acq_timing), .acq_freq(acq_freq),
    .acq_amp(acq_amp), .acq_phase(acq_phase), .burst_abort(burst_abort),
    .burst_freq(burst_freq), .eq_start(eq_start),
    .eq_modem(eq_modem), .eq_mod(eq_mod), .eq_plen(eq_plen), .eq_profile(eq_profile), .eq_length(eq_length),
    .eq_seed(eq_seed), .eq_done(eq_done), .eq_done_overrun(eq_done_overrun), .tag(tag), .status_req(status_req),
    .status_flagged(status_flagged), .status_word0(status_word0), .status_word1(status_word1),
    .status_word2(status_word2), .status_sent(status_sent)
  );

  // BURST RECORDS
  // Outcome: 0 found, 1 not found, 2 overrun in acquisition, 3 overrun in the equalizer.
  typedef struct {
    logic [63:0] fields;
    bit          late;
    int          outcome;
    bit          aborted;
    bit          acquired;
  } burst_t;

  burst_t sent [2][$];                 // in the partition, oldest first
  int     acquiring [2];               // 1 while an acquisition runs, else -1
  burst_t acq_burst [2];
  int     acq_time [2];
  int     equalizing [2];
  int     eq_time [2];
  int     status_time [2];
  int     statuses [2];
  int     dones [2];
  int     acq_starts;
  bit     acq_hold = 1'b0;

  // Timing and amplitude from the descriptor's bits, within the status fields' range for most bursts and past
  // it for a few, which the status shows saturated.
  function automatic logic [63:0] estimates(input logic [63:0] f);
    logic [15:0] timing;
    logic [15:0] amp;
    timing = (f[5:4] == 2'b00) ? f[31:16] : 16'(signed'(f[27:16]));
    amp    = (f[5:4] == 2'b11) ? ~f[31:16] : {2'b00, ~f[29:16]};
    return {timing, f[15:0], amp, ~f[15:0]};
  endfunction

  function automatic logic [63:0] status_estimates(input logic [63:0] f);
    logic [63:0] e;
    logic [15:0] timing;
    logic [15:0] amp;
    e      = estimates(f);
    timing = e[63:48];
    amp    = e[31:16];
    if (signed'(timing) > 16'sd2047) timing = 16'd2047;
    if (signed'(timing) < -16'sd2048) timing = -16'sd2048;
    if (amp > 16'd16383) amp = 16'd16383;
    return {timing, e[47:32], amp, e[15:0]};
  endfunction

  // ACQUISITION AND EQUALIZER MODELS
  always @(posedge clk) begin
    logic [1:0] acq_now;
    logic [1:0] eq_now;
    acq_now = '0;
    eq_now  = '0;
    for (int c = 0; c < 2; c++) begin
      if (acq_start[c]) begin
        burst_t b;
        int     index;
        index = 0;
        while (index < sent[c].size() - 1 && (sent[c][index].late || sent[c][index].acquired)) index++;
        sent[c][index].acquired = 1'b1;
        b = sent[c][index];
        acq_starts++;
        check(!b.late, "no acquisition of a late descriptor");
        check(acq_s0 == (b.fields[56:33] >> b.fields[8:6]) && acq_profile == b.fields[18:17],
              $sformatf("channel %0d acquisition s0 %06x and profile", c, acq_s0));
        acquiring[c] = 1;
        acq_burst[c] = b;
        acq_time[c]  = cycle + $urandom_range(300, 20);
      end else if (acquiring[c] >= 0 && cycle == acq_time[c] && acq_now == 2'b00 && !acq_hold) begin
        burst_t b;
        b = acq_burst[c];
        acq_now[c] = 1'b1;
        acq_found   <= (b.outcome != 1);
        acq_overrun <= (b.outcome == 2);
        {acq_timing, acq_freq[c], acq_amp, acq_phase[c]} <= estimates(b.fields);
        acquiring[c] = -1;
      end else if (acquiring[c] >= 0 && cycle >= acq_time[c]) begin
        acq_time[c] = cycle + 1;
      end

      if (eq_start[c]) begin
        burst_t b;
        b = sent[c][0];
        check(b.outcome == 0 || b.outcome == 3, "equalizer starts only on a found burst");
        check({eq_modem, eq_length, eq_mod, eq_profile, eq_plen, eq_seed}
              == {b.fields[63:57], b.fields[32:21], b.fields[20:19], b.fields[18:17], 1'b1, b.fields[5:0],
                  b.fields[16:9], b.fields[63:57]},
              $sformatf("channel %0d equalizer fields", c));
        equalizing[c] = 0;
        eq_time[c]    = cycle + $urandom_range(400, 10);
      end else if (equalizing[c] >= 0 && cycle >= eq_time[c] && eq_now == 2'b00) begin
        eq_now[c] = 1'b1;
        eq_done_overrun <= (sent[c][0].outcome == 3);
        check(burst_freq[c] == estimates(sent[c][0].fields)[47:32],
              $sformatf("channel %0d frequency %04x of the equalized burst", c, burst_freq[c]));
        equalizing[c] = -1;
      end
    end
    acq_done <= acq_now;
    eq_done  <= eq_now;
    // Nonblocking, so that every register of the partition sees the edge's old value, gated or not.
    acq_busy <= {acquiring[1] >= 0, acquiring[0] >= 0};
  end

  // PACKER MODEL
  always @(posedge clk) begin
    status_sent <= '0;
    for (int c = 0; c < 2; c++) begin
      if (status_req[c] && !status_sent[c] && status_time[c] < 0) begin
        status_time[c] = cycle + $urandom_range(20, 1);
      end else if (status_req[c] && status_time[c] >= 0 && cycle >= status_time[c]) begin
        burst_t      b;
        logic [3:0]  flags;
        logic [63:0] est;
        b = sent[c].pop_front();
        flags = {b.late, b.aborted, b.outcome == 1, b.outcome >= 2};
        est   = status_estimates(b.fields);
        check(status_word0[c] == {flags, b.fields[20:19], b.fields[18:17], b.fields[63:57], 5'd0, b.fields[32:21]},
              $sformatf("channel %0d status word 0 %08x flags %b", c, status_word0[c], flags));
        // The packer sends a flagged burst's estimates as zero, whatever the slot holds.
        if (flags == 0) begin
          check({status_word1[c], status_word2[c]} == est,
                $sformatf("channel %0d estimates %08x %08x against %016x", c, status_word1[c], status_word2[c], est));
        end
        check(status_flagged[c] == (flags != 0), "flagged status");
        check(tag[c] == b.fields[16:9], "tag of the status");
        status_sent[c] <= 1'b1;
        status_time[c] = -1;
        statuses[c]++;
      end
    end
  end

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (pin_done[c]) dones[c]++;
    end
  end

  // TOP MODEL
  int   ready_errors = 0;
  bit   pins_busy = 1'b0;
  int   ignore_until [2] = '{0, 0};

  task automatic send(input int c, input bit late, input int outcome);
    logic [63:0] f;
    burst_t      b;
    @(negedge clk);
    while (!(pin_ready[c] && cycle >= ignore_until[c]) || pins_busy) @(negedge clk);
    pins_busy = 1'b1;
    f = {$urandom(), $urandom()};
    f[8:6] = 3'($urandom_range(5, 0));
    if (f[32:21] == 0) f[21] = 1'b1;
    b.fields  = f;
    b.late    = late;
    b.outcome = outcome;
    b.aborted = 1'b0;
    b.acquired = 1'b0;
    pin_valid  <= 1'b1;
    pin_chan   <= c[0];
    pin_fields <= f;
    pin_late   <= late;
    ignore_until[c] = cycle + 5;
    sent[c].push_back(b);
    @(negedge clk);
    pin_valid <= 1'b0;
    pins_busy = 1'b0;
    @(negedge clk);
    if (pin_ready[c] !== 1'b0) ready_errors++;
  endtask

  initial begin
    #2ms;
    $error("tb_brx_ctl timed out: statuses %0d %0d, queued %0d %0d, acquiring %0d %0d, equalizing %0d %0d",
           statuses[0], statuses[1], sent[0].size(), sent[1].size(), acquiring[0], acquiring[1],
           equalizing[0], equalizing[1]);
    $display("w %b a %b e %b est %b", u_ctl.w_valid, u_ctl.a_valid, u_ctl.e_valid, u_ctl.e_status);
    $finish;
  end

  // The channel's slot is taken at the pins two cycles after the descriptor. Pins change at falling edges,
  // away from the rising edge at which the port registers and the models sample.
  initial begin
    acquiring    = '{-1, -1};
    equalizing   = '{-1, -1};
    status_time  = '{-1, -1};
    statuses     = '{0, 0};
    dones        = '{0, 0};
    acq_starts   = 0;
    repeat (3) @(negedge clk);
    check(pin_ready == 2'b00, "dsc_ready low in reset");
    rst_n <= 1'b1;

    // Normal flow on both channels, with every outcome and late descriptors
    fork
      begin
        send(0, 0, 0);
        send(0, 0, 0);
        send(0, 1, 0);
        send(0, 0, 1);
        send(0, 0, 2);
        send(0, 0, 3);
        send(0, 0, 0);
      end
      begin
        send(1, 0, 0);
        send(1, 1, 0);
        send(1, 0, 0);
        send(1, 0, 0);
        send(1, 0, 1);
      end
    join
    fork
      wait (statuses[0] == 7 && statuses[1] == 5);
      repeat (20000) @(negedge clk);
    join_any
    check(statuses[0] == 7 && statuses[1] == 5, "every descriptor ends in one status, in order");
    repeat (4) @(negedge clk);
    check(dones[0] == 7 && dones[1] == 5, "dsc_done once a status");
    check(busy == 2'b00, "channels idle");

    // Abort with all three slots of channel 0 and two of channel 1 taken
    send(0, 0, 0);
    send(0, 0, 0);
    send(0, 0, 0);
    send(1, 0, 0);
    send(1, 1, 0);
    wait (equalizing[0] >= 0);
    @(negedge clk);
    pin_abort <= 1'b1;
    @(negedge clk);
    pin_abort <= 1'b0;
    @(negedge clk);
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < sent[c].size(); i++) sent[c][i].aborted = 1'b1;
    end
    equalizing = '{-1, -1};
    acquiring  = '{-1, -1};
    fork
      wait (statuses[0] == 10 && statuses[1] == 7);
      repeat (2000) @(negedge clk);
    join_any
    check(statuses[0] == 10 && statuses[1] == 7, "an abort ends every slot with a status");

    // A descriptor after the abort runs normally
    send(1, 0, 0);
    fork
      wait (statuses[1] == 8);
      repeat (5000) @(negedge clk);
    join_any
    check(statuses[1] == 8, "a burst after the abort completes");

    // Hold keeps dsc_ready low
    hold <= 1'b1;
    repeat (3) @(negedge clk);
    check(pin_ready == 2'b00, "dsc_ready low while held");
    hold <= 1'b0;
    repeat (3) @(negedge clk);
    check(pin_ready == 2'b11, "dsc_ready high again");

    // Three descriptors taken while the first is still acquired, a fourth refused
    acq_hold = 1'b1;
    send(1, 0, 0);
    send(1, 0, 0);
    send(1, 1, 0);
    repeat (20) @(negedge clk);
    check(pin_ready[1] == 1'b0 && equalizing[1] < 0, "three held with none equalized, and no fourth taken");
    acq_hold = 1'b0;
    fork
      wait (statuses[1] == 11);
      repeat (5000) @(negedge clk);
    join_any
    check(statuses[1] == 11, "the three end in order");

    // A third descriptor on its way while the first one's acquisition ends
    for (int gap = 0; gap < 4; gap++) begin
      acq_hold = 1'b1;
      send(0, 0, 0);
      send(0, 0, 0);
      while (!(pin_ready[0] && cycle >= ignore_until[0])) @(negedge clk);
      acq_hold = 1'b0;
      repeat (gap) @(negedge clk);
      send(0, 0, 0);
      fork
        wait (statuses[0] == 13 + 3 * gap);
        repeat (5000) @(negedge clk);
      join_any
      check(statuses[0] == 13 + 3 * gap, $sformatf("three end in order with an acquisition ending %0d cycles ahead", gap));
    end

    check(ready_errors == 0, "dsc_ready low two cycles after each descriptor");
    $display("tb_brx_ctl: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("tb_brx_ctl failed");
    $finish;
  end

endmodule
