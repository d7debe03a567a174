// Unit test of the sample path from the bus to the partition ports: timestamps through each reset alone, both, and random resets.
`timescale 1ns/1ps
module tb_chip_smp_cdc;

  localparam real CORE_HALF_NS = 3.846;
  localparam real SMP_HALF_NS  = 6.1035;
  localparam real RESET_NS     = 200.0;

  logic core_clk = 1'b0;
  logic smp_clk_pad = 1'b0;
  logic core_rst_pad = 1'b1;
  logic smp_rst_pad = 1'b1;
  int   passed = 0;
  int   failed = 0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #(2.1);
    forever #(SMP_HALF_NS) smp_clk_pad = ~smp_clk_pad;
  end

  // CLOCKS AND RESETS OF THE TOP
  logic smp_clk;
  logic core_rst_n;
  logic smp_rst_n;
  logic smp_alive;
  logic core_alive;
  logic unused_spi_clk;
  logic unused_out_div_clk;
  logic unused_out_phase;
  logic unused_out_rst_n;
  logic unused_spi_core_rst_n;
  logic unused_spi_core_ready;
  logic unused_spi_cs_rst_n;

  brx_clkrst u_clkrst (
    .core_clk       (core_clk),
    .smp_clk_in     (smp_clk_pad),
    .spi_sclk_in    (1'b0),
    .core_rst_n_in  (core_rst_pad),
    .smp_rst_n_in   (smp_rst_pad),
    .spi_cs_n_in    (1'b1),
    .test_mode      (1'b0),
    .smp_clk        (smp_clk),
    .spi_clk        (unused_spi_clk),
    .out_div_clk    (unused_out_div_clk),
    .out_phase      (unused_out_phase),
    .core_rst_n     (core_rst_n),
    .out_rst_n      (unused_out_rst_n),
    .smp_rst_n      (smp_rst_n),
    .spi_core_rst_n (unused_spi_core_rst_n),
    .spi_core_ready (unused_spi_core_ready),
    .spi_cs_rst_n   (unused_spi_cs_rst_n),
    .smp_alive      (smp_alive),
    .core_alive     (core_alive)
  );

  // SAMPLE PATH
  logic [9:0]      smp_i = '0;
  logic [9:0]      smp_q = '0;
  logic            smp_frame = 1'b0;
  logic [7:0][2:0] rate_step = '0;
  logic            sample_push;
  logic [28:0]     sample_word;
  logic [23:0]     sample_ts;
  logic            sample_valid;
  logic [28:0]     sample_data;
  logic [23:0]     sample_base;
  logic [3:0]      smp_valid;
  logic            smp_chan;
  logic [9:0]      smp_i_bus;
  logic [9:0]      smp_q_bus;
  logic [23:0]     smp_ts;
  logic [2:0]      smp_step;
  logic [23:0]     timestamp;
  logic            ts_running;
  logic            unused_dsc_push;
  logic [57:0]     unused_dsc_word;
  logic            unused_crc_error;
  logic            unused_malformed;
  logic            unused_frame_error;
  logic            unused_dsc_valid;
  logic [57:0]     unused_dsc_data;
  logic            unused_crc_event;
  logic            unused_malformed_event;
  logic            unused_frame_event;

  brx_smp_rx u_smp_rx (
    .smp_clk     (smp_clk),
    .smp_rst_n   (smp_rst_n),
    .test_mode   (1'b0),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_frame   (smp_frame),
    .smp_desc    (1'b0),
    .rate_step   (rate_step),
    .sample_push (sample_push),
    .sample_word (sample_word),
    .sample_ts   (sample_ts),
    .dsc_push    (unused_dsc_push),
    .dsc_word    (unused_dsc_word),
    .crc_error   (unused_crc_error),
    .malformed   (unused_malformed),
    .frame_error (unused_frame_error)
  );

  brx_smp_cdc u_smp_cdc (
    .smp_clk         (smp_clk),
    .smp_rst_n       (smp_rst_n),
    .test_mode       (1'b0),
    .core_alive      (core_alive),
    .sample_push     (sample_push),
    .sample_word     (sample_word),
    .sample_ts       (sample_ts),
    .dsc_push        (1'b0),
    .dsc_word        ('0),
    .crc_error       (1'b0),
    .malformed       (1'b0),
    .frame_error     (1'b0),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .smp_alive       (smp_alive),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .sample_base     (sample_base),
    .dsc_valid       (unused_dsc_valid),
    .dsc_data        (unused_dsc_data),
    .dsc_pop         (1'b0),
    .crc_event       (unused_crc_event),
    .malformed_event (unused_malformed_event),
    .frame_event     (unused_frame_event)
  );

  brx_smp_dist u_smp_dist (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (1'b0),
    .smp_alive    (smp_alive),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_base  (sample_base),
    .rate_step    (rate_step),
    .smp_valid    (smp_valid),
    .smp_chan     (smp_chan),
    .smp_i        (smp_i_bus),
    .smp_q        (smp_q_bus),
    .smp_ts       (smp_ts),
    .smp_step     (smp_step),
    .timestamp    (timestamp),
    .ts_running   (ts_running)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // BUS DRIVER
  // I and Q carry a sequence number that never restarts, so each sample at
  // the partition ports can be traced to the one the sample domain pushed.
  bit          frames_on = 1'b0;
  int          slot = 0;
  logic [19:0] sequence_number = '0;

  always @(negedge smp_clk_pad) begin
    smp_frame <= frames_on && (slot == 0);
    smp_i <= sequence_number[19:10];
    smp_q <= sequence_number[9:0];
    sequence_number <= sequence_number + 20'd1;
    slot = frames_on ? (slot + 1) % 8 : 0;
  end

  // SAMPLE DOMAIN MONITOR
  logic [23:0] pushed_ts [int];
  logic [2:0]  pushed_slot [int];
  int          drops = 0;

  always @(posedge smp_clk) begin
    if (smp_rst_n && sample_push && core_alive) begin
      if (u_smp_cdc.sample_full) begin
        drops++;
      end else begin
        pushed_ts[int'(sample_word[25:6])]   = sample_ts;
        pushed_slot[int'(sample_word[25:6])] = sample_word[28:26];
      end
    end
  end

  // PARTITION PORT MONITOR
  // Every sample at the ports carries the timestamp and slot that the sample
  // domain gave it.
  int delivered = 0;
  int errors = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && (smp_valid != 4'd0)) begin
      automatic int number = int'({smp_i_bus, smp_q_bus});
      automatic logic [2:0] channel;

      channel = (smp_valid == 4'b0001) ? 3'd0 : (smp_valid == 4'b0010) ? 3'd2 : (smp_valid == 4'b0100) ? 3'd4 : 3'd6;
      channel[0] = smp_chan;
      delivered++;
      if (!pushed_ts.exists(number)) begin
        errors++;
        $error("sample %0d at the ports was never pushed, at %0t", number, $realtime);
      end else if ((pushed_ts[number] != smp_ts) || (pushed_slot[number] != channel)) begin
        errors++;
        $error("sample %0d: timestamp 0x%06x channel %0d at the ports, 0x%06x channel %0d pushed, at %0t",
               number, smp_ts, channel, pushed_ts[number], pushed_slot[number], $realtime);
      end
    end
  end

  // Samples must flow again after every reset.
  task automatic run_and_check(input real length_ns, input string what);
    int start_count;

    start_count = delivered;
    #(length_ns);
    check(delivered - start_count > 8, {what, ": samples reach the ports"});
  endtask

  // The front end holds the frame pulse low through a sample reset and for
  // 16 clocks after it, then numbers its frames anew.
  task automatic pulse(input bit core, input bit smp, input real length_ns);
    if (core) core_rst_pad = 1'b0;
    if (smp) begin
      smp_rst_pad = 1'b0;
      frames_on = 1'b0;
    end
    #(length_ns);
    core_rst_pad = 1'b1;
    smp_rst_pad  = 1'b1;
    if (smp) begin
      repeat (20) @(posedge smp_clk_pad);
      frames_on = 1'b1;
    end
  endtask

  initial begin
    #(1.0);
    core_rst_pad = 1'b0;
    smp_rst_pad = 1'b0;
    #(RESET_NS);
    core_rst_pad = 1'b1;
    smp_rst_pad = 1'b1;
    repeat (20) @(posedge smp_clk_pad);
    frames_on = 1'b1;

    // Every channel at full rate
    run_and_check(8000.0, "full rate");
    check(timestamp > 24'd64, "the timestamp counts past its low six bits");

    // Every channel at rate step 5: a sample every 32 frames, the longest gap
    rate_step = {8{3'd5}};
    run_and_check(40000.0, "rate step 5");

    // Mixed rates
    rate_step = {3'd5, 3'd4, 3'd0, 3'd3, 3'd5, 3'd2, 3'd1, 3'd5};
    run_and_check(8000.0, "mixed rates");

    // Each reset alone and both, in mid-traffic at the minimum length
    pulse(1'b1, 1'b0, RESET_NS);
    run_and_check(8000.0, "core reset alone");
    pulse(1'b0, 1'b1, RESET_NS);
    run_and_check(8000.0, "sample reset alone");
    pulse(1'b1, 1'b1, RESET_NS);
    run_and_check(8000.0, "both resets");

    // Random resets against random phases and rates
    for (int round = 0; round < 16; round++) begin
      int which;

      for (int channel = 0; channel < 8; channel++) begin
        rate_step[channel] = 3'($urandom_range(0, 5));
      end
      which = $urandom_range(1, 3);
      #($urandom_range(0, 12207) / 1000.0);
      pulse(which[0], which[1], RESET_NS + $urandom_range(0, 200));
      run_and_check(12000.0, $sformatf("random reset %0d", round));
    end

    check(errors == 0, "every sample reaches the ports with the sample domain's timestamp and its channel");
    check(drops == 0, "no sample dropped while the core drains every cycle");
    $display("samples at the ports: %0d", delivered);
    $display("tb_chip_smp_cdc: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("tb_chip_smp_cdc failed");
    $finish;
  end

endmodule
