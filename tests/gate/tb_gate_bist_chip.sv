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

  // GUARDS AT THE MACROS
  // The three top memories first, then the ring buffers and tap table of each partition. The netlists keep the
  // RTL's instance paths as escaped names of one flat module each.
  localparam int MACROS = 15;
  logic [MACROS-1:0] macro_bist_en;
  logic [MACROS-1:0] macro_operation;
  logic              watch = 1'b0;

`ifdef GATE_NETLIST
  assign macro_bist_en[0] = u_chip.\u_dsc_queue.u_sram_low.u_macro .A_BIST_EN;
  assign macro_bist_en[1] = u_chip.\u_dsc_queue.u_sram_high.u_macro .A_BIST_EN;
  assign macro_bist_en[2] = u_chip.\u_out_fifo.u_sram.u_macro .A_BIST_EN;
  assign macro_bist_en[3] = u_chip.u_demod0.\u_acq.u_ring0.u_sram.u_macro .A_BIST_EN;
  assign macro_bist_en[4] = u_chip.u_demod0.\u_acq.u_ring1.u_sram.u_macro .A_BIST_EN;
  assign macro_bist_en[5] = u_chip.u_demod0.\u_eq.u_table.u_macro .A_BIST_EN;
  assign macro_bist_en[6] = u_chip.u_demod1.\u_acq.u_ring0.u_sram.u_macro .A_BIST_EN;
  assign macro_bist_en[7] = u_chip.u_demod1.\u_acq.u_ring1.u_sram.u_macro .A_BIST_EN;
  assign macro_bist_en[8] = u_chip.u_demod1.\u_eq.u_table.u_macro .A_BIST_EN;
  assign macro_bist_en[9] = u_chip.u_demod2.\u_acq.u_ring0.u_sram.u_macro .A_BIST_EN;
  assign macro_bist_en[10] = u_chip.u_demod2.\u_acq.u_ring1.u_sram.u_macro .A_BIST_EN;
  assign macro_bist_en[11] = u_chip.u_demod2.\u_eq.u_table.u_macro .A_BIST_EN;
  assign macro_bist_en[12] = u_chip.u_demod3.\u_acq.u_ring0.u_sram.u_macro .A_BIST_EN;
  assign macro_bist_en[13] = u_chip.u_demod3.\u_acq.u_ring1.u_sram.u_macro .A_BIST_EN;
  assign macro_bist_en[14] = u_chip.u_demod3.\u_eq.u_table.u_macro .A_BIST_EN;
  assign macro_operation[0] = u_chip.\u_dsc_queue.u_sram_low.u_macro .A_MEN
                            | u_chip.\u_dsc_queue.u_sram_low.u_macro .A_BIST_MEN;
  assign macro_operation[1] = u_chip.\u_dsc_queue.u_sram_high.u_macro .A_MEN
                            | u_chip.\u_dsc_queue.u_sram_high.u_macro .A_BIST_MEN;
  assign macro_operation[2] = u_chip.\u_out_fifo.u_sram.u_macro .A_MEN | u_chip.\u_out_fifo.u_sram.u_macro .A_BIST_MEN;
  assign macro_operation[3] = u_chip.u_demod0.\u_acq.u_ring0.u_sram.u_macro .A_MEN
                            | u_chip.u_demod0.\u_acq.u_ring0.u_sram.u_macro .A_BIST_MEN;
  assign macro_operation[4] = u_chip.u_demod0.\u_acq.u_ring1.u_sram.u_macro .A_MEN
                            | u_chip.u_demod0.\u_acq.u_ring1.u_sram.u_macro .A_BIST_MEN;
  assign macro_operation[5] = u_chip.u_demod0.\u_eq.u_table.u_macro .A_MEN
                            | u_chip.u_demod0.\u_eq.u_table.u_macro .A_BIST_MEN;
  assign macro_operation[6] = u_chip.u_demod1.\u_acq.u_ring0.u_sram.u_macro .A_MEN
                            | u_chip.u_demod1.\u_acq.u_ring0.u_sram.u_macro .A_BIST_MEN;
  assign macro_operation[7] = u_chip.u_demod1.\u_acq.u_ring1.u_sram.u_macro .A_MEN
                            | u_chip.u_demod1.\u_acq.u_ring1.u_sram.u_macro .A_BIST_MEN;
  assign macro_operation[8] = u_chip.u_demod1.\u_eq.u_table.u_macro .A_MEN
                            | u_chip.u_demod1.\u_eq.u_table.u_macro .A_BIST_MEN;
  assign macro_operation[9] = u_chip.u_demod2.\u_acq.u_ring0.u_sram.u_macro .A_MEN
                            | u_chip.u_demod2.\u_acq.u_ring0.u_sram.u_macro .A_BIST_MEN;
  assign macro_operation[10] = u_chip.u_demod2.\u_acq.u_ring1.u_sram.u_macro .A_MEN
                             | u_chip.u_demod2.\u_acq.u_ring1.u_sram.u_macro .A_BIST_MEN;
  assign macro_operation[11] = u_chip.u_demod2.\u_eq.u_table.u_macro .A_MEN
                             | u_chip.u_demod2.\u_eq.u_table.u_macro .A_BIST_MEN;
  assign macro_operation[12] = u_chip.u_demod3.\u_acq.u_ring0.u_sram.u_macro .A_MEN
                             | u_chip.u_demod3.\u_acq.u_ring0.u_sram.u_macro .A_BIST_MEN;
  assign macro_operation[13] = u_chip.u_demod3.\u_acq.u_ring1.u_sram.u_macro .A_MEN
                             | u_chip.u_demod3.\u_acq.u_ring1.u_sram.u_macro .A_BIST_MEN;
  assign macro_operation[14] = u_chip.u_demod3.\u_eq.u_table.u_macro .A_MEN
                             | u_chip.u_demod3.\u_eq.u_table.u_macro .A_BIST_MEN;
`else
  assign macro_bist_en[0] = u_chip.u_dsc_queue.u_sram_low.u_macro.A_BIST_EN;
  assign macro_bist_en[1] = u_chip.u_dsc_queue.u_sram_high.u_macro.A_BIST_EN;
  assign macro_bist_en[2] = u_chip.u_out_fifo.u_sram.u_macro.A_BIST_EN;
  assign macro_bist_en[3] = u_chip.u_demod0.u_acq.u_ring0.u_sram.u_macro.A_BIST_EN;
  assign macro_bist_en[4] = u_chip.u_demod0.u_acq.u_ring1.u_sram.u_macro.A_BIST_EN;
  assign macro_bist_en[5] = u_chip.u_demod0.u_eq.u_table.u_macro.A_BIST_EN;
  assign macro_bist_en[6] = u_chip.u_demod1.u_acq.u_ring0.u_sram.u_macro.A_BIST_EN;
  assign macro_bist_en[7] = u_chip.u_demod1.u_acq.u_ring1.u_sram.u_macro.A_BIST_EN;
  assign macro_bist_en[8] = u_chip.u_demod1.u_eq.u_table.u_macro.A_BIST_EN;
  assign macro_bist_en[9] = u_chip.u_demod2.u_acq.u_ring0.u_sram.u_macro.A_BIST_EN;
  assign macro_bist_en[10] = u_chip.u_demod2.u_acq.u_ring1.u_sram.u_macro.A_BIST_EN;
  assign macro_bist_en[11] = u_chip.u_demod2.u_eq.u_table.u_macro.A_BIST_EN;
  assign macro_bist_en[12] = u_chip.u_demod3.u_acq.u_ring0.u_sram.u_macro.A_BIST_EN;
  assign macro_bist_en[13] = u_chip.u_demod3.u_acq.u_ring1.u_sram.u_macro.A_BIST_EN;
  assign macro_bist_en[14] = u_chip.u_demod3.u_eq.u_table.u_macro.A_BIST_EN;
  assign macro_operation[0] = u_chip.u_dsc_queue.u_sram_low.u_macro.A_MEN
                            | u_chip.u_dsc_queue.u_sram_low.u_macro.A_BIST_MEN;
  assign macro_operation[1] = u_chip.u_dsc_queue.u_sram_high.u_macro.A_MEN
                            | u_chip.u_dsc_queue.u_sram_high.u_macro.A_BIST_MEN;
  assign macro_operation[2] = u_chip.u_out_fifo.u_sram.u_macro.A_MEN | u_chip.u_out_fifo.u_sram.u_macro.A_BIST_MEN;
  assign macro_operation[3] = u_chip.u_demod0.u_acq.u_ring0.u_sram.u_macro.A_MEN
                            | u_chip.u_demod0.u_acq.u_ring0.u_sram.u_macro.A_BIST_MEN;
  assign macro_operation[4] = u_chip.u_demod0.u_acq.u_ring1.u_sram.u_macro.A_MEN
                            | u_chip.u_demod0.u_acq.u_ring1.u_sram.u_macro.A_BIST_MEN;
  assign macro_operation[5] = u_chip.u_demod0.u_eq.u_table.u_macro.A_MEN
                            | u_chip.u_demod0.u_eq.u_table.u_macro.A_BIST_MEN;
  assign macro_operation[6] = u_chip.u_demod1.u_acq.u_ring0.u_sram.u_macro.A_MEN
                            | u_chip.u_demod1.u_acq.u_ring0.u_sram.u_macro.A_BIST_MEN;
  assign macro_operation[7] = u_chip.u_demod1.u_acq.u_ring1.u_sram.u_macro.A_MEN
                            | u_chip.u_demod1.u_acq.u_ring1.u_sram.u_macro.A_BIST_MEN;
  assign macro_operation[8] = u_chip.u_demod1.u_eq.u_table.u_macro.A_MEN
                            | u_chip.u_demod1.u_eq.u_table.u_macro.A_BIST_MEN;
  assign macro_operation[9] = u_chip.u_demod2.u_acq.u_ring0.u_sram.u_macro.A_MEN
                            | u_chip.u_demod2.u_acq.u_ring0.u_sram.u_macro.A_BIST_MEN;
  assign macro_operation[10] = u_chip.u_demod2.u_acq.u_ring1.u_sram.u_macro.A_MEN
                             | u_chip.u_demod2.u_acq.u_ring1.u_sram.u_macro.A_BIST_MEN;
  assign macro_operation[11] = u_chip.u_demod2.u_eq.u_table.u_macro.A_MEN
                             | u_chip.u_demod2.u_eq.u_table.u_macro.A_BIST_MEN;
  assign macro_operation[12] = u_chip.u_demod3.u_acq.u_ring0.u_sram.u_macro.A_MEN
                             | u_chip.u_demod3.u_acq.u_ring0.u_sram.u_macro.A_BIST_MEN;
  assign macro_operation[13] = u_chip.u_demod3.u_acq.u_ring1.u_sram.u_macro.A_MEN
                             | u_chip.u_demod3.u_acq.u_ring1.u_sram.u_macro.A_BIST_MEN;
  assign macro_operation[14] = u_chip.u_demod3.u_eq.u_table.u_macro.A_MEN
                             | u_chip.u_demod3.u_eq.u_table.u_macro.A_BIST_MEN;
`endif

  gate_bist_guard #(
    .MACROS (MACROS)
  ) u_guard (
    .clk       (core_clk),
    .watch     (watch),
    .bist_en   (macro_bist_en),
    .operation (macro_operation)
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
    watch <= 1'b1;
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
    repeat (10) @(negedge core_clk);
    check(u_guard.unknowns == 0,
          $sformatf("tb_gate_bist_chip: macro controls unknown on %0d cycles", u_guard.unknowns));
    $display("tb_gate_bist_chip: BIST enable changes per macro:%s", u_guard.change_counts());
    check(u_guard.unfinished() == 0,
          $sformatf("tb_gate_bist_chip: %0d macros' BIST enables did not rise and fall", u_guard.unfinished()));
    check(u_guard.violations == 0,
          $sformatf("tb_gate_bist_chip: %0d memory operations next to a change of a BIST enable", u_guard.violations));

    $display("tb_gate_bist_chip: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("tb_gate_bist_chip failed");
    $finish;
  end

endmodule
