// Unit test of the derandomizer against a bit-serial LFSR.
module tb_brx_descr;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   passed = 0;
  int   failed = 0;

  always #4 clk = ~clk;

  // DUT
  logic [1:0]  start = '0;
  logic [14:0] seed = '0;
  logic        bit_valid = 1'b0;
  logic        bit_chan = 1'b0;
  logic [5:0]  bit_data = '0;
  logic [2:0]  bit_count = '0;
  logic        bit_last = 1'b0;
  logic [23:0] bit_err2 = '0;
  logic        out_valid;
  logic        out_chan;
  logic [5:0]  out_data;
  logic [2:0]  out_count;
  logic        out_last;
  logic [23:0] out_err2;

  brx_descr dut (
    .clk (clk), .rst_n (rst_n), .start (start), .seed (seed),
    .bit_valid (bit_valid), .bit_chan (bit_chan), .bit_data (bit_data), .bit_count (bit_count),
    .bit_last (bit_last), .bit_err2 (bit_err2),
    .out_valid (out_valid), .out_chan (out_chan), .out_data (out_data), .out_count (out_count),
    .out_last (out_last), .out_err2 (out_err2)
  );

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // REFERENCE
  // Stages s1 to s15 in bits 0 to 14; one payload bit a step.
  logic [14:0] model [2];
  int          misses;
  int          field_misses;
  int          symbols;

  function automatic logic [5:0] derandomize(input int c, input logic [5:0] data, input int count);
    logic [5:0] result;
    result = data;
    for (int i = 0; i < count; i++) begin
      logic r;
      r            = model[c][13] ^ model[c][14];
      result[5 - i] = data[5 - i] ^ r;
      model[c]     = {model[c][13:0], r};
    end
    return result;
  endfunction

  initial begin
    model[0] = '0;
    model[1] = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    for (int burst = 0; burst < 40; burst++) begin
      int c;
      c = burst % 2;
      @(posedge clk);
      start[c] <= 1'b1;
      seed     <= 15'($urandom_range(32767, 1));
      @(posedge clk);
      start    <= '0;
      model[c] = seed;
      seed     <= 15'($urandom());
      for (int n = 0; n < 60; n++) begin
        int          count;
        int          ch;
        logic [5:0]  data;
        logic [23:0] err2;
        // The other channel's symbols come between, from its own register
        ch    = ($urandom_range(3) == 0) ? 1 - c : c;
        count = 2 * ($urandom_range(2) + 1);
        data  = 6'($urandom()) & (6'b111111 << (6 - count));
        err2  = 24'($urandom());
        @(posedge clk);
        bit_valid <= 1'b1;
        bit_chan  <= ch[0];
        bit_data  <= data;
        bit_count <= 3'(count);
        bit_last  <= n == 59;
        bit_err2  <= err2;
        @(negedge clk);
        symbols++;
        if (out_data != derandomize(ch, data, count)) begin
          misses++;
        end
        if (!out_valid || out_chan != ch[0] || out_count != 3'(count) || out_last != (n == 59) || out_err2 != err2) begin
          field_misses++;
        end
        @(posedge clk);
        bit_valid <= 1'b0;
        bit_data  <= 6'($urandom());
        bit_count <= 3'(2 * ($urandom_range(2) + 1));
      end
    end
    check(misses == 0, $sformatf("derandomized bits: %0d of %0d symbols wrong", misses, symbols));
    check(field_misses == 0, $sformatf("fields passed along: %0d of %0d wrong", field_misses, symbols));

    $display("tb_brx_descr: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("tb_brx_descr failed");
    end
    $finish;
  end

endmodule
