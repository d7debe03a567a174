// Unit test of the descriptor queue and the scheduler against four partition models.
`timescale 1ns/1ps
module tb_chip_sched;

  localparam real CORE_HALF_NS = 3.846;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic smp_alive = 1'b0;
  int   passed = 0;
  int   failed = 0;

  always #(CORE_HALF_NS) clk = ~clk;

  // DESIGN UNDER TEST
  logic             in_valid = 1'b0;
  logic [57:0]      in_data = '0;
  logic             in_pop;
  logic             overflow;
  logic [7:0]       nonempty;
  logic             rd_req;
  logic [2:0]       rd_chan;
  logic             rd_grant;
  logic [63:0]      rd_data;
  logic             pop;
  logic [2:0]       pop_chan;
  logic [23:0]      timestamp = '0;
  logic [7:0][2:0]  rate_step;
  logic [3:0][6:0]  profile_plen;
  logic [3:0][14:0] profile_seed;
  logic [1:0]       profile;
  logic [3:0][1:0]  dsc_ready;
  logic [3:0]       dsc_valid;
  logic             dsc_chan;
  logic [6:0]       dsc_modem;
  logic [23:0]      dsc_start;
  logic [11:0]      dsc_length;
  logic [1:0]       dsc_mod;
  logic [1:0]       dsc_profile;
  logic [7:0]       dsc_tag;
  logic [2:0]       dsc_step;
  logic [6:0]       dsc_plen;
  logic [14:0]      dsc_seed;
  logic             dsc_late;
  logic             dsc_abort;
  logic             late_event;

  brx_dsc_queue u_dsc_queue (
    .core_clk    (clk),
    .core_rst_n  (rst_n),
    .test_mode   (1'b0),
    .flush       (!smp_alive),
    .mem_hold    (1'b0),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_pop      (in_pop),
    .overflow    (overflow),
    .nonempty    (nonempty),
    .rd_req      (rd_req),
    .rd_chan     (rd_chan),
    .rd_grant    (rd_grant),
    .rd_data     (rd_data),
    .pop         (pop),
    .pop_chan    (pop_chan),
    .bist_en     (2'b00),
    .bist_enable (2'b00),
    .bist_write  (2'b00),
    .bist_addr   ('0),
    .bist_wdata  ('0)
  );

  brx_sched u_sched (
    .core_clk     (clk),
    .core_rst_n   (rst_n),
    .test_mode    (1'b0),
    .smp_alive    (smp_alive),
    .nonempty     (nonempty),
    .rd_req       (rd_req),
    .rd_chan      (rd_chan),
    .rd_grant     (rd_grant),
    .rd_data      (rd_data[54:0]),
    .pop          (pop),
    .pop_chan     (pop_chan),
    .timestamp    (timestamp),
    .rate_step    (rate_step),
    .profile      (profile),
    .profile_plen (profile_plen[profile]),
    .profile_seed (profile_seed[profile]),
    .dsc_ready    (dsc_ready),
    .dsc_valid    (dsc_valid),
    .dsc_chan     (dsc_chan),
    .dsc_modem    (dsc_modem),
    .dsc_start    (dsc_start),
    .dsc_length   (dsc_length),
    .dsc_mod      (dsc_mod),
    .dsc_profile  (dsc_profile),
    .dsc_tag      (dsc_tag),
    .dsc_step     (dsc_step),
    .dsc_plen     (dsc_plen),
    .dsc_seed     (dsc_seed),
    .dsc_late     (dsc_late),
    .dsc_abort    (dsc_abort),
    .late_event   (late_event)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // DESCRIPTOR FIFO MODEL
  logic [57:0] arriving [$];

  always @(posedge clk) begin
    if (in_pop) void'(arriving.pop_front());
  end

  always @(negedge clk) begin
    in_valid = arriving.size() != 0;
    in_data  = in_valid ? arriving[0] : '0;
  end

  // PARTITION MODELS
  // Each channel has three slots. dsc_ready shows a free slot two cycles
  // late, as the partition's port registers do, and slots free up at random.
  // A held channel shows no free slot.
  int  free [8];
  bit  held [8];
  bit  ready_early [8];
  int  slot_errors = 0;
  int  aborts = 0;
  int  lates = 0;

  for (genvar c = 0; c < 8; c++) begin : g_chan
    always @(posedge clk) begin
      if (!rst_n) begin
        free[c] = 3;
      end else begin
        if (dsc_valid[c / 2] && (dsc_chan == c[0])) begin
          if (!dsc_ready[c / 2][c % 2] || (free[c] == 0)) slot_errors++;
          free[c]--;
        end
        if (dsc_abort) free[c] = 3;
        if ((free[c] < 3) && ($urandom_range(0, 40) == 0)) free[c]++;
      end
      ready_early[c] <= rst_n && (free[c] > 0) && !held[c];
      dsc_ready[c / 2][c % 2] <= ready_early[c];
    end
  end

  always @(posedge clk) begin
    aborts += dsc_abort;
    lates += late_event;
  end

  // SCOREBOARD
  // Descriptors of one channel leave in their order, with the settings of
  // their channel and profile, marked late as the timestamp says.
  logic [57:0] queued [8][$];
  int          sent [8];
  int          order_errors = 0;
  int          late_errors = 0;
  int          overflows = 0;

  function automatic bit is_late(input logic [23:0] start, input logic [2:0] step, input logic [23:0] now);
    logic [23:0] past = now - start + (24'd8 << step);
    return (past != 24'd0) && !past[23];
  endfunction

  always @(posedge clk) begin
    overflows += overflow;
    for (int n = 0; n < 4; n++) begin
      if (dsc_valid[n]) begin
        automatic int          c = 2 * n + dsc_chan;
        automatic logic [57:0] want;

        sent[c]++;
        if (queued[c].size() == 0) begin
          order_errors++;
          $error("channel %0d: descriptor tag %0d sent, none queued", c, dsc_tag);
        end else begin
          want = queued[c].pop_front();
          if ({3'(c), dsc_modem, dsc_start, dsc_length, dsc_mod, dsc_profile, dsc_tag} != want
              || dsc_step != rate_step[c] || dsc_plen != profile_plen[dsc_profile]
              || dsc_seed != profile_seed[dsc_profile]) begin
            order_errors++;
            $error("channel %0d: descriptor tag %0d sent, tag %0d expected, or its settings differ", c, dsc_tag, want[7:0]);
          end
          if (dsc_late != is_late(dsc_start, dsc_step, timestamp)) begin
            late_errors++;
            $error("channel %0d: tag %0d late is %0b at timestamp 0x%06x", c, dsc_tag, dsc_late, timestamp);
          end
        end
      end
    end
  end

  function automatic logic [57:0] descriptor(input int c, input int tag, input logic [23:0] start);
    return {3'(c), 7'(tag * 3), start, 12'(tag + 1), 2'(tag % 3), 2'(tag % 4), 8'(tag)};
  endfunction

  task automatic offer(input int c, input int tag, input logic [23:0] start, input bit accepted);
    arriving.push_back(descriptor(c, tag, start));
    if (accepted) queued[c].push_back(descriptor(c, tag, start));
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  int tag = 0;
  int total;

  initial begin
    for (int c = 0; c < 8; c++) rate_step[c] = 3'(c % 6);
    for (int p = 0; p < 4; p++) begin
      profile_plen[p] = 7'(32 + 8 * p);
      profile_seed[p] = 15'(16'h1234 * (p + 1));
    end
    #(1.0);
    rst_n = 1'b0;
    #(50.0);
    rst_n = 1'b1;
    settle(5);
    smp_alive = 1'b1;
    timestamp = 24'h100000;

    // Traffic on every channel, in time
    for (int round = 0; round < 12; round++) begin
      for (int c = 0; c < 8; c++) begin
        offer(c, tag, timestamp + 24'h1000, 1'b1);
        tag++;
      end
    end
    settle(3000);
    total = 0;
    for (int c = 0; c < 8; c++) total += sent[c];
    check(total == 96 && order_errors == 0, $sformatf("96 descriptors leave in order per channel, %0d sent", total));
    check(slot_errors == 0, "no descriptor goes to a channel without a free slot");

    // A held channel blocks only itself
    held[5] = 1'b1;
    settle(400);
    for (int round = 0; round < 6; round++) begin
      for (int c = 0; c < 8; c++) begin
        offer(c, tag, timestamp + 24'h1000, 1'b1);
        tag++;
      end
    end
    settle(2000);
    check(queued[5].size() == 6, "a channel without free slots keeps its descriptors");
    check(queued[0].size() + queued[1].size() + queued[2].size() + queued[3].size() + queued[4].size()
          + queued[6].size() + queued[7].size() == 0, "the other channels are not blocked behind it");

    // Overflow: 32 entries a channel
    for (int k = 0; k < 28; k++) begin
      offer(5, tag, timestamp + 24'h1000, k < 26);
      tag++;
    end
    settle(300);
    check(overflows == 2, $sformatf("two descriptors beyond 32 overflow, %0d counted", overflows));
    held[5] = 1'b0;
    settle(6000);
    check(queued[5].size() == 0 && order_errors == 0, "the full channel drains in order");

    // Late marking at the window edge and across the timestamp wrap
    held[1] = 1'b1;
    settle(400);
    timestamp = 24'h200000;
    offer(1, tag, 24'h200000 + (24'd8 << 1), 1'b1);
    tag++;
    offer(1, tag, 24'h200000 + (24'd8 << 1) - 24'd1, 1'b1);
    tag++;
    offer(1, tag, 24'h200000 - 24'h7FFFE0, 1'b1);
    tag++;
    offer(1, tag, 24'h200000 + 24'h7FFFF0, 1'b1);
    tag++;
    settle(50);
    held[1] = 1'b0;
    settle(2000);
    timestamp = 24'hFFFFF0;
    held[2] = 1'b1;
    settle(400);
    offer(2, tag, 24'h000100, 1'b1);
    tag++;
    offer(2, tag, 24'hFFFF00, 1'b1);
    tag++;
    settle(50);
    held[2] = 1'b0;
    settle(2000);
    check(queued[1].size() + queued[2].size() == 0, "the late-check descriptors are all sent");
    check(late_errors == 0, "late marks follow start - 8 x 2^k, modulo 2^24 within 2^23");
    check(lates == 3, $sformatf("three late descriptors counted, %0d seen", lates));

    // Sample-domain reset: flush and abort
    held[3] = 1'b1;
    settle(400);
    for (int k = 0; k < 5; k++) begin
      offer(3, tag, timestamp + 24'h1000, 1'b0);
      tag++;
    end
    settle(100);
    smp_alive = 1'b0;
    settle(10);
    check(aborts == 1, "one dsc_abort pulse on the sample-domain reset");
    check(nonempty == 8'd0, "the queue is flushed");
    held[3] = 1'b0;
    settle(20);
    smp_alive = 1'b1;
    offer(3, tag, timestamp + 24'h1000, 1'b1);
    tag++;
    settle(300);
    check(queued[3].size() == 0 && order_errors == 0, "after the reset only new descriptors are sent");
    check(slot_errors == 0, "no descriptor ever went to a channel without a free slot");

    $display("tb_chip_sched: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("tb_chip_sched failed");
    $finish;
  end

endmodule
