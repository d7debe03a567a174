// Unit test of the asynchronous FIFOs under each reset alone, both together, and random resets.
`timescale 1ns/1ps
module tb_chip_async_fifo;

  localparam real CORE_HALF_NS = 3.846;
  localparam real SMP_HALF_NS  = 6.1035;
  localparam real RESET_NS     = 200.0;

  logic core_clk = 1'b0;
  logic smp_clk_pad = 1'b0;
  logic core_rst_pad = 1'b1;
  logic smp_rst_pad = 1'b1;
  bit   pop_always = 1'b1;
  int   passed = 0;
  int   failed = 0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #(1.3);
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

  // FIFOS AS IN THE SAMPLE CROSSING
  tb_fifo_lane #(.ADDR_BITS(3), .PUSH_GAP(1)) u_sample (
    .wr_clk (smp_clk), .wr_rst_n (smp_rst_n), .wr_peer_alive (core_alive),
    .rd_clk (core_clk), .rd_rst_n (core_rst_n), .rd_peer_alive (smp_alive),
    .core_rst_pad (core_rst_pad), .smp_rst_pad (smp_rst_pad), .pop_always (pop_always)
  );

  tb_fifo_lane #(.ADDR_BITS(1), .PUSH_GAP(65)) u_descriptor (
    .wr_clk (smp_clk), .wr_rst_n (smp_rst_n), .wr_peer_alive (core_alive),
    .rd_clk (core_clk), .rd_rst_n (core_rst_n), .rd_peer_alive (smp_alive),
    .core_rst_pad (core_rst_pad), .smp_rst_pad (smp_rst_pad), .pop_always (pop_always)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // Traffic must resume after a reset: at least this many words in a window.
  task automatic run_and_check(input real length_ns, input string what);
    int sample_reads;
    int descriptor_reads;

    sample_reads     = u_sample.reads;
    descriptor_reads = u_descriptor.reads;
    #(length_ns);
    check(u_sample.reads - sample_reads > int'(length_ns / 12.207) / 2, {what, ": samples flow"});
    check(u_descriptor.reads - descriptor_reads >= int'(length_ns / (65 * 12.207)) - 2, {what, ": descriptors flow"});
  endtask

  task automatic pulse(input bit core, input bit smp, input real length_ns);
    if (core) core_rst_pad = 1'b0;
    if (smp) smp_rst_pad = 1'b0;
    #(length_ns);
    core_rst_pad = 1'b1;
    smp_rst_pad  = 1'b1;
  endtask

  int drops_before;

  // Resets fall just after time zero, so that every reset input sees an edge.
  initial begin
    #(1.0);
    core_rst_pad = 1'b0;
    smp_rst_pad = 1'b0;
    #(100.0);
    core_rst_pad = 1'b1;
    #(37.0);
    smp_rst_pad = 1'b1;

    // Steady draining never fills the sample FIFO
    run_and_check(4000.0, "first release");
    check(u_sample.drops == 0, "no sample dropped while the core drains every cycle");

    // Back pressure fills both FIFOs
    pop_always = 1'b0;
    drops_before = u_sample.drops;
    run_and_check(4000.0, "back pressure");
    check(u_sample.drops > drops_before, "back pressure fills the sample FIFO");

    // Each reset alone, both, in mid-traffic at the minimum length
    pop_always = 1'b1;
    pulse(1'b0, 1'b1, RESET_NS);
    run_and_check(3000.0, "sample reset alone");
    pulse(1'b1, 1'b0, RESET_NS);
    run_and_check(3000.0, "core reset alone");
    pulse(1'b1, 1'b1, RESET_NS);
    run_and_check(3000.0, "both resets");

    // Random resets against random phases, with and without back pressure
    for (int round = 0; round < 24; round++) begin
      int which;

      pop_always = ($urandom_range(0, 1) == 1);
      which = $urandom_range(1, 3);
      #($urandom_range(0, 12207) / 1000.0);
      pulse(which[0], which[1], RESET_NS + $urandom_range(0, 200));
      pop_always = 1'b1;
      run_and_check(3000.0, $sformatf("random reset %0d", round));
    end

    check(u_sample.errors == 0, "sample FIFO: no lost, repeated or stale word, and no transfer during the other side's reset");
    check(u_descriptor.errors == 0, "descriptor FIFO: no lost, repeated or stale word, and no transfer during the other side's reset");
    $display("sample FIFO: %0d words read, descriptor FIFO: %0d", u_sample.reads, u_descriptor.reads);
    $display("tb_chip_async_fifo: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("tb_chip_async_fifo failed");
    $finish;
  end

endmodule
