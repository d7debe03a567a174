// Unit test of the result arbiter, output FIFO and byte serializer on the output bus.
`timescale 1ns/1ps
module tb_chip_out_tx;

  localparam real CORE_HALF_NS = 3.846;
  localparam int  SEGMENTS     = 60;   // per partition

  logic core_clk = 1'b0;
  logic core_rst_pad = 1'b1;
  int   passed = 0;
  int   failed = 0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  // CLOCKS AND RESETS
  logic clk;
  logic rst_n;
  logic out_div_clk;
  logic out_phase;
  logic out_rst_n;
  logic unused_smp_clk;
  logic unused_spi_clk;
  logic unused_smp_rst_n;
  logic unused_spi_core_rst_n;
  logic unused_spi_core_ready;
  logic unused_spi_cs_rst_n;
  logic unused_smp_alive;
  logic unused_core_alive;

  assign clk = core_clk;

  brx_clkrst u_clkrst (
    .core_clk       (core_clk),
    .smp_clk_in     (1'b0),
    .spi_sclk_in    (1'b0),
    .core_rst_n_in  (core_rst_pad),
    .smp_rst_n_in   (1'b0),
    .spi_cs_n_in    (1'b1),
    .test_mode      (1'b0),
    .smp_clk        (unused_smp_clk),
    .spi_clk        (unused_spi_clk),
    .out_div_clk    (out_div_clk),
    .out_phase      (out_phase),
    .core_rst_n     (rst_n),
    .out_rst_n      (out_rst_n),
    .smp_rst_n      (unused_smp_rst_n),
    .spi_core_rst_n (unused_spi_core_rst_n),
    .spi_core_ready (unused_spi_core_ready),
    .spi_cs_rst_n   (unused_spi_cs_rst_n),
    .smp_alive      (unused_smp_alive),
    .core_alive     (unused_core_alive)
  );

  // DESIGN UNDER TEST
  logic [3:0]       res_req = '0;
  logic [3:0]       res_ready;
  logic [3:0]       res_valid = '0;
  logic [3:0]       res_last = '0;
  logic [3:0][31:0] res_data = '0;
  logic             room;
  logic             word_valid;
  logic             word_last;
  logic [31:0]      word;
  logic             burst_event;
  logic [2:0]       burst_chan;
  logic             out_valid;
  logic [31:0]      out_word;
  logic             take_toggle;
  logic [7:0]       out_data;
  logic             out_frame;

  brx_res_arb u_res_arb (
    .core_clk    (clk),
    .core_rst_n  (rst_n),
    .res_req     (res_req),
    .res_ready   (res_ready),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_data    (res_data),
    .room        (room),
    .word_valid  (word_valid),
    .word_last   (word_last),
    .word        (word),
    .burst_event (burst_event),
    .burst_chan  (burst_chan)
  );

  brx_out_fifo u_out_fifo (
    .core_clk    (clk),
    .core_rst_n  (rst_n),
    .mem_hold    (1'b0),
    .out_phase   (out_phase),
    .word_valid  (word_valid),
    .word_last   (word_last),
    .word        (word),
    .room        (room),
    .out_valid   (out_valid),
    .out_word    (out_word),
    .take_toggle (take_toggle),
    .bist_en     (1'b0),
    .bist_enable (1'b0),
    .bist_write  (1'b0),
    .bist_addr   (8'd0),
    .bist_wdata  (32'd0)
  );

  brx_out_tx u_out_tx (
    .out_div_clk (out_div_clk),
    .test_mode   (1'b0),
    .out_rst_n   (out_rst_n),
    .word_valid  (out_valid),
    .word        (out_word),
    .take_toggle (take_toggle),
    .out_data    (out_data),
    .out_frame   (out_frame)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // PARTITION MODELS
  // Each partition offers random segments: a header with kind, local channel
  // and count, then 1 to 4 payload words, sent two to four cycles after the
  // grant. The expected words, with the partition number in header bits
  // 29:28, queue up per partition.
  logic [31:0] expected [4][$];
  int          status_sent [8];
  int          segments_sent [4];
  int          protocol_errors = 0;

  for (genvar n = 0; n < 4; n++) begin : g_part
    initial begin
      segments_sent[n] = 0;
      @(posedge rst_n);
      for (int s = 0; s < SEGMENTS; s++) begin
        automatic int          count = $urandom_range(1, 4);
        automatic logic        kind = ($urandom_range(0, 3) == 0);
        automatic logic        local_chan = $urandom_range(0, 1);
        automatic logic [31:0] words [5];

        words[0] = {1'b0, kind, 2'b00, local_chan, 8'(s), 16'(s * 4 + n), 3'(count)};
        for (int w = 1; w <= count; w++) words[w] = $urandom();
        expected[n].push_back(words[0] | {2'b00, 2'(n), 28'd0});
        for (int w = 1; w <= count; w++) expected[n].push_back(words[w]);
        if (kind) status_sent[{2'(n), local_chan}]++;

        repeat ($urandom_range(0, 30)) @(posedge clk);
        res_req[n] <= 1'b1;
        do @(posedge clk); while (!res_ready[n]);
        res_req[n] <= 1'b0;
        repeat ($urandom_range(1, 3)) @(posedge clk);
        for (int w = 0; w <= count; w++) begin
          res_valid[n] <= 1'b1;
          res_last[n]  <= (w == count);
          res_data[n]  <= words[w];
          @(posedge clk);
          if (res_ready[n]) protocol_errors++;
        end
        res_valid[n] <= 1'b0;
        res_last[n]  <= 1'b0;
        res_data[n]  <= '0;
        segments_sent[n]++;
      end
    end
  end

  // The arbiter grants one segment at a time.
  always @(posedge clk) begin
    if ($countones(res_ready) > 1) protocol_errors++;
  end

  // OUTPUT BUS PARSER
  // The byte launched at one edge is sampled at the next.
  int   bus_errors = 0;
  int   segments_seen = 0;
  int   bytes_left = 0;
  int   words_left = 0;
  bit   in_segment = 1'b0;
  bit   need_idle = 1'b0;
  logic [31:0] assembled;
  int   owner;
  int   bursts [8];
  int   commit_errors = 0;

  task automatic bus_error(input string what);
    bus_errors++;
    $error("output bus: %s at %0t", what, $realtime);
  endtask

  always @(posedge out_div_clk) begin
    if (out_rst_n) begin
      if (!in_segment) begin
        if (out_frame) begin
          if (need_idle) bus_error("no idle byte before a segment");
          in_segment = 1'b1;
          bytes_left = 3;
          words_left = -1;
          assembled = {24'd0, out_data};
        end else begin
          if (out_data != 8'd0) bus_error("idle byte is not 0x00");
          need_idle = 1'b0;
        end
      end else begin
        if (out_frame) bus_error("out_frame inside a segment");
        assembled = {assembled[23:0], out_data};
        bytes_left--;
        if (bytes_left == 0) begin
          if (words_left < 0) begin
            owner = assembled[29:28];
            words_left = assembled[2:0];
          end else begin
            words_left--;
          end
          if (expected[owner].size() == 0) begin
            bus_error($sformatf("word 0x%08x from partition %0d, none expected", assembled, owner));
          end else if (assembled != expected[owner][0]) begin
            bus_error($sformatf("word 0x%08x from partition %0d, expected 0x%08x", assembled, owner, expected[owner][0]));
            void'(expected[owner].pop_front());
          end else begin
            void'(expected[owner].pop_front());
          end
          bytes_left = 4;
          if (words_left == 0) begin
            in_segment = 1'b0;
            need_idle = 1'b1;
            segments_seen++;
          end
        end
      end
    end
  end

  // A segment starts only with its whole segment stored: the header and the
  // first payload word are already read, the rest is committed.
  always @(posedge out_div_clk) begin
    if (u_out_tx.start && (9'(u_out_fifo.commit_ptr - u_out_fifo.rd_ptr) + 9'd1 < 9'(u_out_tx.next_word[2:0]))) commit_errors++;
  end

  int room_low_cycles = 0;

  always @(posedge clk) begin
    if (burst_event) bursts[burst_chan]++;
    if (rst_n && !room) room_low_cycles++;
  end

  int idle_bytes;

  initial begin
    #(2.0e6);
    $error("tb_chip_out_tx: watchdog, %0d segments seen", segments_seen);
    $display("tb_chip_out_tx: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    #(1.0);
    core_rst_pad = 1'b0;
    #(200.0);
    core_rst_pad = 1'b1;

    wait (segments_sent[0] + segments_sent[1] + segments_sent[2] + segments_sent[3] == 4 * SEGMENTS);
    repeat (20000) @(posedge clk);
    check(segments_seen == 4 * SEGMENTS, $sformatf("all %0d segments leave on the bus, %0d seen", 4 * SEGMENTS, segments_seen));
    check(bus_errors == 0, "every word in order per partition, MSB first, framed, with an idle byte between segments");
    check(expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size() == 0, "no word is left behind");
    check(protocol_errors == 0, "one grant at a time, never during a segment's words");
    check(commit_errors == 0, "a segment starts only when all its words are stored");
    check(room_low_cycles > 0, "the FIFO fills up, so the arbiter waits for room");
    for (int c = 0; c < 8; c++) begin
      check(bursts[c] == status_sent[c], $sformatf("status segments of channel %0d counted", c));
    end

    // Idle bus during and after a core reset
    idle_bytes = 0;
    core_rst_pad = 1'b0;
    #(200.0);
    check(out_data == 8'd0 && out_frame == 1'b0, "the bus is idle during a core reset");
    core_rst_pad = 1'b1;
    repeat (50) begin
      @(posedge out_div_clk);
      if (out_data == 8'd0 && !out_frame) idle_bytes++;
    end
    check(idle_bytes == 50, "the bus is idle after a core reset with nothing to send");

    $display("tb_chip_out_tx: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("tb_chip_out_tx failed");
    $finish;
  end

endmodule
