// Partition BIST: the three memories through brx_demod, with samples arriving all along.
module tb_brx_demod_bist;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   passed = 0;
  int   failed = 0;

  always #4 clk = ~clk;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // DUT
  logic        smp_valid = 1'b0;
  logic        smp_chan = 1'b0;
  logic [23:0] smp_ts = '0;
  logic [1:0]  dsc_ready;
  logic [1:0]  dsc_done;
  logic [7:0]  prm_addr;
  logic        res_ready = 1'b0;
  logic        res_valid;
  logic        res_last;
  logic        res_chan;
  logic [31:0] res_data;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;
  logic [3:0]  scan_out;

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
    .scan_out    (scan_out),
    .smp_valid   (smp_valid),
    .smp_chan    (smp_chan),
    .smp_i       (10'h155),
    .smp_q       (10'h2AA),
    .smp_ts      (smp_ts),
    .smp_step    (3'd0),
    .dsc_valid   (1'b0),
    .dsc_chan    (1'b0),
    .dsc_modem   (7'd0),
    .dsc_start   (24'd0),
    .dsc_length  (12'd1),
    .dsc_mod     (2'd0),
    .dsc_profile (2'd0),
    .dsc_tag     (8'd0),
    .dsc_step    (3'd0),
    .dsc_plen    (7'd32),
    .dsc_seed    (15'h7FFF),
    .dsc_late    (1'b0),
    .dsc_ready   (dsc_ready),
    .dsc_done    (dsc_done),
    .dsc_abort   (1'b0),
    .prm_addr    (prm_addr),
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
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // RESULT PACKER
  // Wired as the top wires it, with the arbiter's take through a register on the packer's reset.
  // No word is taken, but the BIST waits for the packer's busy flag to fall.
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
    .res_valid      (res_valid),
    .res_last       (res_last),
    .res_chan       (res_chan),
    .res_data       (res_data)
  );

  // GUARDS AT THE MACROS
  int violations [3];

  tb_bist_guard u_guard_ring0 (
    .clk       (clk),
    .bist_en   (u_demod.u_acq.u_ring0.u_sram.u_macro.A_BIST_EN),
    .operation (u_demod.u_acq.u_ring0.u_sram.u_macro.A_MEN | u_demod.u_acq.u_ring0.u_sram.u_macro.A_BIST_MEN),
    .violations(violations[0])
  );
  tb_bist_guard u_guard_ring1 (
    .clk       (clk),
    .bist_en   (u_demod.u_acq.u_ring1.u_sram.u_macro.A_BIST_EN),
    .operation (u_demod.u_acq.u_ring1.u_sram.u_macro.A_MEN | u_demod.u_acq.u_ring1.u_sram.u_macro.A_BIST_MEN),
    .violations(violations[1])
  );
  tb_bist_guard u_guard_table (
    .clk       (clk),
    .bist_en   (u_demod.u_eq.u_table.u_macro.A_BIST_EN),
    .operation (u_demod.u_eq.u_table.u_macro.A_MEN | u_demod.u_eq.u_table.u_macro.A_BIST_MEN),
    .violations(violations[2])
  );

  // SAMPLES
  // Both channels every six cycles, so a ring write is never far from a change of the BIST enable.
  initial begin
    wait (rst_n);
    forever begin
      smp_valid <= 1'b1;
      smp_chan  <= 1'b0;
      @(posedge clk);
      smp_chan  <= 1'b1;
      @(posedge clk);
      smp_valid <= 1'b0;
      smp_ts    <= smp_ts + 24'd1;
      repeat (4) @(posedge clk);
    end
  end

  // REGISTER ACCESS
  task automatic cfg_access(input bit write, input int address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int cycles;
    cfg_req   <= 1'b1;
    cfg_we    <= write;
    cfg_addr  <= 12'(address);
    cfg_wdata <= data;
    @(posedge clk);
    cfg_req <= 1'b0;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!cfg_ack && cycles < 40);
    check(cycles < 40, "register access answered");
    rdata = cfg_rdata;
  endtask

  task automatic run_bist(output bit done, output bit fail, output int cycles);
    bist_start <= 1'b1;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!bist_done && cycles < 30000);
    done = bist_done;
    fail = bist_fail;
  endtask

  logic [31:0] rdata;
  bit          done;
  bit          fail;
  int          cycles;

  initial begin
    #2ms;
    $error("tb_brx_demod_bist timed out");
    $finish;
  end

  initial begin
    violations = '{0, 0, 0};
    repeat (30) @(posedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);
    cfg_access(1, 12'h013, 32'h1234_5678, rdata);
    cfg_access(0, 12'h013, 0, rdata);
    check(rdata == 32'h1234_5678, "tap written before BIST");

    // Clean run
    bist_start <= 1'b1;
    repeat (40) @(posedge clk);
    check(dsc_ready == 2'b00, "no descriptor taken during BIST");
    cfg_access(0, 12'h013, 0, rdata);
    check(rdata == 32'h0, "a tap read during BIST gives zero");
    run_bist(done, fail, cycles);
    $display("BIST finished %0d cycles after the register access", cycles);
    check(done && !fail, "clean memories pass");
    cfg_access(0, 12'h802, 0, rdata);
    check(rdata[1:0] == 2'b01, $sformatf("DEMOD_STATUS shows BIST done (%08x)", rdata));
    repeat (100) @(posedge clk);
    check(bist_done && !bist_fail, "result held while bist_start is high");
    bist_start <= 1'b0;
    repeat (10) @(posedge clk);
    check(!bist_done && dsc_ready == 2'b11, "result cleared and descriptors taken again after BIST");

    // A stuck bit in ring 1
    force u_demod.u_acq.u_ring1.u_sram.u_macro.A_DOUT[29] = 1'b1;
    run_bist(done, fail, cycles);
    check(done && fail, "a stuck bit in ring 1 fails");
    bist_start <= 1'b0;
    release u_demod.u_acq.u_ring1.u_sram.u_macro.A_DOUT[29];
    repeat (10) @(posedge clk);

    // A bit of ring 0 stuck at the other value
    force u_demod.u_acq.u_ring0.u_sram.u_macro.A_DOUT[3] = 1'b0;
    run_bist(done, fail, cycles);
    check(done && fail, "a stuck bit in ring 0 fails");
    bist_start <= 1'b0;
    release u_demod.u_acq.u_ring0.u_sram.u_macro.A_DOUT[3];
    repeat (10) @(posedge clk);

    // A clean run after the faults
    run_bist(done, fail, cycles);
    check(done && !fail, "clean memories pass again");
    bist_start <= 1'b0;
    repeat (10) @(posedge clk);

    // A stuck bit in the tap table, with a run cut short first
    bist_start <= 1'b1;
    repeat (5000) @(posedge clk);
    bist_start <= 1'b0;
    repeat (20) @(posedge clk);
    check(!bist_done, "a run cut short gives no result");
    force u_demod.u_eq.u_table.u_macro.A_DOUT[40] = 1'b0;
    run_bist(done, fail, cycles);
    check(done && fail, "a stuck bit in the tap table fails");
    bist_start <= 1'b0;
    release u_demod.u_eq.u_table.u_macro.A_DOUT[40];
    repeat (10) @(posedge clk);

    check(violations[0] == 0 && violations[1] == 0 && violations[2] == 0,
          "no memory operation next to a change of any BIST enable");
    $display("tb_brx_demod_bist: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("tb_brx_demod_bist failed");
    $finish;
  end

endmodule
