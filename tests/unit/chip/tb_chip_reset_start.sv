// Unit test of the gated banks of the top after a reset that is low from time zero and never falls.
`timescale 1ns/1ps
module tb_chip_reset_start;

  localparam real CORE_HALF_NS = 3.846;
  localparam real SMP_HALF_NS  = 6.1035;
  localparam int  RESET_CYCLES = 8;

  // Both resets are low from the start, so no register sees a falling reset
  // edge, and only a clock edge can apply the reset. The list starts the
  // three blocks' registers from random values, whose seed leaves each
  // checked register away from its reset value.
  logic core_clk   = 1'b0;
  logic smp_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic smp_rst_n  = 1'b0;
  int   passed = 0;
  int   failed = 0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(SMP_HALF_NS) smp_clk = ~smp_clk;

  // REGISTER FILE
  logic [47:0]      hold_word   = '0;
  logic             hold_toggle = 1'b0;
  logic [31:0]      read_data;
  logic             read_toggle;
  logic [1:0]       lookup_profile = '0;
  logic [6:0]       lookup_plen;
  logic [14:0]      lookup_seed;
  logic [3:0]       unused_cfg_req;
  logic             unused_cfg_we;
  logic [11:0]      unused_cfg_addr;
  logic [31:0]      unused_cfg_wdata;
  logic [3:0][1:0]  unused_prm_sym;
  logic [7:0][2:0]  unused_rate_step;

  brx_regs u_regs (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (1'b0),
    .hold_word       (hold_word),
    .hold_toggle     (hold_toggle),
    .read_data       (read_data),
    .read_toggle     (read_toggle),
    .cfg_req         (unused_cfg_req),
    .cfg_we          (unused_cfg_we),
    .cfg_addr        (unused_cfg_addr),
    .cfg_wdata       (unused_cfg_wdata),
    .cfg_ack         (4'd0),
    .cfg_rdata       ('0),
    .prm_addr        ('0),
    .prm_sym         (unused_prm_sym),
    .bist_done       (1'b0),
    .bist_fail       (1'b0),
    .smp_alive       (1'b0),
    .ts_running      (1'b0),
    .timestamp       (24'd0),
    .crc_event       (1'b0),
    .malformed_event (1'b0),
    .overflow_event  (1'b0),
    .late_event      (1'b0),
    .frame_event     (1'b0),
    .burst_event     (1'b0),
    .burst_chan      (3'd0),
    .rate_step       (unused_rate_step),
    .lookup_profile  (lookup_profile),
    .lookup_plen     (lookup_plen),
    .lookup_seed     (lookup_seed)
  );

  // SAMPLE CAPTURE
  logic        smp_frame = 1'b0;
  logic        sample_push;
  logic [28:0] unused_sample_word;
  logic [23:0] sample_ts;
  logic        unused_dsc_push;
  logic [57:0] unused_dsc_word;
  logic        unused_crc_error;
  logic        unused_malformed;
  logic        unused_frame_error;

  brx_smp_rx u_smp_rx (
    .smp_clk     (smp_clk),
    .smp_rst_n   (smp_rst_n),
    .test_mode   (1'b0),
    .smp_i       (10'd0),
    .smp_q       (10'd0),
    .smp_frame   (smp_frame),
    .smp_desc    (1'b0),
    .rate_step   ('0),
    .sample_push (sample_push),
    .sample_word (unused_sample_word),
    .sample_ts   (sample_ts),
    .dsc_push    (unused_dsc_push),
    .dsc_word    (unused_dsc_word),
    .crc_error   (unused_crc_error),
    .malformed   (unused_malformed),
    .frame_error (unused_frame_error)
  );

  // OUTPUT SERIALIZER
  // The core clock and reset stand in for out_div_clk and its reset.
  logic        word_valid = 1'b0;
  logic [31:0] word       = '0;
  logic        take_toggle;
  logic [7:0]  out_data;
  logic        out_frame;

  brx_out_tx u_out_tx (
    .out_div_clk (core_clk),
    .out_rst_n   (core_rst_n),
    .test_mode   (1'b0),
    .word_valid  (word_valid),
    .word        (word),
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

  // A read enters as the SPI port hands it over: the holding register, then
  // its toggle. The result is loaded a few cycles later.
  task automatic expect_read(input logic [14:0] addr, input logic [31:0] expected, input string what);
    logic toggle_before;

    toggle_before = read_toggle;
    @(negedge core_clk);
    hold_word   = {1'b0, addr, 32'd0};
    hold_toggle = ~hold_toggle;
    repeat (8) @(negedge core_clk);
    check(read_toggle === ~toggle_before, $sformatf("%s: the read of 0x%04x flips read_toggle", what, addr));
    check(read_data === expected, $sformatf("%s: 0x%04x reads 0x%08x, expected 0x%08x", what, addr, read_data, expected));
  endtask

  task automatic core_side();
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);

    // Register file
    check(read_toggle === 1'b0, "read_toggle is low after reset");
    for (int p = 0; p < 4; p++) begin
      lookup_profile = 2'(p);
      #(1.0);
      check(lookup_seed === 15'h7FFF, $sformatf("profile %0d's seed reaches the scheduler as 0x7fff", p));
      check(lookup_plen === 7'd64, $sformatf("profile %0d's preamble length reaches the scheduler as 64", p));
    end
    for (int p = 0; p < 4; p++) begin
      for (int w = 0; w < 4; w++) begin
        expect_read(15'(8'h10 + 8 * p + w), 32'd0, $sformatf("PREAMBLE %0d word %0d", p, w));
      end
      expect_read(15'(8'h15 + 8 * p), 32'h00007FFF, $sformatf("SEED %0d", p));
    end
    for (int n = 3; n < 8; n++) begin
      expect_read(15'(n), 32'd0, $sformatf("event counter 0x%02x", n));
    end
    for (int c = 0; c < 8; c++) begin
      expect_read(15'(8'h30 + c), 32'd0, $sformatf("BURSTS %0d", c));
    end

    // Output serializer: one header with no payload
    check(take_toggle === 1'b0, "take_toggle is low after reset");
    check(out_frame === 1'b0 && out_data === 8'd0, "the output bus is idle after reset");
    @(negedge core_clk);
    word_valid = 1'b1;
    word       = 32'hA5000000;
    @(negedge core_clk);
    word_valid = 1'b0;
    check(take_toggle === 1'b1, "the first word taken flips take_toggle");
    @(negedge core_clk);
    check(out_frame === 1'b1 && out_data === 8'hA5, "the header's first byte leaves with out_frame");
  endtask

  task automatic sample_side();
    repeat (RESET_CYCLES) @(negedge smp_clk);
    smp_rst_n = 1'b1;

    // Sample capture: nothing before the first frame pulse
    repeat (16) begin
      @(negedge smp_clk);
      check(sample_push === 1'b0, "no sample is pushed before the first frame pulse");
    end
    smp_frame = 1'b1;
    @(negedge smp_clk);
    smp_frame = 1'b0;
    repeat (3) @(negedge smp_clk);
    check(sample_push === 1'b1, "samples are pushed after the first frame pulse");
    check(sample_ts === 24'd0, "the timestamp starts at zero on the first frame pulse");
  endtask

  initial begin
    fork
      core_side();
      sample_side();
    join
    $display("tb_chip_reset_start: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("tb_chip_reset_start failed");
    $finish;
  end

endmodule
