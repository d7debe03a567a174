// Partition smoke test: one QPSK burst through brx_demod, from samples to its status segment.
module tb_brx_demod;

  import tb_res_pkg::*;

  localparam real PI           = 3.14159265358979;
  localparam real ROLL_OFF     = 0.25;
  localparam int  FRAME_CYCLES = 13;
  localparam int  START        = 200;   // timestamp of the first preamble sample
  localparam int  PLEN         = 32;
  localparam int  LENGTH       = 40;
  localparam int  SYMBOLS      = PLEN + LENGTH;
  localparam int  SAMPLES      = START + 2 * SYMBOLS + 80;
  localparam real AXIS         = 150.0; // QPSK level on each axis, input LSB
  localparam int  MODEM        = 5;
  localparam int  TAG          = 8'hA5;
  localparam int  SEED         = 15'h5B3C;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   passed = 0;
  int   failed = 0;

  always #4 clk = ~clk;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // DUT
  logic        smp_valid = 1'b0;
  logic        smp_chan = 1'b0;
  logic [9:0]  smp_i = '0;
  logic [9:0]  smp_q = '0;
  logic [23:0] smp_ts = '0;
  logic        dsc_valid = 1'b0;
  logic [1:0]  dsc_ready;
  logic [1:0]  dsc_done;
  logic [7:0]  prm_addr;
  logic [1:0]  prm_sym;
  logic        res_ready;
  logic        res_valid;
  logic        res_last;
  logic        res_chan;
  logic [31:0] res_data;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        bist_done;
  logic        bist_fail;
  logic [3:0]  scan_out;

  logic             pk_bit_valid;
  logic             pk_bit_chan;
  logic [5:0]       pk_bit_data;
  logic [2:0]       pk_bit_count;
  logic             pk_bit_last;
  logic [23:0]      pk_bit_err2;
  logic [1:0]       pk_bit_stall;
  logic [1:0]       pk_burst_start;
  logic             pk_burst_abort;
  logic [1:0][7:0]  pk_tag;
  logic [1:0]       pk_status_req;
  logic [1:0]       pk_status_flagged;
  logic [1:0][31:0] pk_status_word0;
  logic [1:0][31:0] pk_status_word1;
  logic [1:0][31:0] pk_status_word2;
  logic [1:0]       pk_status_sent;
  logic             pk_busy;

  brx_demod u_demod (
    .core_clk    (clk),
    .core_rst_n  (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .smp_valid   (smp_valid),
    .smp_chan    (smp_chan),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_ts      (smp_ts),
    .smp_step    (3'd0),
    .dsc_valid   (dsc_valid),
    .dsc_chan    (1'b0),
    .dsc_modem   (7'(MODEM)),
    .dsc_start   (24'(START)),
    .dsc_length  (12'(LENGTH)),
    .dsc_mod     (2'd0),
    .dsc_profile (2'd1),
    .dsc_tag     (8'(TAG)),
    .dsc_step    (3'd0),
    .dsc_plen    (7'(PLEN)),
    .dsc_seed    (15'(SEED)),
    .dsc_late    (1'b0),
    .dsc_ready   (dsc_ready),
    .dsc_done    (dsc_done),
    .dsc_abort   (1'b0),
    .prm_addr    (prm_addr),
    .prm_sym     (prm_sym),
    .pk_bit_valid      (pk_bit_valid),
    .pk_bit_chan       (pk_bit_chan),
    .pk_bit_data       (pk_bit_data),
    .pk_bit_count      (pk_bit_count),
    .pk_bit_last       (pk_bit_last),
    .pk_bit_err2       (pk_bit_err2),
    .pk_bit_stall      (pk_bit_stall),
    .pk_burst_start    (pk_burst_start),
    .pk_burst_abort    (pk_burst_abort),
    .pk_tag            (pk_tag),
    .pk_status_req     (pk_status_req),
    .pk_status_flagged (pk_status_flagged),
    .pk_status_word0   (pk_status_word0),
    .pk_status_word1   (pk_status_word1),
    .pk_status_word2   (pk_status_word2),
    .pk_status_sent    (pk_status_sent),
    .pk_busy           (pk_busy),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .bist_start  (1'b0),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // RESULT PACKER
  // Wired as the top wires it, with the arbiter's take through a register on the packer's reset.
  logic        res_ready_q;
  logic [7:0]  pack_tag [2];
  logic [31:0] pack_status_word0 [2];
  logic [31:0] pack_status_word1 [2];
  logic [31:0] pack_status_word2 [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_ready_q <= 1'b0;
    end else begin
      res_ready_q <= res_ready;
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      pack_tag[c]          = pk_tag[c];
      pack_status_word0[c] = pk_status_word0[c];
      pack_status_word1[c] = pk_status_word1[c];
      pack_status_word2[c] = pk_status_word2[c];
    end
  end

  brx_pack u_pack (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .bit_valid      (pk_bit_valid),
    .bit_chan       (pk_bit_chan),
    .bit_data       (pk_bit_data),
    .bit_count      (pk_bit_count),
    .bit_last       (pk_bit_last),
    .bit_err2       (pk_bit_err2),
    .bit_stall      (pk_bit_stall),
    .burst_start    (pk_burst_start),
    .burst_abort    (pk_burst_abort),
    .tag            (pack_tag),
    .status_req     (pk_status_req),
    .status_flagged (pk_status_flagged),
    .status_word0   (pack_status_word0),
    .status_word1   (pack_status_word1),
    .status_word2   (pack_status_word2),
    .status_sent    (pk_status_sent),
    .busy           (pk_busy),
    .res_ready      (res_ready_q),
    .res_valid      (res_valid),
    .res_last       (res_last),
    .res_chan       (res_chan),
    .res_data       (res_data)
  );

  int sink_errors;
  int sink_segments;

  tb_res_sink #(.TAKE_DELAY(3)) u_sink (
    .clk(clk), .rst_n(rst_n), .res_ready(res_ready), .res_valid(res_valid), .res_last(res_last),
    .res_chan(res_chan), .res_data(res_data), .errors(sink_errors), .segments(sink_segments)
  );

  // TAKE DELAY
  // The take reaches the packer a cycle late through res_ready_q, so a word taken is still on the port at the next
  // falling edge. The sink looks again only three cycles on and cannot see this.
  int          takes = 0;
  int          early_leaves = 0;
  logic        seen_valid = 1'b0;
  logic        seen_last;
  logic        seen_chan;
  logic [31:0] seen_data;

  always @(negedge clk) begin
    if (rst_n && res_ready) begin
      takes++;
      if (!(seen_valid && res_valid && res_last == seen_last && res_chan == seen_chan && res_data == seen_data)) begin
        early_leaves++;
      end
    end
    seen_valid = res_valid;
    seen_last  = res_last;
    seen_chan  = res_chan;
    seen_data  = res_data;
  end

  // PREAMBLE LOOKUP
  // Two cycles from prm_addr to prm_sym, as the top answers.
  logic [1:0] preamble [4][64];
  logic [1:0] prm_delay;

  initial begin
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 64; n++) preamble[p][n] = 2'($urandom());
    end
  end

  always_ff @(posedge clk) begin
    prm_delay <= preamble[prm_addr[7:6]][prm_addr[5:0]];
    prm_sym   <= prm_delay;
  end

  // BURST
  // Symbol k of the burst sits at sample START + 2k; the waveform is raised-cosine shaped.
  real        symbol_re [SYMBOLS];
  real        symbol_im [SYMBOLS];
  logic [1:0] sliced [LENGTH];
  bit         expected_bits [$];

  function automatic real raised_cosine(input real t);
    real x;
    real d;
    if (t == 0.0) return 1.0;
    x = PI * t;
    d = 1.0 - (2.0 * ROLL_OFF * t) * (2.0 * ROLL_OFF * t);
    if (d > -1e-9 && d < 1e-9) return (PI / 4.0) * $sin(x) / x;
    return ($sin(x) / x) * $cos(ROLL_OFF * x) / d;
  endfunction

  function automatic logic [9:0] sample_value(input real v);
    int r;
    r = (v >= 0.0) ? int'(v + 0.5) : -int'(-v + 0.5);
    if (r > 511) r = 511;
    if (r < -512) r = -512;
    return 10'(r);
  endfunction

  initial begin
    logic [14:0] lfsr;
    lfsr = 15'(SEED);
    for (int k = 0; k < PLEN; k++) begin
      symbol_re[k] = preamble[1][k][1] ? -AXIS : AXIS;
      symbol_im[k] = preamble[1][k][0] ? -AXIS : AXIS;
    end
    // Payload bits as the slicer gives them, and the derandomized bits that should leave.
    for (int k = 0; k < LENGTH; k++) begin
      sliced[k] = 2'($urandom());
      symbol_re[PLEN + k] = sliced[k][1] ? AXIS : -AXIS;
      symbol_im[PLEN + k] = sliced[k][0] ? AXIS : -AXIS;
      for (int b = 1; b >= 0; b--) begin
        logic r;
        r = lfsr[14] ^ lfsr[13];
        expected_bits.push_back(sliced[k][b] ^ r);
        lfsr = {lfsr[13:0], r};
      end
    end
  end

  // SAMPLES
  // Channel 0 carries the burst, channel 1 a small constant, one sample of each a frame.
  initial begin
    wait (rst_n);
    repeat (40) @(negedge clk);
    for (int n = 0; n < SAMPLES; n++) begin
      real re;
      real im;
      re = 0.0;
      im = 0.0;
      for (int k = 0; k < SYMBOLS; k++) begin
        real t;
        t = (real'(n - START) / 2.0) - real'(k);
        if (t > -8.0 && t < 8.0) begin
          re += symbol_re[k] * raised_cosine(t);
          im += symbol_im[k] * raised_cosine(t);
        end
      end
      smp_valid <= 1'b1;
      smp_chan  <= 1'b0;
      smp_i     <= sample_value(re);
      smp_q     <= sample_value(im);
      smp_ts    <= 24'(n);
      @(negedge clk);
      smp_chan  <= 1'b1;
      smp_i     <= 10'd3;
      smp_q     <= -10'sd2;
      @(negedge clk);
      smp_valid <= 1'b0;
      repeat (FRAME_CYCLES - 2) @(negedge clk);
    end
  end

  // REGISTER ACCESS
  task automatic cfg_access(input bit write, input int address, input logic [31:0] data,
                            output logic [31:0] rdata, output int cycles);
    cfg_req   <= 1'b1;
    cfg_we    <= write;
    cfg_addr  <= 12'(address);
    cfg_wdata <= data;
    @(negedge clk);
    cfg_req   <= 1'b0;
    cfg_addr  <= 12'hFFF;
    cfg_wdata <= '1;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!cfg_ack && cycles < 40);
    rdata = cfg_rdata;
  endtask

  // SCENARIO
  logic [31:0] rdata;
  int          cycles;
  int          worst_tap;
  int          worst_register;
  segment_t    s;
  logic [31:0] payload [$];
  bit          status_seen;
  int          data_segments;

  initial begin
    #3ms;
    $error("tb_brx_demod timed out");
    $display("tb_brx_demod: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    worst_tap = 0;
    worst_register = 0;
    repeat (30) @(negedge clk);
    check(dsc_ready == 2'b00 && res_valid == 1'b0 && cfg_ack == 1'b0, "outputs quiet in reset");
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);

    // Registers and the modem's flat taps
    cfg_access(0, 12'h800, 0, rdata, cycles);
    check(rdata == 32'h74, $sformatf("EQ_STEP resets to 0x74 (%08x)", rdata));
    worst_register = cycles;
    cfg_access(0, 12'h801, 0, rdata, cycles);
    check(rdata == 32'h100, $sformatf("DETECT_THRESHOLD resets to 0x100 (%08x)", rdata));
    if (cycles > worst_register) worst_register = cycles;
    cfg_access(1, 12'h801, 32'h0000_0080, rdata, cycles);
    cfg_access(0, 12'h801, 0, rdata, cycles);
    check(rdata == 32'h80, "DETECT_THRESHOLD written");
    cfg_access(0, 12'h7F3, 0, rdata, cycles);
    check(rdata == 32'h0 && cycles <= 4, "an unmapped address reads 0");
    for (int t = 0; t < 8; t++) begin
      cfg_access(1, 8 * MODEM + t, (t == 3) ? 32'h4000_0000 : 32'h0, rdata, cycles);
      if (cycles > worst_tap) worst_tap = cycles;
    end
    cfg_access(0, 8 * MODEM + 3, 0, rdata, cycles);
    check(rdata == 32'h4000_0000, $sformatf("tap 3 reads back (%08x)", rdata));
    cfg_access(0, 8 * MODEM + 2, 0, rdata, cycles);
    check(rdata == 32'h0, "tap 2 reads back");
    if (cycles > worst_tap) worst_tap = cycles;
    check(worst_register <= 4, $sformatf("register answered within 4 cycles (%0d)", worst_register));
    check(worst_tap <= 24, $sformatf("tap answered within 24 cycles (%0d)", worst_tap));

    // Descriptor, long before the start
    wait (dsc_ready[0]);
    @(negedge clk);
    dsc_valid <= 1'b1;
    @(negedge clk);
    dsc_valid <= 1'b0;
    @(negedge clk);
    check(dsc_ready[0] == 1'b0, "dsc_ready falls two cycles after the descriptor");
    cfg_access(0, 12'h802, 0, rdata, cycles);
    check(rdata[3:2] == 2'b01, $sformatf("channel 0 busy in DEMOD_STATUS (%08x)", rdata));

    // Segments until the status
    status_seen = 1'b0;
    data_segments = 0;
    while (!status_seen) begin
      wait (u_sink.queue.size() != 0);
      s = u_sink.queue.pop_front();
      check(s.channel == 0 && s.tag == TAG, $sformatf("segment of channel 0 with its tag (%0d %02x)", s.channel, s.tag));
      check(s.number == data_segments, $sformatf("segment number %0d", s.number));
      if (s.kind == 1) begin
        status_seen = 1'b1;
      end else begin
        data_segments++;
        for (int k = 0; k < s.count; k++) payload.push_back(s.payload[k]);
      end
    end
    $display("status %08x %08x %08x %08x after %0d data segments", s.payload[0], s.payload[1], s.payload[2],
             s.payload[3], data_segments);
    check(s.payload[0] == {4'b0000, 2'd0, 2'd1, 7'(MODEM), 5'd0, 12'(LENGTH)},
          $sformatf("status word 0: no flag, the descriptor's fields (%08x)", s.payload[0]));
    check(s.payload[3][15:0] == LENGTH, "every payload symbol delivered");
    check($signed(s.payload[1][31:16]) > -64 && $signed(s.payload[1][31:16]) < 64, "timing within 1/4 sample");
    check(s.payload[2][31:16] > 16'(int'(AXIS * 1.414 * 16.0 * 0.94))
          && s.payload[2][31:16] < 16'(int'(AXIS * 1.414 * 16.0 * 1.06)), "amplitude within 6%");
    check(sink_errors == 0, "result port timing and format");
    check(takes > 0 && early_leaves == 0,
          $sformatf("a word stays on the port a cycle after its take (%0d of %0d left early)", early_leaves, takes));

    // Payload bits against the derandomized slicer bits
    begin
      int mismatches;
      mismatches = 0;
      check(payload.size() == (2 * LENGTH + 31) / 32, $sformatf("%0d payload words", payload.size()));
      for (int i = 0; i < expected_bits.size(); i++) begin
        if (i / 32 < payload.size() && payload[i / 32][31 - (i % 32)] != expected_bits[i]) mismatches++;
      end
      check(mismatches == 0, $sformatf("payload bits as sent (%0d wrong)", mismatches));
    end
    repeat (4) @(negedge clk);
    cfg_access(0, 12'h802, 0, rdata, cycles);
    check(rdata[3:2] == 2'b00, "channel idle after its status");

    $display("tb_brx_demod: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("tb_brx_demod failed");
    $finish;
  end

endmodule
