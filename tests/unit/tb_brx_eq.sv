// Unit test of the equalizer with the derandomizer behind it.
module tb_brx_eq #(
  parameter int LANES = 2
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PAIRS = (8 + LANES - 1) / LANES;
  localparam int FRAME = 4 * PAIRS + 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   passed = 0;
  int   failed = 0;
  int   cycle = 0;

  always #3.846 clk = ~clk;

  // DUT
  logic [1:0]         start = '0;
  logic [6:0]         start_modem = '0;
  logic [1:0]         start_mod = '0;
  logic [6:0]         start_plen = '0;
  logic [1:0]         start_profile = '0;
  logic [11:0]        start_length = '0;
  logic [14:0]        start_seed = '0;
  logic [1:0]         busy;
  logic [1:0]         done;
  logic               done_overrun;
  logic               abort = 1'b0;
  logic [1:0]         sym_req;
  logic [1:0]         sym_valid = '0;
  logic signed [11:0] sym_i = '0;
  logic signed [11:0] sym_q = '0;
  logic [1:0]         sym_overrun = '0;
  logic [7:0]         prm_addr;
  logic               prm_slot = 1'b0;
  logic [1:0]         prm_lookup = '0;
  logic               bit_valid;
  logic               bit_chan;
  logic [5:0]         bit_data;
  logic [2:0]         bit_count;
  logic               bit_last;
  logic [23:0]        bit_err2;
  logic [1:0]         bit_stall = '0;
  logic [3:0]         step_train = 4'd4;
  logic [3:0]         step_track = 4'd7;
  logic               tap_req = 1'b0;
  logic               tap_we = 1'b0;
  logic [9:0]         tap_addr = '0;
  logic [31:0]        tap_wdata = '0;
  logic               tap_ack;
  logic [31:0]        tap_rdata;
  logic [63:0]        bist_rdata;
  logic               out_valid;
  logic               out_chan;
  logic [5:0]         out_data;
  logic [2:0]         out_count;
  logic               out_last;
  logic [23:0]        out_err2;

  brx_eq #(.LANES(LANES)) dut (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0),
    .start (start), .start_modem (start_modem), .start_mod (start_mod), .start_plen (start_plen),
    .start_profile (start_profile), .start_length (start_length),
    .busy (busy), .done (done), .done_overrun (done_overrun), .abort (abort),
    .sym_req (sym_req), .sym_valid (sym_valid), .sym_i (sym_i), .sym_q (sym_q), .sym_overrun (sym_overrun),
    .prm_addr (prm_addr), .prm_slot (prm_slot), .prm_lookup (prm_lookup),
    .bit_valid (bit_valid), .bit_chan (bit_chan), .bit_data (bit_data), .bit_count (bit_count),
    .bit_last (bit_last), .bit_err2 (bit_err2), .bit_stall (bit_stall),
    .step_train (step_train), .step_track (step_track),
    .tap_req (tap_req), .tap_we (tap_we), .tap_addr (tap_addr), .tap_wdata (tap_wdata),
    .tap_ack (tap_ack), .tap_rdata (tap_rdata),
    .bist_en (1'b0), .bist_enable (1'b0), .bist_write (1'b0), .bist_addr (9'd0),
    .bist_wdata (64'd0), .bist_wmask (64'd0), .bist_rdata (bist_rdata)
  );

  brx_descr u_descr (
    .clk (clk), .rst_n (rst_n), .start (start), .seed (start_seed),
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

  // CHANNELS AND SYMBOLS
  // A channel has taps at symbol offsets -1 to 2, in index 0 to 3.
  real    chan_re [2][4];
  real    chan_im [2][4];
  int     stream_i [2][$];
  int     stream_q [2][$];
  logic [5:0] expect_data [2][$];
  logic [1:0] pattern [4][64];
  logic [14:0] profile_seed [4];
  int     start_mod_of [2];
  real    noise = 3.0;

  function automatic real gauss();
    real s;
    s = 0.0;
    for (int i = 0; i < 12; i++) begin
      s += real'($urandom_range(1000000)) / 1000000.0;
    end
    return s - 6.0;
  endfunction

  function automatic int axis_level(input int m, input int n);
    int qpsk [2] = '{-362, 362};
    int qam16 [4] = '{-486, -162, 162, 486};
    int qam64 [8] = '{-553, -395, -237, -79, 79, 237, 395, 553};
    if (m == 0) return qpsk[n];
    if (m == 1) return qam16[n];
    return qam64[n];
  endfunction

  function automatic int from_gray(input int g);
    int n;
    n = g;
    for (int s = 1; s < 4; s++) begin
      n ^= g >> s;
    end
    return n;
  endfunction

  function automatic int clip12(input real v);
    int n;
    n = int'(v);
    if (n > 2047) n = 2047;
    if (n < -2048) n = -2048;
    return n;
  endfunction

  // One burst's symbol stream for channel c: the preamble, the randomized
  // payload and three symbols beyond it, through the channel and noise.
  task automatic make_burst(input int c, input int m, input int plen, input int length, input int profile);
    int          total;
    int          xi [$];
    int          xq [$];
    logic [14:0] lfsr;
    int          b;
    total = plen + length + 8;
    lfsr  = profile_seed[profile];
    b     = m + 1;
    stream_i[c].delete();
    stream_q[c].delete();
    expect_data[c].delete();
    xi.push_back(axis_level(1, $urandom_range(3)));
    xq.push_back(axis_level(1, $urandom_range(3)));
    for (int n = 0; n < total; n++) begin
      if (n < plen) begin
        xi.push_back(pattern[profile][n][1] ? -362 : 362);
        xq.push_back(pattern[profile][n][0] ? -362 : 362);
      end else if (n < plen + length) begin
        logic [5:0] data;
        logic [5:0] sent;
        data = 6'($urandom()) & (6'b111111 << (6 - 2 * b));
        sent = data;
        for (int i = 0; i < 2 * b; i++) begin
          sent[5 - i] ^= lfsr[13] ^ lfsr[14];
          lfsr = {lfsr[13:0], lfsr[13] ^ lfsr[14]};
        end
        expect_data[c].push_back(data);
        xi.push_back(axis_level(m, from_gray(int'(sent[5 -: 3] >> (3 - b)))));
        xq.push_back(axis_level(m, from_gray(int'(sent[5 - b -: 3] >> (3 - b)))));
      end else begin
        xi.push_back(axis_level(1, $urandom_range(3)));
        xq.push_back(axis_level(1, $urandom_range(3)));
      end
    end
    // Index of x(n) is n + 1, so x(-1) exists for the precursor.
    for (int n = 0; n < total - 4; n++) begin
      real zi;
      real zq;
      zi = noise * gauss();
      zq = noise * gauss();
      for (int j = 0; j < 4; j++) begin
        int p;
        p = n + 1 - (j - 1);
        if (p >= 0) begin
          zi += chan_re[c][j] * real'(xi[p]) - chan_im[c][j] * real'(xq[p]);
          zq += chan_re[c][j] * real'(xq[p]) + chan_im[c][j] * real'(xi[p]);
        end
      end
      stream_i[c].push_back(clip12(zi));
      stream_q[c].push_back(clip12(zq));
    end
  endtask

  // LOOP MODEL
  // The loop's arithmetic as the specification and the RTL define its
  // rounding, run over a whole burst at its start: the error power of every
  // payload symbol and the entry written back. Taps are kept in 2.16 and
  // filter with their upper 12 bits (2.10), each product exact and its sum
  // truncated by four bits. The error saturates at plus or minus 2047, and the
  // update rounds its gradient to the taps' 2^-16.
  logic [31:0] shadow [128][8];
  int          model_err2 [2][$];
  logic [31:0] model_entry [2][8];
  int          model_modem [2];

  function automatic longint saturate(input longint v, input longint most);
    if (v > most) return most;
    if (v < -most - 1) return -most - 1;
    return v;
  endfunction

  function automatic longint saturate_error(input longint v);
    if (v > 2047) return 2047;
    if (v < -2047) return -2047;
    return v;
  endfunction

  function automatic longint slice_level(input int m, input longint y);
    int n;
    if (m == 0) begin
      n = (y >= 0) ? 1 : 0;
    end else if (m == 1) begin
      n = (y >= 324) ? 3 : (y >= 0) ? 2 : (y >= -324) ? 1 : 0;
    end else begin
      n = 0;
      for (int t = -3; t <= 3; t++) begin
        if (y >= 158 * t) n++;
      end
    end
    return longint'(axis_level(m, n));
  endfunction

  function automatic logic [15:0] model_table(input longint w);
    return 16'(saturate((w + 2) >>> 2, 32767));
  endfunction

  task automatic run_model(input int c, input int modem, input int m, input int plen, input int length,
                           input int profile);
    longint wi [8];
    longint wq [8];
    for (int k = 0; k < 8; k++) begin
      wi[k] = longint'($signed(shadow[modem][k][31:16])) * 4;
      wq[k] = longint'($signed(shadow[modem][k][15:0])) * 4;
    end
    model_err2[c].delete();
    model_modem[c] = modem;
    for (int n = 0; n < plen + length; n++) begin
      longint zi [8];
      longint zq [8];
      longint acc_i;
      longint acc_q;
      longint yi;
      longint yq;
      longint di;
      longint dq;
      longint ei;
      longint eq;
      int     step;
      acc_i = 0;
      acc_q = 0;
      for (int k = 0; k < 8; k++) begin
        longint ai;
        longint aq;
        zi[k] = (n + 3 - k >= 0) ? longint'(stream_i[c][n + 3 - k]) : 0;
        zq[k] = (n + 3 - k >= 0) ? longint'(stream_q[c][n + 3 - k]) : 0;
        ai    = wi[k] >>> 6;
        aq    = wq[k] >>> 6;
        acc_i += (ai * zi[k] - aq * zq[k]) >>> 4;
        acc_q += (ai * zq[k] + aq * zi[k]) >>> 4;
      end
      yi = saturate((acc_i + 32) >>> 6, 2047);
      yq = saturate((acc_q + 32) >>> 6, 2047);
      if (n < plen) begin
        di = pattern[profile][n][1] ? -362 : 362;
        dq = pattern[profile][n][0] ? -362 : 362;
      end else begin
        di = slice_level(m, yi);
        dq = slice_level(m, yq);
      end
      ei = saturate_error(di - yi);
      eq = saturate_error(dq - yq);
      if (n >= plen) begin
        model_err2[c].push_back(int'(ei * ei + eq * eq));
      end
      step = (n < plen) ? int'(step_train) : int'(step_track);
      for (int k = 0; k < 8; k++) begin
        longint si;
        longint sq;
        si    = ((ei * zi[k] + eq * zq[k]) * 2) >>> (step + 2);
        sq    = ((eq * zi[k] - ei * zq[k]) * 2) >>> (step + 2);
        wi[k] = saturate(wi[k] + (si >>> 1) + (si & 1), 131071);
        wq[k] = saturate(wq[k] + (sq >>> 1) + (sq & 1), 131071);
      end
    end
    for (int k = 0; k < 8; k++) begin
      model_entry[c][k] = {model_table(wi[k]), model_table(wq[k])};
    end
  endtask

  // ACQUISITION SIDE
  int lat_min = 2;
  int lat_max = 2 * FRAME - 6;
  int due [2][$];
  int served [2];
  int overrun_at [2] = '{-1, -1};
  bit turn = 1'b0;

  always @(posedge clk) begin
    logic [1:0] give;
    for (int c = 0; c < 2; c++) begin
      if (sym_req[c]) begin
        due[c].push_back(cycle + $urandom_range(lat_max - 1, lat_min - 1));
      end
    end
    give = '0;
    for (int k = 0; k < 2; k++) begin
      int c;
      c = k ^ int'(turn);
      if (give == 2'b00 && due[c].size() > 0 && due[c][0] <= cycle) begin
        give[c] = 1'b1;
      end
    end
    turn <= !turn;
    sym_valid   <= '0;
    sym_overrun <= '0;
    for (int c = 0; c < 2; c++) begin
      if (give[c]) begin
        void'(due[c].pop_front());
        if (served[c] == overrun_at[c]) begin
          sym_overrun[c] <= 1'b1;
          due[c].delete();
        end else begin
          sym_valid[c] <= 1'b1;
          sym_i <= 12'(stream_i[c][served[c]]);
          sym_q <= 12'(stream_q[c][served[c]]);
        end
        served[c]++;
      end
    end
  end

  // PREAMBLE LOOKUP
  // The address taken in a cycle of the back slot is answered four cycles
  // later; other cycles carry noise.
  logic [8:0] lookup_pipe [3];

  always @(posedge clk) begin
    prm_slot       <= !prm_slot;
    lookup_pipe[0] <= {prm_slot, prm_addr};
    for (int s = 1; s < 3; s++) begin
      lookup_pipe[s] <= lookup_pipe[s - 1];
    end
    if (lookup_pipe[2][8]) begin
      prm_lookup <= pattern[lookup_pipe[2][7:6]][lookup_pipe[2][5:0]];
    end else begin
      prm_lookup <= 2'($urandom());
    end
  end

  // PAYLOAD AND LOOP MONITOR
  int  received [2];
  int  bit_errors [2];
  int  last_seen [2];
  int  last_out [2] = '{-1, -1};
  int  slow_loops [2];
  int  loops_timed [2];
  bit  time_loops = 1'b1;
  int  done_count [2];
  int  overrun_count;
  int  stall_breaks;
  int  double_done;
  real err2_sum [2];
  int  err2_misses [2];
  logic [1:0] stall_log [64];
  bit  stall_random = 1'b0;

  always @(posedge clk) begin
    stall_log[cycle % 64] = bit_stall;
    if (out_valid) begin
      int c;
      int d;
      c = int'(out_chan);
      // The go that started this symbol sampled the stall of this cycle.
      d = (c == 0) ? 2 * PAIRS + 3 : 2 * PAIRS + 4;
      if (stall_log[(cycle - d + 64) % 64][c]) begin
        stall_breaks++;
      end
      if (expect_data[c].size() == 0) begin
        bit_errors[c]++;
      end else begin
        logic [5:0] want;
        want = expect_data[c].pop_front();
        if (want != out_data || out_count != 3'(2 * (start_mod_of[c] + 1))) begin
          bit_errors[c]++;
        end
        if (out_last != (expect_data[c].size() == 0)) begin
          bit_errors[c]++;
        end
      end
      if (out_last) begin
        last_seen[c]++;
      end
      if (last_out[c] >= 0 && time_loops && bit_stall == 2'b00 && !stall_random) begin
        loops_timed[c]++;
        if (cycle - last_out[c] != FRAME) begin
          slow_loops[c]++;
        end
      end
      last_out[c] = out_last ? -1 : cycle;
      err2_sum[c] += real'(out_err2);
      if (received[c] >= model_err2[c].size() || out_err2 != 24'(model_err2[c][received[c]])) begin
        err2_misses[c]++;
      end
      received[c]++;
    end
    for (int c = 0; c < 2; c++) begin
      if (done[c]) begin
        done_count[c]++;
        if (!done_overrun) begin
          shadow[model_modem[c]] = model_entry[c];
        end
      end
    end
    if (done == 2'b11) begin
      double_done++;
    end
    if (done_overrun) begin
      overrun_count++;
    end
    if (stall_random) begin
      bit_stall <= 2'($urandom_range(3)) & {1'b0, $urandom_range(9) < 4};
    end else begin
      bit_stall <= '0;
    end
    cycle <= cycle + 1;
  end

  // TAP REGISTERS
  int slowest_ack;

  task automatic tap_access(input bit we, input int modem, input int tap, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int t0;
    @(posedge clk);
    tap_req   <= 1'b1;
    tap_we    <= we;
    tap_addr  <= 10'(modem * 8 + tap);
    tap_wdata <= wdata;
    t0 = cycle;
    @(posedge clk);
    tap_req <= 1'b0;
    while (!tap_ack) begin
      @(posedge clk);
      if (cycle - t0 > 100) begin
        break;
      end
    end
    rdata = tap_rdata;
    if (cycle - t0 > slowest_ack) begin
      slowest_ack = cycle - t0;
    end
  endtask

  task automatic write_tap(input int modem, input int tap, input logic [31:0] value);
    logic [31:0] unused;
    tap_access(1'b1, modem, tap, value, unused);
    shadow[modem][tap] = value;
  endtask

  task automatic read_tap(input int modem, input int tap, output logic [31:0] value);
    tap_access(1'b0, modem, tap, 32'd0, value);
  endtask

  task automatic load_flat(input int modem);
    for (int k = 0; k < 8; k++) begin
      write_tap(modem, k, (k == 3) ? 32'h4000_0000 : 32'h0000_0000);
    end
  endtask

  task automatic read_entry(input int modem, output logic [31:0] taps [8]);
    for (int k = 0; k < 8; k++) begin
      read_tap(modem, k, taps[k]);
    end
  endtask

  // Largest deviation of channel c followed by the taps from a delay of 3.
  function automatic real residual(input int c, input logic [31:0] taps [8]);
    real worst;
    worst = 0.0;
    for (int t = -4; t < 8; t++) begin
      real sr;
      real si;
      real dev;
      sr = 0.0;
      si = 0.0;
      for (int k = 0; k < 8; k++) begin
        int j;
        real wr;
        real wi;
        j  = t + 3 - k;
        wr = real'($signed(taps[k][31:16])) / 16384.0;
        wi = real'($signed(taps[k][15:0])) / 16384.0;
        if (j >= -1 && j <= 2) begin
          sr += wr * chan_re[c][j + 1] - wi * chan_im[c][j + 1];
          si += wr * chan_im[c][j + 1] + wi * chan_re[c][j + 1];
        end
      end
      if (t == 0) begin
        sr -= 1.0;
      end
      dev = (sr * sr + si * si);
      if (dev > worst) begin
        worst = dev;
      end
    end
    return worst;
  endfunction

  function automatic bit entry_is_model(input logic [31:0] taps [8], input int c);
    bit same;
    same = 1'b1;
    for (int k = 0; k < 8; k++) begin
      same &= taps[k] == model_entry[c][k];
    end
    return same;
  endfunction

  function automatic int entry_distance(input logic [31:0] a [8], input logic [31:0] b [8]);
    int worst;
    worst = 0;
    for (int k = 0; k < 8; k++) begin
      int di;
      int dq;
      di = int'($signed(a[k][31:16])) - int'($signed(b[k][31:16]));
      dq = int'($signed(a[k][15:0])) - int'($signed(b[k][15:0]));
      if (di < 0) di = -di;
      if (dq < 0) dq = -dq;
      if (di > worst) worst = di;
      if (dq > worst) worst = dq;
    end
    return worst;
  endfunction

  // BURSTS
  task automatic start_burst(input int c, input int modem, input int m, input int plen,
                             input int length, input int profile);
    make_burst(c, m, plen, length, profile);
    run_model(c, modem, m, plen, length, profile);
    err2_misses[c]  = 0;
    served[c]       = 0;
    due[c].delete();
    received[c]     = 0;
    bit_errors[c]   = 0;
    last_seen[c]    = 0;
    err2_sum[c]     = 0.0;
    last_out[c]     = -1;
    start_mod_of[c] = m;
    @(posedge clk);
    start         <= 2'(1 << c);
    start_modem   <= 7'(modem);
    start_mod     <= 2'(m);
    start_plen    <= 7'(plen);
    start_profile <= 2'(profile);
    start_length  <= 12'(length);
    start_seed    <= profile_seed[profile];
    @(posedge clk);
    start <= '0;
    @(posedge clk);
  endtask

  task automatic wait_idle(input int c, input int limit);
    int t0;
    t0 = cycle;
    while (busy[c] && cycle - t0 < limit) begin
      @(posedge clk);
    end
    @(posedge clk);
  endtask

  task automatic check_burst(input int c, input int length, input string what);
    check(received[c] == length && bit_errors[c] == 0 && last_seen[c] == 1,
          $sformatf("%s: channel %0d gave %0d of %0d symbols, %0d wrong", what, c, received[c], length,
                    bit_errors[c]));
    check(err2_misses[c] == 0, $sformatf("%s: error power as the model (%0d misses)", what, err2_misses[c]));
  endtask

  // TESTS
  logic [31:0] entry_a [8];
  logic [31:0] entry_b [8];
  logic [31:0] entry_c [8];
  logic [31:0] entry_d [8];
  logic [31:0] value;
  int          done_before [2];
  int          overrun_before;
  int          t_mark;

  initial begin
    chan_re[0] = '{0.08, 0.92, -0.15, 0.0};
    chan_im[0] = '{0.04, 0.0, 0.10, 0.06};
    chan_re[1] = '{0.0, 0.85, 0.20, -0.08};
    chan_im[1] = '{-0.10, 0.12, -0.05, 0.0};
    for (int p = 0; p < 4; p++) begin
      profile_seed[p] = 15'($urandom_range(32767, 1));
      for (int n = 0; n < 64; n++) begin
        pattern[p][n] = 2'($urandom());
      end
    end
    prm_slot = 1'($urandom());

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // Flat entries, read back
    load_flat(3);
    load_flat(9);
    read_entry(3, entry_a);
    check(entry_a[3] == 32'h4000_0000 && entry_a[0] == 32'h0 && entry_a[7] == 32'h0,
          "a flat entry reads back as written");

    // Both channels from flat seeds through multipath, timed loops
    start_burst(0, 3, 2, 64, 300, 1);
    start_burst(1, 9, 1, 48, 300, 2);
    wait_idle(0, 20000);
    wait_idle(1, 20000);
    check_burst(0, 300, "64-QAM after training");
    check_burst(1, 300, "16-QAM after training");
    check(slow_loops[0] == 0 && slow_loops[1] == 0 && loops_timed[0] > 250 && loops_timed[1] > 250,
          $sformatf("each channel gives a symbol every %0d cycles (%0d and %0d of %0d and %0d late)",
                    FRAME, slow_loops[0], slow_loops[1], loops_timed[0], loops_timed[1]));
    check(LANES != 2 || FRAME == 18, "the loop takes 18 cycles at two lanes");
    check(done_count[0] == 1 && done_count[1] == 1 && overrun_count == 0, "one done each, no overrun");
    check(err2_sum[0] / 300.0 < 2000.0 && err2_sum[1] / 300.0 < 2000.0,
          $sformatf("mean squared error %0.0f and %0.0f", err2_sum[0] / 300.0, err2_sum[1] / 300.0));
    read_entry(3, entry_a);
    read_entry(9, entry_b);
    check(residual(0, entry_a) < 0.003, $sformatf("written-back taps equalize channel 0 (%f)", residual(0, entry_a)));
    check(residual(1, entry_b) < 0.003, $sformatf("written-back taps equalize channel 1 (%f)", residual(1, entry_b)));
    check(entry_is_model(entry_a, 0) && entry_is_model(entry_b, 1), "written-back entries as the model");

    // Seeded entries with no adaptation, tap accesses during the bursts, stalls
    for (int k = 0; k < 8; k++) begin
      write_tap(20, k, entry_a[k]);
    end
    step_train   = 4'd15;
    step_track   = 4'd15;
    time_loops   = 1'b0;
    stall_random = 1'b1;
    // The tap write comes while the seed of its modem waits behind the other
    // channel's seed, and must not reach it.
    start_burst(1, 9, 1, 32, 200, 0);
    fork
      start_burst(0, 20, 2, 32, 200, 3);
      begin
        @(posedge clk);
        write_tap(20, 3, 32'h1000_1000);
      end
    join
    repeat (500) @(posedge clk);
    read_tap(20, 5, value);
    check(value == entry_a[5], "a read during the burst returns the table");
    write_tap(20, 6, 32'h2222_1111);
    read_tap(3, 3, value);
    check(value == entry_a[3], "a read of another modem during the burst");
    wait_idle(0, 20000);
    wait_idle(1, 20000);
    stall_random = 1'b0;
    check_burst(0, 200, "64-QAM from a seeded entry");
    check_burst(1, 200, "16-QAM from a seeded entry");
    check(stall_breaks == 0, $sformatf("no symbol after a stall was seen (%0d)", stall_breaks));
    read_entry(20, entry_c);
    check(entry_is_model(entry_c, 0), "the seeded burst's write-back as the model");
    check(entry_distance(entry_c, entry_a) <= 8,
          $sformatf("write-back keeps the seed and overwrites tap writes (%0d)", entry_distance(entry_c, entry_a)));
    check(slowest_ack <= 24, $sformatf("tap accesses answered within 24 cycles (%0d)", slowest_ack));

    // Overrun: no write-back, done with the flag
    step_train     = 4'd4;
    step_track     = 4'd7;
    time_loops     = 1'b1;
    read_entry(9, entry_b);
    done_before    = done_count;
    overrun_before = overrun_count;
    overrun_at[1]  = 120;
    start_burst(1, 9, 1, 48, 300, 2);
    wait_idle(1, 20000);
    overrun_at[1] = -1;
    read_entry(9, entry_d);
    check(done_count[1] == done_before[1] + 1 && overrun_count == overrun_before + 1,
          "an overrun ends the burst with done and its flag");
    check(received[1] <= 120 - 48 - 3 && received[1] >= 120 - 48 - 6,
          $sformatf("payload symbols before the overrun (%0d)", received[1]));
    check(entry_distance(entry_d, entry_b) == 0, "no write-back after an overrun");

    // Abort: no done, no write-back, then a burst at once
    read_entry(3, entry_a);
    done_before = done_count;
    start_burst(0, 3, 2, 64, 300, 1);
    while (received[0] < 100) begin
      @(posedge clk);
    end
    @(posedge clk);
    abort <= 1'b1;
    @(posedge clk);
    abort <= 1'b0;
    @(posedge clk);
    check(busy == 2'b00, "abort ends the burst");
    read_entry(3, entry_d);
    check(entry_distance(entry_d, entry_a) == 0, "no write-back after an abort");
    start_burst(0, 3, 2, 64, 100, 1);
    wait_idle(0, 20000);
    check_burst(0, 100, "a burst right after an abort");
    check(done_count[0] == done_before[0] + 1, "no done for the aborted burst");
    read_entry(3, entry_d);
    check(residual(0, entry_d) < 0.003 && entry_is_model(entry_d, 0), "the entry after the abort");
    check(double_done == 0, "done of both channels never in one cycle");

    // Seeds while the other channel adapts, at several phases of its loop:
    // the seed words must reach only their own channel's taps.
    start_burst(1, 9, 1, 48, 600, 2);
    while (received[1] < 20) begin
      @(posedge clk);
    end
    for (int k = 0; k < 6; k++) begin
      repeat (3 * k) @(posedge clk);
      start_burst(0, 3, 2, 32, 16, 1);
      wait_idle(0, 20000);
      check_burst(0, 16, $sformatf("burst %0d seeded while the other channel adapts", k));
    end
    check(busy[1], "the other channel adapted through every seed");
    wait_idle(1, 40000);
    check_burst(1, 600, "adaptation through the other channel's seeds");
    read_entry(9, entry_d);
    check(entry_is_model(entry_d, 1), "write-back after seeds during the other channel's updates");

    $display("tb_brx_eq: loop %0d cycles, slowest tap access %0d cycles, residual %f and %f",
             FRAME, slowest_ack, residual(0, entry_a), residual(1, entry_b));
    $display("tb_brx_eq: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("tb_brx_eq failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("tb_brx_eq: watchdog");
    $finish;
  end

endmodule
