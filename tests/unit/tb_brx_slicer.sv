// Unit test of the slicer against the nearest grid level.
module tb_brx_slicer;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   passed = 0;
  int   failed = 0;

  always #4 clk = ~clk;

  // DUT
  logic               load = 1'b0;
  logic [1:0]         mod = '0;
  logic               train = 1'b0;
  logic [1:0]         ref_sign = '0;
  logic signed [11:0] y_i = '0;
  logic signed [11:0] y_q = '0;
  logic signed [11:0] conj_err_i;
  logic signed [11:0] conj_err_q;
  logic [5:0]         bits;

  brx_slicer dut (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .load (load), .mod (mod), .train (train), .ref_sign (ref_sign),
    .y_i (y_i), .y_q (y_q), .conj_err_i (conj_err_i), .conj_err_q (conj_err_q), .bits (bits)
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
  // The nearest level by distance, the upper one on a tie.
  function automatic int levels(input int m, input int n);
    int qpsk [2] = '{-362, 362};
    int qam16 [4] = '{-486, -162, 162, 486};
    int qam64 [8] = '{-553, -395, -237, -79, 79, 237, 395, 553};
    if (m == 0) return qpsk[n];
    if (m == 1) return qam16[n];
    return qam64[n];
  endfunction

  function automatic int nearest(input int m, input int y);
    int count;
    int best;
    count = (m == 0) ? 2 : (m == 1) ? 4 : 8;
    best  = 0;
    for (int n = 1; n < count; n++) begin
      int a;
      int b;
      a = y - levels(m, n);
      b = y - levels(m, best);
      if (a * a <= b * b) begin
        best = n;
      end
    end
    return best;
  endfunction

  // The error saturates at plus or minus 2047.
  function automatic int clip(input int v);
    if (v > 2047) return 2047;
    if (v < -2047) return -2047;
    return v;
  endfunction

  function automatic logic [5:0] expect_bits(input int m, input int ni, input int nq);
    int b;
    int gi;
    int gq;
    b  = (m == 0) ? 1 : (m == 1) ? 2 : 3;
    gi = ni ^ (ni >> 1);
    gq = nq ^ (nq >> 1);
    return 6'(((gi << b) | gq) << (6 - 2 * b));
  endfunction

  // SWEEP
  int misses [4];
  int train_misses;

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    for (int m = 0; m < 4; m++) begin
      int k;
      k = (m == 3) ? 2 : m;
      for (int y = -2048; y < 2048; y++) begin
        int q;
        int ni;
        int nq;
        q = $urandom_range(4095) - 2048;
        @(posedge clk);
        load  <= 1'b1;
        mod   <= 2'(m);
        train <= 1'b0;
        y_i   <= 12'(y);
        y_q   <= 12'(q);
        @(posedge clk);
        load <= 1'b0;
        @(negedge clk);
        ni = nearest(k, y);
        nq = nearest(k, q);
        if (conj_err_i != 12'(clip(levels(k, ni) - y)) || conj_err_q != 12'(-clip(levels(k, nq) - q))
            || bits != expect_bits(k, ni, nq)) begin
          misses[m]++;
        end
      end
    end
    for (int m = 0; m < 3; m++) begin
      check(misses[m] == 0, $sformatf("modulation %0d: %0d of 4096 wrong", m, misses[m]));
    end
    check(misses[3] == 0, "the reserved modulation slices as 64-QAM");

    // Training takes the preamble symbol whatever the decision
    for (int t = 0; t < 400; t++) begin
      int a;
      int b;
      logic [1:0] s;
      a = $urandom_range(4095) - 2048;
      b = $urandom_range(4095) - 2048;
      s = 2'($urandom());
      @(posedge clk);
      load     <= 1'b1;
      mod      <= 2'($urandom_range(2));
      train    <= 1'b1;
      ref_sign <= s;
      y_i      <= 12'(a);
      y_q      <= 12'(b);
      @(posedge clk);
      load <= 1'b0;
      @(negedge clk);
      if (conj_err_i != 12'(clip((s[1] ? -362 : 362) - a))
          || conj_err_q != 12'(-clip((s[0] ? -362 : 362) - b))) begin
        train_misses++;
      end
    end
    check(train_misses == 0, $sformatf("training reference: %0d wrong", train_misses));

    // Results hold without a load
    begin
      logic signed [11:0] kept;
      kept = conj_err_i;
      @(posedge clk);
      y_i <= y_i + 12'sd100;
      repeat (3) @(posedge clk);
      @(negedge clk);
      check(conj_err_i == kept, "results hold without a load");
    end

    $display("tb_brx_slicer: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("tb_brx_slicer failed");
    end
    $finish;
  end

endmodule
