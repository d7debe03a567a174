// Unit test of the crossing's four error events at each sample clock around the fall of smp_rst_n.
`timescale 1ns/1ps
module tb_chip_reset_events;

  localparam real CORE_HALF_NS = 3.846;
  localparam real SMP_HALF_NS  = 6.1035;
  localparam real RESET_NS     = 200.0;
  localparam int  PHASES       = 64;
  localparam int  FIRST_OFFSET = -5;
  localparam int  LAST_OFFSET  = 3;
  localparam int  SPACING      = 65;     // smp_clk cycles between descriptors
  localparam int  EVENTS       = 4;

  localparam string EVENT_NAME [EVENTS] = '{"crc", "malformed", "frame", "loss"};

  logic core_clk = 1'b0;
  logic smp_clk_pad = 1'b0;
  logic core_rst_pad = 1'b1;
  logic smp_rst_pad = 1'b1;
  bit   core_running = 1'b0;
  int   passed = 0;
  int   failed = 0;

  // The core clock stops and starts again for each case, which sets its
  // phase against smp_clk.
  always begin
    wait (core_running);
    #(CORE_HALF_NS);
    if (core_running) core_clk = ~core_clk;
  end

  initial begin
    #(2.1);
    forever #(SMP_HALF_NS) smp_clk_pad = ~smp_clk_pad;
  end

  // CLOCKS AND RESETS OF THE TOP
  logic smp_clk;
  logic core_rst_n;
  logic smp_rst_n;
  logic smp_alive;
  logic core_alive;
  logic unused_spi_clk;
  logic unused_out_div_clk;
  logic unused_out_phase;
  logic unused_out_rst_n;
  logic unused_spi_core_rst_n;
  logic unused_spi_core_ready;
  logic unused_spi_cs_rst_n;

  brx_clkrst u_clkrst (
    .core_clk       (core_clk),
    .smp_clk_in     (smp_clk_pad),
    .spi_sclk_in    (1'b0),
    .core_rst_n_in  (core_rst_pad),
    .smp_rst_n_in   (smp_rst_pad),
    .spi_cs_n_in    (1'b1),
    .test_mode      (1'b0),
    .smp_clk        (smp_clk),
    .spi_clk        (unused_spi_clk),
    .out_div_clk    (unused_out_div_clk),
    .out_phase      (unused_out_phase),
    .core_rst_n     (core_rst_n),
    .out_rst_n      (unused_out_rst_n),
    .smp_rst_n      (smp_rst_n),
    .spi_core_rst_n (unused_spi_core_rst_n),
    .spi_core_ready (unused_spi_core_ready),
    .spi_cs_rst_n   (unused_spi_cs_rst_n),
    .smp_alive      (smp_alive),
    .core_alive     (core_alive)
  );

  // EVENT SOURCES
  // In the top each source is a register that the sample reset clears at
  // once, so a request here is dropped as smp_rst_n falls.
  logic [EVENTS-1:0] request = '0;
  logic [57:0]       dsc_word = '0;
  logic              crc_error;
  logic              malformed;
  logic              frame_error;
  logic              dsc_push;

  assign crc_error   = request[0] && smp_rst_n;
  assign malformed   = request[1] && smp_rst_n;
  assign frame_error = request[2] && smp_rst_n;
  assign dsc_push    = request[3] && smp_rst_n;

  // CROSSING UNDER TEST
  logic              unused_sample_valid;
  logic [28:0]       unused_sample_data;
  logic [23:0]       unused_sample_base;
  logic              unused_dsc_valid;
  logic [57:0]       unused_dsc_data;
  logic [EVENTS-1:0] event_pulse;

  brx_smp_cdc u_smp_cdc (
    .smp_clk         (smp_clk),
    .smp_rst_n       (smp_rst_n),
    .test_mode       (1'b0),
    .core_alive      (core_alive),
    .sample_push     (1'b0),
    .sample_word     ('0),
    .sample_ts       ('0),
    .dsc_push        (dsc_push),
    .dsc_word        (dsc_word),
    .crc_error       (crc_error),
    .malformed       (malformed),
    .frame_error     (frame_error),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .smp_alive       (smp_alive),
    .sample_valid    (unused_sample_valid),
    .sample_data     (unused_sample_data),
    .sample_base     (unused_sample_base),
    .dsc_valid       (unused_dsc_valid),
    .dsc_data        (unused_dsc_data),
    .dsc_pop         (1'b0),
    .crc_event       (event_pulse[0]),
    .malformed_event (event_pulse[1]),
    .frame_event     (event_pulse[2]),
    .dsc_lost_event  (event_pulse[3])
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // MONITORS
  // The events are taken at the core clock edge, as the counters take them.
  int        smp_cycle = 0;
  bit        counting = 1'b0;
  int        counts [EVENTS];
  realtime   core_edges [$];

  always @(posedge smp_clk_pad) begin
    smp_cycle++;
  end

  always @(posedge core_clk) begin
    if (counting) begin
      core_edges.push_back($realtime);
      for (int k = 0; k < EVENTS; k++) begin
        if (event_pulse[k]) counts[k]++;
      end
    end
  end

  // DRIVERS
  // A request is driven between falling edges, so the rising edge of cycle
  // n samples it. Each request pushes a descriptor, and the three error
  // events fire beside it only where asked.
  int word_number = 0;

  task automatic request_at(input int cycle, input bit errors);
    wait (smp_cycle == cycle - 1);
    @(negedge smp_clk_pad);
    word_number++;
    dsc_word = 58'(word_number);
    request = {1'b1, {(EVENTS - 1){errors}}};
    @(negedge smp_clk_pad);
    request = '0;
  endtask

  task automatic push_at(input int cycle);
    request_at(cycle, 1'b0);
  endtask

  task automatic events_at(input int cycle);
    request_at(cycle, 1'b1);
  endtask

  // ONE CASE
  // The rule is the interface's, section "Descriptors and memory BIST": an
  // event whose toggle has changed before smp_rst_n falls is counted, once,
  // and one that has not is lost with the reset. The reset itself is never
  // counted. Here every toggle changes at the rising edge that samples its
  // request, so the events sampled at or before the window's edge count, and
  // those sampled after the fall do not.
  task automatic run_case(input int phase_index, input bit prior, input int offset);
    int      base;
    int      window;
    realtime event_time;
    realtime fall_time;
    realtime window_edge;
    realtime phase;
    bit      full_at_loss;
    bit      expected;
    bit      undecided;
    int      seen;

    // Both domains in reset while the core clock takes its new phase
    core_rst_pad = 1'b0;
    smp_rst_pad  = 1'b0;
    #(RESET_NS);
    core_running = 1'b0;
    #(4.0 * CORE_HALF_NS);
    core_clk = 1'b0;
    @(posedge smp_clk_pad);
    base = smp_cycle;
    #(0.1 + phase_index * 2.0 * CORE_HALF_NS / PHASES);
    core_running = 1'b1;
    wait (smp_cycle == base + 20);
    @(negedge smp_clk_pad);
    counting = 1'b1;
    core_rst_pad = 1'b1;
    smp_rst_pad  = 1'b1;

    // Two descriptors fill the crossing FIFO, which is never read here. When
    // asked for, a third is lost before the window, with one event of each
    // other kind, and leaves every toggle high.
    push_at(base + 60);
    push_at(base + 60 + SPACING);
    if (prior) events_at(base + 60 + 2 * SPACING);
    window = base + 60 + 3 * SPACING;
    wait (smp_cycle == window - 10);
    for (int k = 0; k < EVENTS; k++) begin
      check(counts[k] == int'(prior),
            $sformatf("%s phase %0d toggle %0d: %0d counted from the release to the window", EVENT_NAME[k], phase_index, prior, counts[k]));
      counts[k] = 0;
    end
    core_edges.delete();

    // The window: smp_rst_n falls a quarter cycle after the rising edge of
    // cycle window, and the events are sampled at the edge of cycle window + offset.
    // The phase is the time from that first edge to the next core_clk edge.
    event_time = 0.0;
    fall_time = 0.0;
    full_at_loss = 1'b0;
    fork
      begin
        events_at(window + offset);
      end
      begin
        wait (smp_cycle == window + offset - 1);
        @(posedge smp_clk_pad);
        event_time = $realtime;
        full_at_loss = u_smp_cdc.dsc_full;
      end
      begin
        wait (smp_cycle == window - 1);
        @(posedge smp_clk_pad);
        window_edge = $realtime;
        #(SMP_HALF_NS / 2.0);
        smp_rst_pad = 1'b0;
        fall_time = $realtime;
      end
    join
    #(RESET_NS);
    smp_rst_pad = 1'b1;
    wait (smp_alive);
    repeat (40) @(posedge core_clk);
    counting = 1'b0;

    // An edge at the same time as the flip or the fall leaves the order to
    // the simulator, so such a case is no clean sample of its phase and fails.
    expected = 1'b0;
    undecided = 1'b0;
    phase = -1.0;
    if (offset <= 0) expected = 1'b1;
    foreach (core_edges[k]) begin
      if (core_edges[k] == event_time || core_edges[k] == fall_time) undecided = 1'b1;
      if (phase < 0.0 && core_edges[k] > window_edge) phase = core_edges[k] - window_edge;
    end

    for (int k = 0; k < EVENTS; k++) begin
      seen = counts[k];
      counts[k] = 0;
      $display("%s offset %2d phase %5.3f ns toggle %0d: expected %0d, seen %0d%s", EVENT_NAME[k], offset, phase, prior,
               expected, seen, (seen == int'(expected)) ? "" : ", miss");
      check(seen == int'(expected),
            $sformatf("%s offset %0d phase %.3f ns toggle %0d: %0d counted, %0d expected", EVENT_NAME[k], offset, phase,
                      prior, seen, expected));
    end
    check(!undecided, $sformatf("offset %0d phase %.3f ns: a core_clk edge meets the flip or the fall", offset, phase));
    if (offset <= 0) begin
      check(full_at_loss, $sformatf("offset %0d phase %.3f ns: the crossing FIFO is full at the loss", offset, phase));
    end
  endtask

  // CORE RESET ALONE
  // Every toggle is left high, then the core alone is reset. The core side
  // starts again from low registers, so a toggle that kept its level would
  // show as one false event of each kind.
  task automatic run_core_reset();
    int base;

    core_rst_pad = 1'b0;
    smp_rst_pad  = 1'b0;
    #(RESET_NS);
    core_rst_pad = 1'b1;
    smp_rst_pad  = 1'b1;
    wait (smp_alive);
    base = smp_cycle;
    push_at(base + 40);
    push_at(base + 40 + SPACING);
    counting = 1'b1;
    events_at(base + 40 + 2 * SPACING);
    wait (smp_cycle == base + 40 + 3 * SPACING);
    for (int k = 0; k < EVENTS; k++) begin
      check(counts[k] == 1, $sformatf("%s: %0d counted before the core reset, 1 expected", EVENT_NAME[k], counts[k]));
      counts[k] = 0;
    end

    core_rst_pad = 1'b0;
    #(RESET_NS);
    core_rst_pad = 1'b1;
    wait (core_alive);
    repeat (40) @(posedge core_clk);
    counting = 1'b0;
    for (int k = 0; k < EVENTS; k++) begin
      $display("%s core reset alone: expected 0, seen %0d%s", EVENT_NAME[k], counts[k], (counts[k] == 0) ? "" : ", miss");
      check(counts[k] == 0, $sformatf("%s: %0d counted from the core reset", EVENT_NAME[k], counts[k]));
      counts[k] = 0;
    end
  endtask

  initial begin
    #(1.0);
    core_rst_pad = 1'b0;
    smp_rst_pad = 1'b0;
    #(RESET_NS);
    core_running = 1'b1;

    for (int phase_index = 0; phase_index < PHASES; phase_index++) begin
      for (int prior = 0; prior < 2; prior++) begin
        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
          run_case(phase_index, prior[0], offset);
        end
      end
    end
    run_core_reset();

    $display("tb_chip_reset_events: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("tb_chip_reset_events failed");
    $finish;
  end

endmodule
