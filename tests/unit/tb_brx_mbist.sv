// Unit test of the March C- engine on clean and faulty memories.
module tb_brx_mbist;

  localparam int BACKGROUNDS = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  int   passed = 0;
  int   failed = 0;

  always #4 clk = ~clk;

  // ENGINES AND MEMORIES
  // Index 0 and 1 are the kit's models, 2 to 5 the faulty ones.
  localparam int UNITS = 6;
  logic done [UNITS];
  logic fail [UNITS];
  logic bist_en [UNITS];
  logic enable [UNITS];
  logic write [UNITS];
  int   operations [UNITS];
  int   violations [UNITS];

  logic [7:0]  addr0;
  logic [31:0] wdata0;
  logic [31:0] dout0;
  logic [31:0] rdata0;
  brx_mbist #(.ADDR_WIDTH(8), .DATA_WIDTH(32), .BACKGROUNDS(BACKGROUNDS)) u_engine0 (
    .clk(clk), .rst_n(rst_n), .start(start), .busy(), .done(done[0]), .fail(fail[0]), .bist_en(bist_en[0]),
    .mem_enable(enable[0]), .mem_write(write[0]), .mem_addr(addr0), .mem_wdata(wdata0), .mem_rdata(rdata0)
  );
  brx_sram_256x32 u_sram0 (
    .clk(clk), .enable(1'b0), .write(1'b0), .addr(8'd0), .wdata('0), .wmask('0), .rdata(dout0),
    .bist_en(bist_en[0]), .bist_enable(enable[0]), .bist_write(write[0]), .bist_addr(addr0),
    .bist_wdata(wdata0), .bist_wmask('1)
  );
  always_ff @(posedge clk) rdata0 <= dout0;

  logic [8:0]  addr1;
  logic [63:0] wdata1;
  logic [63:0] dout1;
  logic [63:0] rdata1;
  brx_mbist #(.ADDR_WIDTH(9), .DATA_WIDTH(64), .BACKGROUNDS(BACKGROUNDS)) u_engine1 (
    .clk(clk), .rst_n(rst_n), .start(start), .busy(), .done(done[1]), .fail(fail[1]), .bist_en(bist_en[1]),
    .mem_enable(enable[1]), .mem_write(write[1]), .mem_addr(addr1), .mem_wdata(wdata1), .mem_rdata(rdata1)
  );
  brx_sram_512x64 u_sram1 (
    .clk(clk), .enable(1'b0), .write(1'b0), .addr(9'd0), .wdata('0), .wmask('0), .rdata(dout1),
    .bist_en(bist_en[1]), .bist_enable(enable[1]), .bist_write(write[1]), .bist_addr(addr1),
    .bist_wdata(wdata1), .bist_wmask('1)
  );
  always_ff @(posedge clk) rdata1 <= dout1;

  // Stuck at 0 in a 256x32, stuck at 1 in a 512x64, coupling across words, coupling within a word.
  logic [7:0]  addr2;
  logic [31:0] wdata2;
  logic [31:0] rdata2;
  brx_mbist #(.ADDR_WIDTH(8), .DATA_WIDTH(32), .BACKGROUNDS(BACKGROUNDS)) u_engine2 (
    .clk(clk), .rst_n(rst_n), .start(start), .busy(), .done(done[2]), .fail(fail[2]), .bist_en(bist_en[2]),
    .mem_enable(enable[2]), .mem_write(write[2]), .mem_addr(addr2), .mem_wdata(wdata2), .mem_rdata(rdata2)
  );
  tb_fault_mem #(.ADDR_WIDTH(8), .DATA_WIDTH(32), .FAULT(1), .VICTIM(37), .BIT(5)) u_mem2 (
    .clk(clk), .bist_en(bist_en[2]), .enable(enable[2]), .write(write[2]), .addr(addr2), .wdata(wdata2),
    .rdata(rdata2), .operations(operations[2])
  );

  logic [8:0]  addr3;
  logic [63:0] wdata3;
  logic [63:0] rdata3;
  brx_mbist #(.ADDR_WIDTH(9), .DATA_WIDTH(64), .BACKGROUNDS(BACKGROUNDS)) u_engine3 (
    .clk(clk), .rst_n(rst_n), .start(start), .busy(), .done(done[3]), .fail(fail[3]), .bist_en(bist_en[3]),
    .mem_enable(enable[3]), .mem_write(write[3]), .mem_addr(addr3), .mem_wdata(wdata3), .mem_rdata(rdata3)
  );
  tb_fault_mem #(.ADDR_WIDTH(9), .DATA_WIDTH(64), .FAULT(2), .VICTIM(511), .BIT(63)) u_mem3 (
    .clk(clk), .bist_en(bist_en[3]), .enable(enable[3]), .write(write[3]), .addr(addr3), .wdata(wdata3),
    .rdata(rdata3), .operations(operations[3])
  );

  logic [7:0]  addr4;
  logic [31:0] wdata4;
  logic [31:0] rdata4;
  brx_mbist #(.ADDR_WIDTH(8), .DATA_WIDTH(32), .BACKGROUNDS(BACKGROUNDS)) u_engine4 (
    .clk(clk), .rst_n(rst_n), .start(start), .busy(), .done(done[4]), .fail(fail[4]), .bist_en(bist_en[4]),
    .mem_enable(enable[4]), .mem_write(write[4]), .mem_addr(addr4), .mem_wdata(wdata4), .mem_rdata(rdata4)
  );
  tb_fault_mem #(.ADDR_WIDTH(8), .DATA_WIDTH(32), .FAULT(3), .VICTIM(37), .AGGRESSOR(200), .BIT(9)) u_mem4 (
    .clk(clk), .bist_en(bist_en[4]), .enable(enable[4]), .write(write[4]), .addr(addr4), .wdata(wdata4),
    .rdata(rdata4), .operations(operations[4])
  );

  logic [7:0]  addr5;
  logic [31:0] wdata5;
  logic [31:0] rdata5;
  brx_mbist #(.ADDR_WIDTH(8), .DATA_WIDTH(32), .BACKGROUNDS(BACKGROUNDS)) u_engine5 (
    .clk(clk), .rst_n(rst_n), .start(start), .busy(), .done(done[5]), .fail(fail[5]), .bist_en(bist_en[5]),
    .mem_enable(enable[5]), .mem_write(write[5]), .mem_addr(addr5), .mem_wdata(wdata5), .mem_rdata(rdata5)
  );
  tb_fault_mem #(.ADDR_WIDTH(8), .DATA_WIDTH(32), .FAULT(4), .VICTIM(90), .BIT(20)) u_mem5 (
    .clk(clk), .bist_en(bist_en[5]), .enable(enable[5]), .write(write[5]), .addr(addr5), .wdata(wdata5),
    .rdata(rdata5), .operations(operations[5])
  );

  // MONITORS
  for (genvar u = 0; u < UNITS; u++) begin : g_guard
    tb_bist_guard u_guard (.clk(clk), .bist_en(bist_en[u]), .operation(enable[u]), .violations(violations[u]));
  end

  int kit_operations [2] = '{0, 0};
  always_ff @(posedge clk) begin
    if (bist_en[0] && enable[0]) kit_operations[0] <= kit_operations[0] + 1;
    if (bist_en[1] && enable[1]) kit_operations[1] <= kit_operations[1] + 1;
  end

  // CHECKS
  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  function automatic bit all_done();
    for (int u = 0; u < UNITS; u++) begin
      if (!done[u]) return 1'b0;
    end
    return 1'b1;
  endfunction

  int cycles;
  bit done_seen;
  bit enable_high;

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Full run
    start <= 1'b1;
    cycles = 0;
    while (!all_done() && cycles < 30000) begin
      @(posedge clk);
      cycles++;
    end
    check(all_done(), "every engine finishes");
    check(!fail[0] && !fail[1], "the kit's models pass");
    check(fail[2], "stuck-at 0 is found");
    check(fail[3], "stuck-at 1 is found");
    check(fail[4], "coupling between words is found");
    check(fail[5], "coupling within a word is found by the backgrounds");
    check(kit_operations[0] == BACKGROUNDS * 10 * 256, "10N operations a background on 256 words");
    check(kit_operations[1] == BACKGROUNDS * 10 * 512, "10N operations a background on 512 words");
    $display("full run of the 512-word memory took %0d cycles", cycles);

    // Results held, then cleared
    repeat (20) @(posedge clk);
    check(done[1] && fail[3] && !fail[1], "results held while start is high");
    start <= 1'b0;
    repeat (4) @(posedge clk);
    check(!done[0] && !fail[3], "results cleared after start falls");

    // Cut short
    start <= 1'b1;
    repeat (3000) @(posedge clk);
    start <= 1'b0;
    done_seen = 1'b0;
    enable_high = 1'b0;
    repeat (12) begin
      @(posedge clk);
      done_seen |= done[1];
    end
    for (int u = 0; u < UNITS; u++) enable_high |= bist_en[u];
    check(!done_seen && !enable_high, "a run cut short ends with the BIST enable low and no result");

    // Run again
    start <= 1'b1;
    cycles = 0;
    while (!all_done() && cycles < 30000) begin
      @(posedge clk);
      cycles++;
    end
    check(all_done() && !fail[0] && !fail[1] && fail[2], "a second run gives the same results");
    start <= 1'b0;
    repeat (8) @(posedge clk);

    for (int u = 0; u < UNITS; u++) begin
      check(violations[u] == 0, $sformatf("no operation next to a BIST enable change on memory %0d", u));
    end
    $display("tb_brx_mbist: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("tb_brx_mbist failed");
    $finish;
  end

endmodule
