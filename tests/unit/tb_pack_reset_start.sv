// Unit test of the packer's error sums after a reset that is low from time zero and never falls.
`timescale 1ns/1ps
module tb_pack_reset_start;

  localparam int RESET_CYCLES = 8;
  localparam int SYMBOLS      = 8;
  localparam int STATUS_WAIT  = 100;   // cycles from status_sent to the whole status segment

  // The reset is low from the start, so no register sees a falling reset
  // edge, and only a clock edge can apply the reset. The list starts the
  // packer's registers from random values, whose seed leaves both channels'
  // error sums away from zero.
  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  int   passed = 0;
  int   failed = 0;

  always #4 clk = ~clk;

  // DUT
  logic        test_mode = 1'b0;
  logic        bit_valid = 1'b0;
  logic        bit_chan  = 1'b0;
  logic [5:0]  bit_data  = '0;
  logic [2:0]  bit_count = 3'd6;
  logic        bit_last  = 1'b0;
  logic [23:0] bit_err2  = '0;
  logic [1:0]  bit_stall;
  logic [1:0]  burst_start = '0;
  logic        burst_abort = 1'b0;
  logic [7:0]  tag [2];
  logic [1:0]  status_req = '0;
  logic [1:0]  status_flagged = '0;
  logic [31:0] status_word0 [2];
  logic [31:0] status_word1 [2];
  logic [31:0] status_word2 [2];
  logic [1:0]  status_sent;
  logic        busy;
  logic        res_chan;
  logic        res_ready;
  logic        res_valid;
  logic        res_last;
  logic [31:0] res_data;
  int          sink_errors;
  int          sink_segments;
  logic        res_ready_q;
  logic        res_chan_pin;
  logic        res_valid_pin;
  logic        res_last_pin;
  logic [31:0] res_data_pin;

  brx_pack u_pack (.*, .res_ready(res_ready_q));

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    res_ready_q   <= res_ready;
    res_chan_pin  <= res_chan;
    res_valid_pin <= res_valid;
    res_last_pin  <= res_last;
    res_data_pin  <= res_data;
  end

  tb_res_sink u_sink (
    .clk(clk), .rst_n(rst_n), .res_ready(res_ready), .res_valid(res_valid_pin), .res_last(res_last_pin),
    .res_chan(res_chan_pin), .res_data(res_data_pin), .errors(sink_errors), .segments(sink_segments)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // ONE BURST
  // Eight 64-QAM symbols with known error powers, then the status.
  task automatic burst(input int c);
    longint sum;
    longint mse;
    bit     found;

    sum = 0;
    tag[c]          = 8'(16 + c);
    status_word0[c] = {20'd0, 12'(SYMBOLS)};
    status_word1[c] = 32'h1111_0000 + c;
    status_word2[c] = 32'h2222_0000 + c;
    @(negedge clk);
    burst_start[c] = 1'b1;
    @(negedge clk);
    burst_start[c] = 1'b0;

    for (int n = 0; n < SYMBOLS; n++) begin
      repeat (3) @(negedge clk);
      bit_valid = 1'b1;
      bit_chan  = c[0];
      bit_data  = 6'(n + 1);
      bit_last  = (n == SYMBOLS - 1);
      bit_err2  = 24'(1000 + 37 * n);
      sum += 1000 + 37 * n;
      @(negedge clk);
      bit_valid = 1'b0;
      bit_last  = 1'b0;
    end

    repeat (4) @(negedge clk);
    status_req[c] = 1'b1;
    while (!status_sent[c]) @(negedge clk);
    status_req[c] = 1'b0;

    // status_sent rises as the header enters the port, and the segment is only whole once the
    // sink has taken that header, so the queue is read every cycle until a status segment is in.
    mse = (sum * 16) / SYMBOLS;
    found = 1'b0;
    for (int cycle = 0; cycle < STATUS_WAIT && !found; cycle++) begin
      @(negedge clk);
      while (u_sink.queue.size() != 0) begin
        tb_res_pkg::segment_t s;
        s = u_sink.queue.pop_front();
        if (s.kind == 1) begin
          found = 1'b1;
          check(s.channel == c && s.tag == 16 + c, $sformatf("channel %0d status header", c));
          check(s.payload[3] == {16'(mse), 4'b0, 12'(SYMBOLS)},
                $sformatf("channel %0d first burst: status word 3 is %08x, expected MSE %04x over %0d symbols",
                          c, s.payload[3], mse, SYMBOLS));
        end
      end
    end
    check(found, $sformatf("channel %0d sent its status segment within %0d cycles", c, STATUS_WAIT));
  endtask

  initial begin
    tag          = '{8'd0, 8'd0};
    status_word0 = '{32'd0, 32'd0};
    status_word1 = '{32'd0, 32'd0};
    status_word2 = '{32'd0, 32'd0};
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check(!busy && !res_valid, "the packer is idle after reset");

    burst(0);
    burst(1);
    check(sink_errors == 0, "result port timing and format");

    $display("tb_pack_reset_start: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("tb_pack_reset_start failed");
    $finish;
  end

endmodule
