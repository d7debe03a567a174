// Scan shift through the eight chains of the chip netlist, pad to pad.
module tb_gate_scan_chip;

  logic       clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Shift clock of 40 ns
  always #20 clk = ~clk;

  // DUT
  // Test mode hands every reset to its pad, so the resets are held released.
  brx_chip u_chip (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .smp_rst_n  (1'b1),
    .smp_clk    (1'b0),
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
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_en    (1'b0),
    .bist_done  (),
    .bist_fail  ()
  );

  // FLOP PROBES
  // The runner writes them from the stitch reports.
  `include "scan_order.svh"

  gate_scan_driver #(
    .CHAINS       (8),
    .ORDER_LENGTH (ORDER_LENGTH),
    .NAME         ("tb_gate_scan_chip")
  ) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .order_q  (order_q)
  );

  initial begin
    u_driver.run();
    $display("tb_gate_scan_chip: %0d passed, %0d failed", u_driver.passed, u_driver.failed);
    if (u_driver.failed != 0) $error("tb_gate_scan_chip failed");
    $finish;
  end

endmodule
