// Scan shift through the four chains of the partition netlist.
module tb_gate_scan_demod;

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // Shift clock of 40 ns
  always #20 clk = ~clk;

  // DUT
  brx_demod u_demod (
    .core_clk    (clk),
    .core_rst_n  (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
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
    .pk_bit_valid      (),
    .pk_bit_chan       (),
    .pk_bit_data       (),
    .pk_bit_count      (),
    .pk_bit_last       (),
    .pk_bit_err2       (),
    .pk_bit_stall      (2'd0),
    .pk_burst_start    (),
    .pk_burst_abort    (),
    .pk_tag            (),
    .pk_status_req     (),
    .pk_status_flagged (),
    .pk_status_word0   (),
    .pk_status_word1   (),
    .pk_status_word2   (),
    .pk_status_sent    (2'd0),
    .pk_busy           (1'b0),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (12'd0),
    .cfg_wdata   (32'd0),
    .cfg_ack     (),
    .cfg_rdata   (),
    .bist_start  (1'b0),
    .bist_done   (),
    .bist_fail   ()
  );

  // FLOP PROBES
  // The runner writes them from the stitch reports.
  `include "scan_order.svh"

  gate_scan_driver #(
    .CHAINS       (4),
    .ORDER_LENGTH (ORDER_LENGTH),
    .NAME         ("tb_gate_scan_demod")
  ) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .order_q  (order_q)
  );

  initial begin
    u_driver.run();
    $display("tb_gate_scan_demod: %0d passed, %0d failed", u_driver.passed, u_driver.failed);
    if (u_driver.failed != 0) $error("tb_gate_scan_demod failed");
    $finish;
  end

endmodule
