// Memory BIST of the partition at speed, on the RTL or on a netlist.
module tb_gate_bist_demod;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bist_start = 1'b0;
  logic bist_done;
  logic bist_fail;
  int   passed = 0;
  int   failed = 0;

  // Core clock of 7.692 ns
  always #3.846 clk = ~clk;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // DUT
  logic             pk_bit_valid;
  logic             pk_bit_chan;
  logic [5:0]       pk_bit_data;
  logic [2:0]       pk_bit_count;
  logic             pk_bit_last;
  logic [23:0]      pk_bit_err2;
  logic [1:0]       pk_bit_stall;
  logic [1:0]       pk_burst_start;
  logic             pk_burst_abort;
  logic [1:0][7:0]  pk_tag;
  logic [1:0]       pk_status_req;
  logic [1:0]       pk_status_flagged;
  logic [1:0][31:0] pk_status_word0;
  logic [1:0][31:0] pk_status_word1;
  logic [1:0][31:0] pk_status_word2;
  logic [1:0]       pk_status_sent;
  logic             pk_busy;

  brx_demod u_demod (
    .core_clk    (clk),
    .core_rst_n  (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (),
    .smp_valid   (1'b0),
    .smp_chan    (1'b0),
    .smp_i       (10'd0),
    .smp_q       (10'd0),
    .smp_ts      (24'd0),
    .smp_step    (3'd0),
    .dsc_valid   (1'b0),
    .dsc_chan    (1'b0),
    .dsc_modem   (7'd0),
    .dsc_start   (24'd0),
    .dsc_length  (12'd0),
    .dsc_mod     (2'd0),
    .dsc_profile (2'd0),
    .dsc_tag     (8'd0),
    .dsc_step    (3'd0),
    .dsc_plen    (7'd0),
    .dsc_seed    (15'd0),
    .dsc_late    (1'b0),
    .dsc_ready   (),
    .dsc_done    (),
    .dsc_abort   (1'b0),
    .prm_addr    (),
    .prm_sym     (2'd0),
    .pk_bit_valid      (pk_bit_valid),
    .pk_bit_chan       (pk_bit_chan),
    .pk_bit_data       (pk_bit_data),
    .pk_bit_count      (pk_bit_count),
    .pk_bit_last       (pk_bit_last),
    .pk_bit_err2       (pk_bit_err2),
    .pk_bit_stall      (pk_bit_stall),
    .pk_burst_start    (pk_burst_start),
    .pk_burst_abort    (pk_burst_abort),
    .pk_tag            (pk_tag),
    .pk_status_req     (pk_status_req),
    .pk_status_flagged (pk_status_flagged),
    .pk_status_word0   (pk_status_word0),
    .pk_status_word1   (pk_status_word1),
    .pk_status_word2   (pk_status_word2),
    .pk_status_sent    (pk_status_sent),
    .pk_busy           (pk_busy),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (12'd0),
    .cfg_wdata   (32'd0),
    .cfg_ack     (),
    .cfg_rdata   (),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // RESULT PACKER
  // Wired as the top wires it, with the arbiter's take through a register on the packer's reset.
  // It stays RTL beside a netlist. No word is taken, but the BIST waits for its busy flag to fall.
  logic        res_ready = 1'b0;
  logic        res_ready_q;
  logic [7:0]  pack_tag [2];
  logic [31:0] pack_status_word0 [2];
  logic [31:0] pack_status_word1 [2];
  logic [31:0] pack_status_word2 [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_ready_q <= 1'b0;
    end else begin
      res_ready_q <= res_ready;
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      pack_tag[c]          = pk_tag[c];
      pack_status_word0[c] = pk_status_word0[c];
      pack_status_word1[c] = pk_status_word1[c];
      pack_status_word2[c] = pk_status_word2[c];
    end
  end

  brx_pack u_pack (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .bit_valid      (pk_bit_valid),
    .bit_chan       (pk_bit_chan),
    .bit_data       (pk_bit_data),
    .bit_count      (pk_bit_count),
    .bit_last       (pk_bit_last),
    .bit_err2       (pk_bit_err2),
    .bit_stall      (pk_bit_stall),
    .burst_start    (pk_burst_start),
    .burst_abort    (pk_burst_abort),
    .tag            (pack_tag),
    .status_req     (pk_status_req),
    .status_flagged (pk_status_flagged),
    .status_word0   (pack_status_word0),
    .status_word1   (pack_status_word1),
    .status_word2   (pack_status_word2),
    .status_sent    (pk_status_sent),
    .busy           (pk_busy),
    .res_ready      (res_ready_q),
    .res_valid      (),
    .res_last       (),
    .res_chan       (),
    .res_data       ()
  );

  // GUARDS AT THE MACROS
  // The netlist keeps the RTL's instance paths as escaped names of one flat module.
  logic [2:0] macro_bist_en;
  logic [2:0] macro_operation;
  logic       watch = 1'b0;

`ifdef GATE_NETLIST
  assign macro_bist_en[0]   = u_demod.\u_acq.u_ring0.u_sram.u_macro .A_BIST_EN;
  assign macro_bist_en[1]   = u_demod.\u_acq.u_ring1.u_sram.u_macro .A_BIST_EN;
  assign macro_bist_en[2]   = u_demod.\u_eq.u_table.u_macro .A_BIST_EN;
  assign macro_operation[0] = u_demod.\u_acq.u_ring0.u_sram.u_macro .A_MEN
                              | u_demod.\u_acq.u_ring0.u_sram.u_macro .A_BIST_MEN;
  assign macro_operation[1] = u_demod.\u_acq.u_ring1.u_sram.u_macro .A_MEN
                              | u_demod.\u_acq.u_ring1.u_sram.u_macro .A_BIST_MEN;
  assign macro_operation[2] = u_demod.\u_eq.u_table.u_macro .A_MEN | u_demod.\u_eq.u_table.u_macro .A_BIST_MEN;
`else
  assign macro_bist_en[0]   = u_demod.u_acq.u_ring0.u_sram.u_macro.A_BIST_EN;
  assign macro_bist_en[1]   = u_demod.u_acq.u_ring1.u_sram.u_macro.A_BIST_EN;
  assign macro_bist_en[2]   = u_demod.u_eq.u_table.u_macro.A_BIST_EN;
  assign macro_operation[0] = u_demod.u_acq.u_ring0.u_sram.u_macro.A_MEN
                              | u_demod.u_acq.u_ring0.u_sram.u_macro.A_BIST_MEN;
  assign macro_operation[1] = u_demod.u_acq.u_ring1.u_sram.u_macro.A_MEN
                              | u_demod.u_acq.u_ring1.u_sram.u_macro.A_BIST_MEN;
  assign macro_operation[2] = u_demod.u_eq.u_table.u_macro.A_MEN | u_demod.u_eq.u_table.u_macro.A_BIST_MEN;
`endif

  gate_bist_guard #(
    .MACROS (3)
  ) u_guard (
    .clk       (clk),
    .watch     (watch),
    .bist_en   (macro_bist_en),
    .operation (macro_operation)
  );

  // RUN
  // The specification sets no BIST time. The verification plan allows 700 us at the pins, and the partition is held
  // to the same bound.
  real limit_us = 700.0;
  int  cycles;

  initial begin
    void'($value$plusargs("limit_us=%f", limit_us));
    #200ns;
    rst_n <= 1'b1;
    repeat (20) @(negedge clk);
    watch <= 1'b1;
    check(bist_done === 1'b0 && bist_fail === 1'b0,
          $sformatf("tb_gate_bist_demod: result %b%b before the run, not 00", bist_done, bist_fail));

    bist_start <= 1'b1;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (bist_done !== 1'b1 && cycles * 7.692 < limit_us * 1000.0);
    $display("tb_gate_bist_demod: done %b fail %b after %0d cycles (%0.1f us)", bist_done, bist_fail, cycles,
             cycles * 7.692 / 1000.0);
    check(bist_done === 1'b1, $sformatf("tb_gate_bist_demod: no bist_done within %0.0f us", limit_us));
    check(bist_fail === 1'b0, $sformatf("tb_gate_bist_demod: bist_fail is %b", bist_fail));

    repeat (100) @(negedge clk);
    check(bist_done === 1'b1 && bist_fail === 1'b0, "tb_gate_bist_demod: result held while bist_start is high");
    bist_start <= 1'b0;
    repeat (10) @(negedge clk);
    check(bist_done === 1'b0 && bist_fail === 1'b0, "tb_gate_bist_demod: result cleared after bist_start falls");
    repeat (10) @(negedge clk);
    check(u_guard.unknowns == 0,
          $sformatf("tb_gate_bist_demod: macro controls unknown on %0d cycles", u_guard.unknowns));
    $display("tb_gate_bist_demod: BIST enable changes per macro:%s", u_guard.change_counts());
    check(u_guard.unfinished() == 0,
          $sformatf("tb_gate_bist_demod: %0d macros' BIST enables did not rise and fall", u_guard.unfinished()));
    check(u_guard.violations == 0,
          $sformatf("tb_gate_bist_demod: %0d memory operations next to a change of a BIST enable", u_guard.violations));

    $display("tb_gate_bist_demod: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("tb_gate_bist_demod failed");
    $finish;
  end

endmodule
