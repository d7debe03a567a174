// Unit test of the result collector, output memory and byte serializer on the output bus.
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
  logic [3:0]       res_ready;
  logic [3:0]       res_valid = '0;
  logic [3:0]       res_last = '0;
  logic [3:0]       res_chan = '0;
  logic [3:0][31:0] res_data = '0;
  logic [7:0]       room;
  logic             mem_hold = 1'b0;
  logic             write_turn;
  logic             word_valid;
  logic             word_last;
  logic [2:0]       word_chan;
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
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_chan    (res_chan),
    .res_data    (res_data),
    .res_ready   (res_ready),
    .mem_hold    (mem_hold),
    .room        (room),
    .write_turn  (write_turn),
    .word_valid  (word_valid),
    .word_last   (word_last),
    .word_chan   (word_chan),
    .word        (word),
    .burst_event (burst_event),
    .burst_chan  (burst_chan)
  );

  brx_out_fifo u_out_fifo (
    .core_clk    (clk),
    .core_rst_n  (rst_n),
    .mem_hold    (mem_hold),
    .out_phase   (out_phase),
    .write_turn  (write_turn),
    .word_valid  (word_valid),
    .word_last   (word_last),
    .word_chan   (word_chan),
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
  // Each partition offers random segments of its two channels, word by word with the channels
  // interleaved: the payload words, then the header with kind, local channel and count. Some
  // segments end in a header of no words instead, which drops their words. A word stays on the
  // port until the take has passed the partition's input register. The expected words, with the
  // partition number in header bits 29:28 and the top's segment number, queue up per channel.
  typedef struct {
    logic        last;
    logic        chan;
    logic [31:0] data;
  } item_t;

  logic [31:0] expected [8][$];
  item_t       items [4][$];
  int          status_sent [8];
  int          kept_segments = 0;
  int          segments_sent [4];
  int          protocol_errors = 0;
  logic [3:0]  ready_q = '0;
  int          since_take [4];

  initial begin
    for (int n = 0; n < 4; n++) begin
      automatic item_t lane [2][$];
      automatic int    number [2] = '{0, 0};
      for (int s = 0; s < SEGMENTS; s++) begin
        automatic int          count = $urandom_range(1, 4);
        automatic logic        kind = ($urandom_range(0, 3) == 0);
        automatic logic        local_chan = $urandom_range(0, 1);
        automatic logic        dropped = ($urandom_range(0, 9) == 0) && (count < 4);
        automatic logic [31:0] header;
        automatic logic [31:0] payload [4];

        header = {1'b0, kind, 2'b00, local_chan, 8'(s), 16'd0, 3'(count)};
        for (int w = 0; w < count; w++) begin
          payload[w] = $urandom();
          lane[local_chan].push_back('{1'b0, local_chan, payload[w]});
        end
        if (dropped) begin
          lane[local_chan].push_back('{1'b1, local_chan, {4'b0000, local_chan, 24'($urandom()), 3'd0}});
        end else begin
          lane[local_chan].push_back('{1'b1, local_chan, header});
          expected[{2'(n), local_chan}].push_back(header | {2'b00, 2'(n), 28'd0} | {21'd0, 8'(number[local_chan]), 3'd0});
          number[local_chan] = kind ? 0 : number[local_chan] + 1;
          kept_segments++;
          for (int w = 0; w < count; w++) expected[{2'(n), local_chan}].push_back(payload[w]);
          if (kind) status_sent[{2'(n), local_chan}]++;
        end
      end
      while (lane[0].size() + lane[1].size() != 0) begin
        automatic int c = (lane[0].size() == 0) ? 1 : (lane[1].size() == 0) ? 0 : $urandom_range(0, 1);
        items[n].push_back(lane[c].pop_front());
      end
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_part
    int delay = 0;

    always @(posedge clk) begin
      ready_q[n] <= res_ready[n];
      if (!rst_n) begin
        res_valid[n]  <= 1'b0;
        since_take[n] <= 8;
      end else begin
        since_take[n] <= since_take[n] + 1;
        if (res_ready[n]) begin
          if (!res_valid[n] || since_take[n] < 3) protocol_errors++;
          since_take[n] <= 1;
        end
        if (!res_valid[n] || ready_q[n]) begin
          if (items[n].size() != 0 && delay == 0) begin
            item_t next;
            next = items[n].pop_front();
            res_valid[n] <= 1'b1;
            res_last[n]  <= next.last;
            res_chan[n]  <= next.chan;
            res_data[n]  <= next.data;
            if (next.last) segments_sent[n]++;
            delay = ($urandom_range(0, 7) == 0) ? $urandom_range(1, 40) : 0;
          end else begin
            res_valid[n] <= 1'b0;
            if (delay != 0) delay--;
          end
        end
      end
    end
  end

  // MEMORY HOLD
  // Short holds, as a BIST run would give without its memory traffic, come now and then. No word
  // may be taken and no memory access made while one lasts. A hold only starts between segments
  // on the bus, since one that stops the reads of a segment in progress breaks it up.
  int hold_cycles = 0;
  int hold_errors = 0;
  int hold_left = 0;

  always @(posedge clk) begin
    if (hold_left != 0) begin
      hold_left <= hold_left - 1;
      mem_hold  <= (hold_left != 1);
    end else if (rst_n && $urandom_range(0, 99) == 0 && !u_out_fifo.rd_active && !out_valid
                 && !u_out_fifo.arrived && (u_out_fifo.read_flight == 2'd0)
                 && !u_out_tx.in_segment && !u_out_tx.next_valid) begin
      hold_left <= $urandom_range(30, 2);
      mem_hold  <= 1'b1;
    end
    if (mem_hold) begin
      hold_cycles++;
      if (word_valid || u_out_fifo.read_issue) hold_errors++;
    end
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
            owner = assembled[29:27];
            words_left = assembled[2:0];
          end else begin
            words_left--;
          end
          if (expected[owner].size() == 0) begin
            bus_error($sformatf("word 0x%08x of channel %0d, none expected", assembled, owner));
          end else if (assembled != expected[owner][0]) begin
            bus_error($sformatf("word 0x%08x of channel %0d, expected 0x%08x", assembled, owner, expected[owner][0]));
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

  // A segment starts only from a committed slot, whose header the collector wrote last.
  always @(posedge out_div_clk) begin
    if (u_out_tx.start && !(u_out_fifo.rd_active && u_out_fifo.pending[u_out_fifo.rd_chan])) commit_errors++;
  end

  int room_low_cycles = 0;

  always @(posedge clk) begin
    if (burst_event) bursts[burst_chan]++;
    if (rst_n && room != 8'hFF) room_low_cycles++;
  end

  int idle_bytes;

  function automatic int left_behind();
    int total = 0;
    for (int c = 0; c < 8; c++) total += expected[c].size();
    return total;
  endfunction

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

    wait (items[0].size() + items[1].size() + items[2].size() + items[3].size() == 0 && res_valid == 4'd0);
    repeat (20000) @(posedge clk);
    check(segments_sent[0] + segments_sent[1] + segments_sent[2] + segments_sent[3] == 4 * SEGMENTS, "every segment offered");
    check(segments_seen == kept_segments, $sformatf("all kept segments leave on the bus, %0d seen", segments_seen));
    check(bus_errors == 0, "every word in order per channel, MSB first, framed, with an idle byte between segments");
    check(left_behind() == 0, "no word is left behind");
    check(protocol_errors == 0, "a take only for a word on the port, at most one every three cycles");
    check(commit_errors == 0, "a segment starts only when all its words are stored");
    check(hold_cycles > 0 && hold_errors == 0, $sformatf("no take or memory access in %0d held cycles", hold_cycles));
    check(room_low_cycles > 0, "slots fill up, so the collector waits for room");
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
