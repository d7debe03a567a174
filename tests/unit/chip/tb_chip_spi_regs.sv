// Unit test of the SPI port and the register file, with partition register models.
`timescale 1ns/1ps
module tb_chip_spi_regs;

  localparam real CORE_HALF_NS = 3.846;
  localparam real SPI_HALF_NS  = 20.0;
  localparam real GAP_NS       = 1000.0;

  logic core_clk = 1'b0;
  logic core_rst_pad = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  int   passed = 0;
  int   failed = 0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  // CLOCKS AND RESETS
  logic clk;
  logic spi_clk;
  logic rst_n;
  logic spi_core_rst_n;
  logic spi_core_ready;
  logic spi_cs_rst_n;
  logic unused_smp_clk;
  logic unused_out_div_clk;
  logic unused_out_phase;
  logic unused_out_rst_n;
  logic unused_smp_rst_n;
  logic unused_smp_alive;
  logic unused_core_alive;

  assign clk = core_clk;

  brx_clkrst u_clkrst (
    .core_clk       (core_clk),
    .smp_clk_in     (1'b0),
    .spi_sclk_in    (spi_sclk),
    .core_rst_n_in  (core_rst_pad),
    .smp_rst_n_in   (1'b0),
    .spi_cs_n_in    (spi_cs_n),
    .test_mode      (1'b0),
    .smp_clk        (unused_smp_clk),
    .spi_clk        (spi_clk),
    .out_div_clk    (unused_out_div_clk),
    .out_phase      (unused_out_phase),
    .core_rst_n     (rst_n),
    .out_rst_n      (unused_out_rst_n),
    .smp_rst_n      (unused_smp_rst_n),
    .spi_core_rst_n (spi_core_rst_n),
    .spi_core_ready (spi_core_ready),
    .spi_cs_rst_n   (spi_cs_rst_n),
    .smp_alive      (unused_smp_alive),
    .core_alive     (unused_core_alive)
  );

  // DESIGN UNDER TEST
  logic [47:0]      hold_word;
  logic             hold_toggle;
  logic [31:0]      read_data;
  logic             read_toggle;
  logic [3:0]       cfg_req;
  logic             cfg_we;
  logic [11:0]      cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0]       cfg_ack = '0;
  logic [3:0][31:0] cfg_rdata = '0;
  logic [3:0][7:0]  prm_addr = '0;
  logic [3:0][1:0]  prm_sym;
  logic             crc_event = 1'b0;
  logic             late_event = 1'b0;
  logic             burst_event = 1'b0;
  logic [2:0]       burst_chan = '0;
  logic [7:0][2:0]  rate_step;
  logic [1:0]       lookup_profile = 2'd1;
  logic [6:0]       lookup_plen;
  logic [14:0]      lookup_seed;

  brx_spi u_spi (
    .spi_clk        (spi_clk),
    .test_mode      (1'b0),
    .spi_cs_rst_n   (spi_cs_rst_n),
    .spi_core_rst_n (spi_core_rst_n),
    .spi_core_ready (spi_core_ready),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .hold_word      (hold_word),
    .hold_toggle    (hold_toggle),
    .read_data      (read_data),
    .read_toggle    (read_toggle)
  );

  brx_regs u_regs (
    .core_clk        (clk),
    .core_rst_n      (rst_n),
    .test_mode       (1'b0),
    .hold_word       (hold_word),
    .hold_toggle     (hold_toggle),
    .read_data       (read_data),
    .read_toggle     (read_toggle),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .prm_addr        (prm_addr),
    .prm_sym         (prm_sym),
    .bist_done       (1'b1),
    .bist_fail       (1'b0),
    .smp_alive       (1'b1),
    .ts_running      (1'b0),
    .timestamp       (24'h123456),
    .crc_event       (crc_event),
    .malformed_event (1'b0),
    .overflow_event  (1'b0),
    .late_event      (late_event),
    .frame_event     (1'b0),
    .burst_event     (burst_event),
    .burst_chan      (burst_chan),
    .rate_step       (rate_step),
    .lookup_profile  (lookup_profile),
    .lookup_plen     (lookup_plen),
    .lookup_seed     (lookup_seed)
  );

  // PARTITION REGISTER MODELS
  // Partition n answers after n + 2 cycles, reads give {0xA, n, offset}.
  logic [3:0][11:0] last_addr;
  logic [3:0][31:0] last_wdata;
  int               part_writes [4];
  int               part_requests [4];

  for (genvar n = 0; n < 4; n++) begin : g_part
    initial begin
      part_writes[n]   = 0;
      part_requests[n] = 0;
      forever begin
        @(posedge clk);
        if (cfg_req[n]) begin
          part_requests[n]++;
          last_addr[n] = cfg_addr;
          last_wdata[n] = cfg_wdata;
          if (cfg_we) part_writes[n]++;
          repeat (n + 1) @(posedge clk);
          cfg_ack[n]   <= 1'b1;
          cfg_rdata[n] <= {4'hA, 4'(n), 12'h000, cfg_addr};
          @(posedge clk);
          cfg_ack[n]   <= 1'b0;
          cfg_rdata[n] <= '0;
        end
      end
    end
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // SPI MASTER
  // Mode 0 with full-cycle timing: spi_mosi and spi_cs_n change at the falling
  // edge, spi_miso is sampled just before each rising edge. A transaction can
  // be cut after a number of bits.
  logic [47:0] response;

  task automatic transfer(input logic [47:0] command, input int bits = 48);
    #(GAP_NS);
    spi_cs_n = 1'b0;
    spi_mosi = command[47];
    #(SPI_HALF_NS);
    for (int position = 47; position >= 48 - bits; position--) begin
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

  task automatic write(input logic [14:0] addr, input logic [31:0] data);
    transfer({1'b1, addr, data});
    check(response[47:32] == 16'h0000, $sformatf("spi_miso low in bits 47:32 of the write to 0x%04x", addr));
  endtask

  // A read's data comes back in the next transaction, here a read of ID.
  task automatic read(input logic [14:0] addr, output logic [31:0] data);
    transfer({1'b0, addr, 32'd0});
    check(response[47:32] == 16'h0000, $sformatf("spi_miso low in bits 47:32 of the read of 0x%04x", addr));
    transfer({1'b0, 15'h0000, 32'd0});
    data = response[31:0];
  endtask

  task automatic expect_read(input logic [14:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read(addr, data);
    check(data == expected, $sformatf("%s: 0x%04x reads 0x%08x, expected 0x%08x", what, addr, data, expected));
  endtask

  // Event lines: 0 CRC error, 1 late descriptor, 2 status segment.
  task automatic pulse_event(input int line, input int count);
    repeat (count) begin
      @(posedge clk);
      case (line)
        0: crc_event <= 1'b1;
        1: late_event <= 1'b1;
        default: burst_event <= 1'b1;
      endcase
      @(posedge clk);
      crc_event   <= 1'b0;
      late_event  <= 1'b0;
      burst_event <= 1'b0;
    end
  endtask

  logic [31:0] data;
  int          requests;

  // The reset falls just after time zero, so that every reset input sees an edge.
  initial begin
    #(1.0);
    core_rst_pad = 1'b0;
    #(100.0);
    core_rst_pad = 1'b1;
    #(100.0);

    // First transaction after a core reset
    write(15'h0010, 32'hDEADBEEF);
    expect_read(15'h0010, 32'h00000000, "the first write after a core reset is ignored");
    expect_read(15'h0000, 32'h42525801, "ID");

    // Write, read back in the next transaction
    write(15'h0010, 32'hC0FFEE11);
    transfer({1'b0, 15'h0010, 32'd0});
    transfer({1'b0, 15'h0000, 32'd0});
    check(response[31:0] == 32'hC0FFEE11, "a read returns its data in the next transaction");
    transfer({1'b0, 15'h0003, 32'd0});
    check(response[31:0] == 32'h42525801, "a read of ID returns it in the next transaction");
    transfer({1'b1, 15'h0010, 32'h0});
    check(response[31:0] == 32'h00000000, "the transaction after a read of CRC_ERRORS returns it");
    transfer({1'b1, 15'h0011, 32'h0});
    check(response[31:0] == 32'h00000000, "the transaction after a write returns zero");

    // Register map
    expect_read(15'h0001, 32'h00000005, "STATUS");
    expect_read(15'h0002, 32'h00123456, "TIMESTAMP");
    expect_read(15'h0025, 32'h00007FFF, "SEED 2 after reset");
    expect_read(15'h002C, 32'h00000040, "PREAMBLE_LENGTH 3 after reset");
    write(15'h000B, 32'h00000007);
    expect_read(15'h000B, 32'h00000005, "RATE_STEP 3 of 7 reads as 5");
    check(rate_step[3] == 3'd5, "rate step 3 reaches the sample domain as 5");
    write(15'h000E, 32'h00000006);
    expect_read(15'h000E, 32'h00000005, "RATE_STEP 6 of 6 reads as 5");
    write(15'h000F, 32'h00000005);
    expect_read(15'h000F, 32'h00000005, "RATE_STEP 7 of 5 reads as 5");
    write(15'h000C, 32'hFFFFFFF2);
    expect_read(15'h000C, 32'h00000002, "RATE_STEP 4 keeps bits 2:0");
    write(15'h001C, 32'h0000000A);
    expect_read(15'h001C, 32'h00000020, "PREAMBLE_LENGTH 1 below 32 reads as 32");
    write(15'h001C, 32'h00000064);
    expect_read(15'h001C, 32'h00000040, "PREAMBLE_LENGTH 1 above 64 reads as 64");
    write(15'h001C, 32'h00000030);
    check(lookup_plen == 7'd48, "PREAMBLE_LENGTH 1 reaches the scheduler");
    write(15'h001D, 32'h00001234);
    expect_read(15'h001D, 32'h00001234, "SEED 1");
    check(lookup_seed == 15'h1234, "SEED 1 reaches the scheduler");
    expect_read(15'h0016, 32'h00000000, "unmapped 0x0016");
    expect_read(15'h0100, 32'h00000000, "unmapped 0x0100");
    write(15'h0000, 32'hFFFFFFFF);
    expect_read(15'h0000, 32'h42525801, "ID ignores writes");

    // Counters: saturating, write clears, wrapping BURSTS
    pulse_event(0, 3);
    expect_read(15'h0003, 32'h00000003, "CRC_ERRORS counts events");
    write(15'h0003, 32'h0);
    expect_read(15'h0003, 32'h00000000, "a write clears CRC_ERRORS");
    pulse_event(1, 2);
    expect_read(15'h0006, 32'h00000002, "LATE_COUNT");
    burst_chan = 3'd5;
    pulse_event(2, 4);
    expect_read(15'h0035, 32'h00000004, "BURSTS 5");
    expect_read(15'h0034, 32'h00000000, "BURSTS 4 untouched");

    // Preamble lookup: two cycles from address to symbol. The address changes
    // and the symbol is read at falling edges.
    write(15'h0021, 32'h1B000000);
    for (int k = 0; k < 6; k++) begin
      @(negedge clk);
      if (k >= 2) begin
        check(prm_sym[2] == 2'(k - 2), $sformatf("preamble 2 symbol %0d two cycles after its address", 14 + k));
      end
      if (k == 1) begin
        check(prm_sym[2] == 2'd0, "prm_sym is not yet the symbol one cycle after its address");
      end
      prm_addr[2] = {2'd2, 6'(16 + k)};
    end

    // Partition registers over the register bus
    write(15'h6123, 32'h55AA55AA);
    check(part_writes[2] == 1 && last_addr[2] == 12'h123 && last_wdata[2] == 32'h55AA55AA, "a write reaches partition 2");
    check(part_requests[0] + part_requests[1] + part_requests[3] == 0, "no other partition is requested");
    expect_read(15'h5800, 32'hA1000800, "a read of partition 1");
    expect_read(15'h7FFF, 32'hA3000FFF, "a read of partition 3");

    // A transaction cut short does nothing
    write(15'h0012, 32'h11111111);
    transfer({1'b1, 15'h0012, 32'h22222222}, 40);
    expect_read(15'h0012, 32'h11111111, "a transaction cut short does nothing");

    // Core reset in mid-transaction, then the first transaction is ignored
    fork
      transfer({1'b1, 15'h0013, 32'h33333333});
      begin
        #(GAP_NS + 600.0);
        core_rst_pad = 1'b0;
        #(200.0);
        core_rst_pad = 1'b1;
      end
    join
    // The synchronizer was released during the cut transaction, so the next
    // one is taken.
    requests = part_requests[0];
    transfer({1'b1, 15'h4005, 32'h44444444});
    check(part_requests[0] == requests + 1, "the transaction after one cut by a core reset is taken");
    expect_read(15'h0013, 32'h00000000, "a write cut by a core reset is lost");
    expect_read(15'h0012, 32'h00000000, "the core reset clears the PREAMBLE registers");

    // Core reset between transactions: the next write is ignored
    core_rst_pad = 1'b0;
    #(200.0);
    core_rst_pad = 1'b1;
    requests = part_requests[0];
    transfer({1'b1, 15'h4006, 32'h55555555});
    check(part_requests[0] == requests, "the first transaction after a core reset reaches no partition");
    transfer({1'b1, 15'h4007, 32'h66666666});
    check(part_requests[0] == requests + 1, "the second transaction after a core reset is taken");

    $display("tb_chip_spi_regs: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("tb_chip_spi_regs failed");
    $finish;
  end

endmodule
