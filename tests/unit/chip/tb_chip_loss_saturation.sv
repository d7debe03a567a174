// Unit test of QUEUE_OVERFLOWS in the top: saturation and clearing through losses and queue overflows.
`timescale 1ns/1ps
module tb_chip_loss_saturation;

  localparam real         CORE_HALF_NS = 3.846;
  localparam real         SMP_HALF_NS  = 6.1035;
  localparam real         RESET_NS     = 200.0;
  localparam real         SPI_HALF_NS  = 20.0;
  localparam real         GAP_NS       = 1000.0;
  localparam logic [14:0] QUEUE_OVERFLOWS = 15'h0005;
  localparam logic [15:0] MAXIMUM      = 16'hFFFF;

  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic smp_rst_n = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire  spi_miso;
  wire  out_clk;
  wire  [7:0] out_data;
  wire  out_frame;
  wire  [7:0] scan_out;
  wire  bist_done;
  wire  bist_fail;
  int   passed = 0;
  int   failed = 0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #(2.1);
    forever #(SMP_HALF_NS) smp_clk = ~smp_clk;
  end

  // TOP
  brx_chip u_chip (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .smp_rst_n  (smp_rst_n),
    .smp_clk    (smp_clk),
    .smp_i      ('0),
    .smp_q      ('0),
    .smp_frame  (1'b0),
    .smp_desc   (1'b0),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .out_frame  (out_frame),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .bist_en    (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // EVENT SOURCES
  // Both inputs of the OR into the counter are forced at their nets, the crossing's
  // loss event and the queue's overflow, so that the counter sees any
  // pattern of them, one in every cycle included.
  logic loss = 1'b0;
  logic overflow = 1'b0;

  initial begin
    force u_chip.dsc_lost_event = loss;
    force u_chip.overflow_event = overflow;
  end

  // Kind 0 is losses alone, 1 losses and overflows alternating, 2 both in one cycle.
  task automatic drive_events(input int kind, input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge u_chip.clk);
      loss     = (kind != 1) || (cycle % 2 == 0);
      overflow = (kind == 2) || ((kind == 1) && (cycle % 2 == 1));
    end
    @(negedge u_chip.clk);
    loss     = 1'b0;
    overflow = 1'b0;
  endtask

  // COUNTER MODEL
  // Cycle by cycle, the counter must add one for each cycle with an event
  // until it reaches its maximum, and then hold. The model is taken up again
  // from the counter after each clearing write.
  bit          tracking = 1'b0;
  logic [15:0] model;
  int          model_misses = 0;

  always @(posedge u_chip.clk) begin
    if (tracking) begin
      if (u_chip.u_regs.g_counter[2].value != model) begin
        model_misses++;
        if (model_misses <= 5) begin
          $display("counter at %0.3f ns: expected 0x%04x, seen 0x%04x, miss", $realtime, model, u_chip.u_regs.g_counter[2].value);
        end
        model = u_chip.u_regs.g_counter[2].value;
      end
      if ((loss || overflow) && (model != MAXIMUM)) model = model + 16'd1;
    end
  end

  // SPI MASTER
  logic [47:0] response;

  task automatic transfer(input logic [47:0] command);
    #(GAP_NS);
    spi_cs_n = 1'b0;
    spi_mosi = command[47];
    #(SPI_HALF_NS);
    for (int position = 47; position >= 0; position--) begin
      response[position] = spi_miso;
      spi_sclk = 1'b1;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
      if (position > 0) spi_mosi = command[position - 1];
      #(SPI_HALF_NS);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  // A read's data comes back in the next transaction, here a read of ID.
  task automatic expect_count(input logic [15:0] expected, input string what);
    logic [31:0] data;

    transfer({1'b0, QUEUE_OVERFLOWS, 32'd0});
    transfer({1'b0, 15'h0000, 32'd0});
    data = response[31:0];
    $display("%s: expected 0x%04x, seen 0x%04x%s", what, expected, data, (data == {16'd0, expected}) ? "" : ", miss");
    check(data == {16'd0, expected}, $sformatf("%s: QUEUE_OVERFLOWS reads 0x%08x, expected 0x%04x", what, data, expected));
  endtask

  task automatic clear_count();
    tracking = 1'b0;
    transfer({1'b1, QUEUE_OVERFLOWS, 32'd0});
    repeat (60) @(posedge u_chip.clk);
    model = u_chip.u_regs.g_counter[2].value;
    tracking = 1'b1;
  endtask

  // EXPECTED COUNT
  int events = 0;

  function automatic logic [15:0] saturated(input int count);
    return (count >= int'(MAXIMUM)) ? MAXIMUM : 16'(count);
  endfunction

  task automatic run(input int kind, input int cycles, input string what);
    drive_events(kind, cycles);
    events += cycles;
    expect_count(saturated(events), what);
  endtask

  initial begin
    #(1.0);
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    #(RESET_NS);

    // The first transaction after a core reset is ignored.
    transfer({1'b0, 15'h0000, 32'd0});
    expect_count(16'h0000, "after reset");
    model = 16'h0000;
    tracking = 1'b1;

    // Up to one below the maximum, with each kind of event
    run(0, 20000, "20000 losses alone");
    run(1, 20000, "20000 losses and overflows alternating");
    run(2, 20000, "20000 cycles with both, one count each");
    run(0, int'(MAXIMUM) - 60001, "losses alone up to one below the maximum");

    // The maximum, then further events of each kind
    run(0, 1, "one loss to the maximum");
    run(0, 1000, "1000 further losses alone");
    run(1, 1000, "1000 further losses and overflows alternating");
    run(2, 1000, "1000 further cycles with both");

    // A clearing write starts the count from zero.
    clear_count();
    events = 0;
    expect_count(16'h0000, "after a clearing write");
    run(0, 1, "one loss after the clear");
    run(1, 2, "a loss and an overflow after it");
    run(2, 1, "both in one cycle after them");

    tracking = 1'b0;
    check(model_misses == 0, $sformatf("QUEUE_OVERFLOWS follows the model in every cycle (%0d misses)", model_misses));
    $display("tb_chip_loss_saturation: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("tb_chip_loss_saturation failed");
    $finish;
  end

endmodule
