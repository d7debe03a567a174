// Memory BIST of the whole chip at speed from its pins, on the RTL or on a netlist.
module tb_gate_bist_chip;

  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic smp_rst_n = 1'b0;
  logic bist_en = 1'b0;
  logic bist_done;
  logic bist_fail;
  int   passed = 0;
  int   failed = 0;

  // Core clock of 7.692 ns and sample clock of 12.207 ns
  always #3.846 core_clk = ~core_clk;
  always #6.1035 smp_clk = ~smp_clk;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // DUT
  brx_chip u_chip (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .smp_rst_n  (smp_rst_n),
    .smp_clk    (smp_clk),
    .smp_i      (10'd0),
    .smp_q      (10'd0),
    .smp_frame  (1'b0),
    .smp_desc   (1'b0),
    .out_clk    (),
    .out_data   (),
    .out_frame  (),
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (),
    .bist_en    (bist_en),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // RUN
  // The specification sets no BIST time, and the verification plan allows 700 us from bist_en to the result.
  real limit_us = 700.0;
  int  cycles;

  initial begin
    void'($value$plusargs("limit_us=%f", limit_us));
    #200ns;
    core_rst_n <= 1'b1;
    smp_rst_n  <= 1'b1;
    repeat (40) @(negedge core_clk);
    check(bist_done === 1'b0 && bist_fail === 1'b0,
          $sformatf("tb_gate_bist_chip: result %b%b before the run, not 00", bist_done, bist_fail));

    bist_en <= 1'b1;
    cycles = 0;
    do begin
      @(negedge core_clk);
      cycles++;
    end while (bist_done !== 1'b1 && cycles * 7.692 < limit_us * 1000.0);
    $display("tb_gate_bist_chip: done %b fail %b after %0d cycles (%0.1f us)", bist_done, bist_fail, cycles,
             cycles * 7.692 / 1000.0);
    check(bist_done === 1'b1, $sformatf("tb_gate_bist_chip: no bist_done within %0.0f us", limit_us));
    check(bist_fail === 1'b0, $sformatf("tb_gate_bist_chip: bist_fail is %b", bist_fail));

    repeat (100) @(negedge core_clk);
    check(bist_done === 1'b1 && bist_fail === 1'b0, "tb_gate_bist_chip: result held while bist_en is high");
    bist_en <= 1'b0;
    repeat (20) @(negedge core_clk);
    check(bist_done === 1'b0 && bist_fail === 1'b0, "tb_gate_bist_chip: result cleared after bist_en falls");

    $display("tb_gate_bist_chip: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("tb_gate_bist_chip failed");
    $finish;
  end

endmodule
