// Four-state reset of the chip: no control output is unknown after the shortest resets.
module tb_gate_reset_chip;

  logic       core_clk = 1'b0;
  logic       smp_clk = 1'b0;
  logic       core_rst_n = 1'b1;
  logic       smp_rst_n = 1'b1;
  int         passed = 0;
  int         failed = 0;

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
  logic       out_clk;
  logic [7:0] out_data;
  logic       out_frame;
  logic       spi_miso;
  logic       bist_done;
  logic       bist_fail;
  logic [7:0] scan_out;

  brx_chip u_chip (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .smp_rst_n  (smp_rst_n),
    .smp_clk    (smp_clk),
    .smp_i      (10'd0),
    .smp_q      (10'd0),
    .smp_frame  (1'b0),
    .smp_desc   (1'b0),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .out_frame  (out_frame),
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out),
    .bist_en    (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // CONTROL OUTPUTS
  localparam int CONTROLS = 6;
  localparam string CONTROL_NAMES [CONTROLS] = '{"out_clk", "out_frame", "out_data", "spi_miso", "bist_done",
                                                 "bist_fail"};

  function automatic bit control_known(int index);
    case (index)
      0: return !$isunknown(out_clk);
      1: return !$isunknown(out_frame);
      2: return !$isunknown(out_data);
      3: return !$isunknown(spi_miso);
      4: return !$isunknown(bist_done);
      default: return !$isunknown(bist_fail);
    endcase
  endfunction

  // RESET AND WATCH
  // Everything starts unknown. Both resets fall 1 ns after time zero, so that every reset input sees an edge, and
  // last the specification's shortest, with both clocks running. Every control output must be known on both phases
  // of every core cycle from their release on. SPI stays idle.
  localparam int WATCH = 256;
  int unknown_cycles [CONTROLS];

  task automatic sample();
    for (int index = 0; index < CONTROLS; index++) begin
      if (!control_known(index)) unknown_cycles[index]++;
    end
  endtask

  initial begin
    unknown_cycles = '{default: 0};
    #1ns;
    core_rst_n <= 1'b0;
    smp_rst_n  <= 1'b0;
    #200ns;
    core_rst_n <= 1'b1;
    smp_rst_n  <= 1'b1;
    for (int cycle = 0; cycle < WATCH; cycle++) begin
      @(negedge core_clk);
      sample();
      @(posedge core_clk);
      #1ns;
      sample();
    end

    for (int index = 0; index < CONTROLS; index++) begin
      check(unknown_cycles[index] == 0,
            $sformatf("tb_gate_reset_chip: %s unknown on %0d of %0d samples after reset", CONTROL_NAMES[index],
                      unknown_cycles[index], 2 * WATCH));
    end
    $display("tb_gate_reset_chip: scan_out after reset %b", scan_out);

    // EACH RESET ALONE
    // From the known state, the sample reset and then the core reset are pulsed alone for the shortest length,
    // away from the clock edges. The control outputs must stay known during each pulse, sampled every 10 ns, and
    // after it.
    for (int reset = 0; reset < 2; reset++) begin
      unknown_cycles = '{default: 0};
      #3.3ns;
      if (reset == 0) smp_rst_n <= 1'b0;
      else core_rst_n <= 1'b0;
      repeat (20) begin
        #10ns;
        sample();
      end
      smp_rst_n  <= 1'b1;
      core_rst_n <= 1'b1;
      for (int cycle = 0; cycle < WATCH; cycle++) begin
        @(negedge core_clk);
        sample();
        @(posedge core_clk);
        #1ns;
        sample();
      end
      for (int index = 0; index < CONTROLS; index++) begin
        check(unknown_cycles[index] == 0,
              $sformatf("tb_gate_reset_chip: %s unknown on %0d samples after %s alone", CONTROL_NAMES[index],
                        unknown_cycles[index], reset == 0 ? "smp_rst_n" : "core_rst_n"));
      end
    end
    $display("tb_gate_reset_chip: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("tb_gate_reset_chip failed");
    $finish;
  end

endmodule
