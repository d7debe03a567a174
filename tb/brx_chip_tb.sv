// Self-checking top-level testbench of brx_chip, driven by the vectors of one case.
module brx_chip_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import brx_tb_pkg::*;

  // CHIP PINS

  logic       core_clk   = 1'b0;
  logic       core_rst_n = 1'b1;
  logic       smp_rst_n  = 1'b1;
  logic       smp_clk    = 1'b0;
  logic [9:0] smp_i      = '0;
  logic [9:0] smp_q      = '0;
  logic       smp_frame  = 1'b0;
  logic       smp_desc   = 1'b0;
  wire        out_clk;
  wire  [7:0] out_data;
  wire        out_frame;
  logic       spi_sclk   = 1'b0;
  logic       spi_cs_n   = 1'b1;
  logic       spi_mosi   = 1'b0;
  wire        spi_miso;
  logic       test_mode  = 1'b0;
  logic       scan_en    = 1'b0;
  logic [7:0] scan_in    = '0;
  wire  [7:0] scan_out;
  logic       bist_en    = 1'b0;
  wire        bist_done;
  wire        bist_fail;

  brx_chip dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .smp_rst_n  (smp_rst_n),
    .smp_clk    (smp_clk),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_frame  (smp_frame),
    .smp_desc   (smp_desc),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .out_frame  (out_frame),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_en    (bist_en),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // TIMING

  localparam real SMP_HIGH_NS    = 6.103;  // 12.207 ns in whole picoseconds
  localparam real SMP_LOW_NS     = 6.104;
  localparam real SMP_START_NS   = 2.719;
  localparam real SMP_DRIVE_NS   = 3.0;    // inside the 1.0 to 5.5 ns input window
  localparam real SPI_HALF_NS    = 20.0;
  localparam real SPI_GAP_NS     = 1000.0;
  localparam real END_SLACK_NS   = 100000.0;

  real core_period_ns = 7.692;

  // CLOCKS

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever
      #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The sample clock starts at an odd offset, so its edges move across the
  // core clock's from cycle to cycle.
  initial begin : sample_clock
    #(SMP_START_NS);
    forever begin
      smp_clk = 1'b1;
      #(SMP_HIGH_NS);
      smp_clk = 1'b0;
      #(SMP_LOW_NS);
    end
  end

  // RUN STATE

  string            test_name = "";
  string            case_dir  = "";
  brx_tb_script     script;
  brx_tb_scoreboard scoreboard;
  bit               case_ready   = 1'b0;
  bit               script_ended = 1'b0;
  bit               spi_finished = 1'b0;
  bit               run_finished = 1'b0;
  longint           smp_cycle    = -1;
  event             cycle_started;
  int               core_resets  = 0;
  real              core_reset_until   = 0.0;
  real              smp_reset_until    = 0.0;
  bit               test_mode_changing = 1'b0;
  real              smp_fall_ns        = 0.0;

  // VERDICT

  task automatic finish_run(string reason);
    longint correct [8];
    longint expected [8];
    longint worst = -1;

    if (run_finished)
      return;
    if (reason != "")
      report_failure(reason);
    run_finished = 1'b1;
    reports_closed = 1'b1;

    if (scoreboard != null) begin
      scoreboard.count_symbols(correct, expected);
      foreach (expected[c])
        if (expected[c] > 0) begin
          longint rate = 5120 * correct[c] / expected[c];

          $display("INFO channel %0d: %0d of %0d payload symbols correct", c, correct[c], expected[c]);
          if (worst < 0 || rate < worst)
            worst = rate;
        end
      $display("INFO %0d segments, %0d status segments of %0d expected bursts",
               scoreboard.segment_count, scoreboard.status_count, scoreboard.bursts.size());
      if (scoreboard.timed_count > 0)
        $display("INFO %0d decoded bursts' status segments within their bounds, by %0d sample cycles at least",
                 scoreboard.timed_count, scoreboard.least_margin);
      if (test_name == "workload")
        $display("FIGURE channel_ksym_s %0d", (worst < 0) ? 0 : worst);
    end

    if (failure_count == 0)
      $display("BENCH PASS");
    else begin
      $display("INFO %0d failures", failure_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // CASE FILES

  int samples_file = 0;

  initial begin : run
    automatic bit ok = 1'b1;

    if (!$value$plusargs("test=%s", test_name)) begin
      report_failure("no +test=<name> given");
      ok = 1'b0;
    end
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = {"tests/cases/", test_name};
    $display("INFO test %s from %s, core clock %0.3f ns", test_name, case_dir, core_period_ns);

    script     = new();
    scoreboard = new();
    scoreboard.trace = $test$plusargs("trace_segments");
    ok = script.read({case_dir, "/script.txt"}) && ok;
    ok = scoreboard.read({case_dir, "/expect.txt"}) && ok;
    samples_file = $fopen({case_dir, "/samples.hex"}, "r");
    if (samples_file == 0) begin
      report_failure($sformatf("cannot open %s/samples.hex", case_dir));
      ok = 1'b0;
    end

    if (!ok) begin
      finish_run("case files unusable");
    end else begin
      $display("INFO %0d timed actions, %0d SPI transactions, %0d expected bursts, end at sample cycle %0d",
               script.timed.size(), script.spi.size(), scoreboard.bursts.size(), script.end_cycle);
      case_ready = 1'b1;

      // A transaction still in flight at the end may finish first
      wait (script_ended);
      for (int step = 0; step < 100 && !spi_finished; step++)
        #100.0;
      if (!spi_finished)
        report_failure("SPI transactions still outstanding at the end");
      scoreboard.finish();
      finish_run("");
    end
  end

  // WATCHDOG

  initial begin : watchdog
    automatic real limit_ns = 0.0;

    wait (case_ready);
    if (!$value$plusargs("watchdog_ns=%f", limit_ns))
      limit_ns = SMP_START_NS + (script.end_cycle + 1) * (SMP_HIGH_NS + SMP_LOW_NS) + END_SLACK_NS;
    #(limit_ns);
    finish_run($sformatf("watchdog: the run has not ended after %0.0f ns", limit_ns));
  end

  // SAMPLES AND TIMED ACTIONS

  initial begin : sample_drive
    automatic int     next_action  = 0;
    automatic int     line_number  = 0;
    automatic bit     samples_left = 1'b1;
    automatic longint value        = 0;
    automatic string  line         = "";

    wait (case_ready);
    forever begin
      @(posedge smp_clk);
      #(SMP_DRIVE_NS);
      smp_cycle++;

      // One samples line a cycle, idle after the last
      value = 0;
      if (samples_left) begin
        if ($fgets(line, samples_file) <= 0) begin
          samples_left = 1'b0;
        end else begin
          line_number++;
          line = without_newline(line);
          if (line.len() > 6 || !parse_hex(line, value) || value >= 'h40_0000) begin
            report_failure($sformatf("samples.hex line %0d: '%s' is not a sample word", line_number, line));
            value = 0;
          end
        end
      end
      {smp_desc, smp_frame, smp_i, smp_q} = value[21:0];
      -> cycle_started;

      while (next_action < script.timed.size() && script.timed[next_action].cycle <= smp_cycle) begin
        if (script.timed[next_action].kind == ACTION_END && samples_left)
          report_failure($sformatf("samples.hex has more lines than the end's cycle %0d", smp_cycle));
        if (script.timed[next_action].kind == ACTION_END && line_number < smp_cycle)
          report_failure($sformatf("samples.hex has %0d lines, the end is at cycle %0d", line_number,
                                   smp_cycle));
        do_timed_action(script.timed[next_action]);
        next_action++;
      end
    end
  end

  task automatic do_timed_action(brx_tb_action action);
    if (test_mode_changing)
      report_failure($sformatf("script line %0d: action while test_mode is still changing", action.line));
    case (action.kind)
      ACTION_CORE_RESET: begin
        automatic real length_ns = real'(action.first);

        fork
          pulse_core_reset(length_ns);
        join_none
      end
      ACTION_SMP_RESET: begin
        automatic real length_ns = real'(action.first);

        fork
          pulse_smp_reset(length_ns);
        join_none
      end
      ACTION_BIST_EN:
        bist_en = action.first[0];
      ACTION_TEST_MODE: begin
        automatic bit level = action.first[0];

        test_mode_changing = 1'b1;
        fork
          change_test_mode(level);
        join_none
      end
      ACTION_EXPECT_BIST:
        if (bist_done !== action.first[0] || bist_fail !== action.second[0])
          report_failure($sformatf("script line %0d: bist_done %b bist_fail %b, expected %0d %0d",
                                   action.line, bist_done, bist_fail, action.first, action.second));
      ACTION_END:
        script_ended = 1'b1;
      default:
        report_failure($sformatf("script line %0d: action is not timed", action.line));
    endcase
  endtask

  // RESETS

  // Both resets fall 1 ns after time zero, so that every reset input sees an
  // edge, and the first scripted pulse of each releases it. An overlapping
  // pulse extends the one in progress.
  initial begin : reset_start
    #1.0;
    core_rst_n = 1'b0;
    smp_rst_n  = 1'b0;
  end

  task automatic pulse_core_reset(real length_ns);
    if ($realtime + length_ns > core_reset_until)
      core_reset_until = $realtime + length_ns;
    core_rst_n = 1'b0;
    core_resets++;
    scoreboard.core_reset_begins();
    #(length_ns);
    if ($realtime >= core_reset_until) begin
      core_rst_n = 1'b1;
      if (test_mode !== 1'b1)
        watch_out_clk_start();
    end
  endtask

  // TEST MODE

  // test_mode is static in the interface, so the bench changes it only while
  // core_clk and smp_clk are both low. The sample and SPI clock muxes then
  // switch between two low clocks. The output clock mux can still cut a high
  // phase of the divider short, where neither out_clk nor the bus is judged.
  //
  // A reset pin must be high at each change. A reset that starts or ends in
  // functional operation clears the partitions through their synchronizers,
  // which would hide a reset bypass that does not act.
  always @(negedge smp_clk)
    smp_fall_ns = $realtime;

  task automatic change_test_mode(bit level);
    forever begin
      @(negedge core_clk);
      #(0.5);
      if (smp_clk === 1'b0 && $realtime - smp_fall_ns < SMP_LOW_NS - 1.0)
        break;
    end
    if (core_rst_n !== 1'b1 || smp_rst_n !== 1'b1)
      report_failure($sformatf("test_mode set to %0d with core_rst_n %b and smp_rst_n %b", level,
                               core_rst_n, smp_rst_n));
    test_mode          = level;
    test_mode_changing = 1'b0;
  endtask

  task automatic pulse_smp_reset(real length_ns);
    if ($realtime + length_ns > smp_reset_until)
      smp_reset_until = $realtime + length_ns;
    smp_rst_n = 1'b0;
    #(length_ns);
    if ($realtime >= smp_reset_until)
      smp_rst_n = 1'b1;
  endtask

  // OUTPUT CLOCK IN A CORE RESET

  localparam int OUT_CLK_START_CYCLES = 4;  // the interface's limit from the release to the first rise

  bit  core_reset_acted  = 1'b0;
  bit  core_released     = 1'b0;
  bit  out_clk_start_due = 1'b0;
  real core_release_ns   = 0.0;

  // A reset is judged from the first falling core_clk edge after the pad
  // falls, when the synchronizer has surely acted.
  //
  // In test mode out_clk is core_clk itself, through the test clock mux, and
  // the interface defines neither it nor the bus, so neither is judged. A
  // release in test mode has no start window either. The divider then runs
  // from the release on, so out_clk goes on at core_clk / 2 as soon as
  // test_mode falls, and the bus must be idle from that edge.
  //
  // The bus is judged only from the second reset on. From a random start the
  // out_rst_n synchronizer can already read low, and with no falling edge and
  // no out_div_clk edge in the first reset the simulator resets the output
  // registers only at the first out_div_clk edges after its release.
  always @(negedge core_clk) begin
    core_reset_acted = core_rst_n === 1'b0;
    if (core_reset_acted && test_mode !== 1'b1 && out_clk !== 1'b0)
      report_failure($sformatf("out_clk is %b during a core reset, expected low", out_clk));
    if (core_reset_acted && test_mode !== 1'b1 && core_released
        && (out_frame !== 1'b0 || out_data !== 8'h00))
      report_failure($sformatf("output bus not idle during core reset (out_frame %b, out_data 0x%02x)",
                               out_frame, out_data));
  end

  always @(posedge out_clk) begin
    automatic real delay_ns = $realtime - core_release_ns;

    if (core_reset_acted && core_rst_n !== 1'b1 && test_mode !== 1'b1)
      report_failure("out_clk rose during a core reset");
    if (out_clk_start_due && core_rst_n === 1'b1) begin
      out_clk_start_due = 1'b0;
      if (delay_ns <= 2.0 * core_period_ns || delay_ns > OUT_CLK_START_CYCLES * core_period_ns)
        report_failure($sformatf("out_clk first rose %0.3f ns after the release of core_rst_n, expected more than 2 and at most %0d core_clk cycles",
                                 delay_ns, OUT_CLK_START_CYCLES));
    end
  end

  task automatic watch_out_clk_start();
    automatic real released_ns = $realtime;

    core_reset_acted  = 1'b0;
    core_released     = 1'b1;
    core_release_ns   = released_ns;
    out_clk_start_due = 1'b1;
    #((OUT_CLK_START_CYCLES + 0.5) * core_period_ns);
    if (out_clk_start_due && core_release_ns == released_ns)
      report_failure($sformatf("out_clk has not risen %0d core_clk cycles after the release of core_rst_n",
                               OUT_CLK_START_CYCLES));
  endtask

  // OUTPUT BUS

  // A byte is taken at every rising edge of out_clk after the first release,
  // outside a core reset and outside test mode.
  //
  // The first rise after the first release is skipped. From a random start
  // the output registers are first reset at that edge, so the byte there is
  // their start value, where the silicon shows an idle byte.
  bit trace_bytes    = 1'b0;
  bit first_byte_due = 1'b1;

  initial
    trace_bytes = $test$plusargs("trace_bytes");

  always @(posedge out_clk) begin
    if (trace_bytes)
      $display("BYTE %0.3f ns: out_frame %b out_data %h", $realtime, out_frame, out_data);
    if (core_released && core_rst_n === 1'b1 && test_mode !== 1'b1) begin
      if (first_byte_due)
        first_byte_due = 1'b0;
      else begin
        scoreboard.cycle = smp_cycle;
        scoreboard.take_byte(out_frame, out_data);
      end
    end
  end

  // SPI MASTER

  // Mode 0 with full-cycle timing: the bench changes spi_mosi and spi_cs_n at
  // the falling edge, and samples spi_miso just before each rising edge, which
  // is the value that the chip launched after the previous one.
  task automatic spi_transfer(input logic [47:0] command, output logic [47:0] response);
    spi_cs_n = 1'b0;
    spi_mosi = command[47];
    #(SPI_HALF_NS);
    for (int position = 47; position >= 0; position--) begin
      response[position] = spi_miso;
      spi_sclk = 1'b1;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
      if (position > 0)
        spi_mosi = command[position - 1];
      #(SPI_HALF_NS);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  real spi_last_end_ns = -SPI_GAP_NS;
  int  spi_resets_before = -1;

  // One transaction at least 1 us after the previous one. spi_miso must be
  // low in bits 47:32, except in the first transaction after a core reset,
  // which the chip ignores.
  task automatic spi_command(input logic [47:0] command, output logic [31:0] data);
    logic [47:0] response;

    if ($realtime < spi_last_end_ns + SPI_GAP_NS)
      #(spi_last_end_ns + SPI_GAP_NS - $realtime);
    if (test_mode !== 1'b0)
      report_failure("SPI transaction with test_mode high, where spi_sclk is not the SPI clock");
    spi_transfer(command, response);
    spi_last_end_ns = $realtime;
    if (spi_resets_before == core_resets && response[47:32] !== 16'h0000)
      report_failure($sformatf("spi_miso is 0x%04x in bits 47:32, expected low", response[47:32]));
    spi_resets_before = core_resets;
    data = response[31:0];
  endtask

  function automatic void check_read(brx_tb_action read, logic [31:0] data);
    logic [31:0] mask = read.third[31:0];

    if ((data & mask) !== (read.second[31:0] & mask))
      report_failure($sformatf("script line %0d: read of 0x%04x gave 0x%08x, expected 0x%08x under mask 0x%08x",
                               read.line, read.first, data, read.second, mask));
  endfunction

  // A read's data arrives in the next transaction. That is the next scripted
  // one when it is already due, else a dummy read of ID.
  initial begin : spi_master
    automatic brx_tb_action pending = null;
    automatic logic [31:0]  data    = '0;

    wait (case_ready);
    foreach (script.spi[index]) begin
      automatic brx_tb_action action = script.spi[index];
      automatic longint       due    = action.cycle;

      while (smp_cycle < due)
        @(cycle_started);
      spi_command({action.kind == ACTION_SPI_WRITE, action.first[14:0],
                   (action.kind == ACTION_SPI_WRITE) ? action.second[31:0] : 32'h0}, data);
      if (pending != null)
        check_read(pending, data);
      pending = (action.kind == ACTION_SPI_READ) ? action : null;

      if (pending != null) begin
        if ($realtime < spi_last_end_ns + SPI_GAP_NS)
          #(spi_last_end_ns + SPI_GAP_NS - $realtime);
        if (index + 1 == script.spi.size() || script.spi[index + 1].cycle > smp_cycle) begin
          spi_command({1'b0, 15'h0000, 32'h0}, data);
          check_read(pending, data);
          pending = null;
        end
      end
    end
    spi_finished = 1'b1;
  end

endmodule
