// Scan capture of the chip netlist: every chain loaded from its pad, one capture cycle, every chain unloaded.
module tb_gate_capture_chip;

  localparam int    CHAINS = 8;
  localparam string NAME = "tb_gate_capture_chip";

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [9:0]        smp_i = '0;
  logic [9:0]        smp_q = '0;
  logic              smp_frame = 1'b0;
  logic              smp_desc = 1'b0;
  logic              spi_cs_n = 1'b1;
  logic              spi_mosi = 1'b0;
  int                passed = 0;
  int                failed = 0;

  // Shift and capture clock of 40 ns
  always #20 clk = ~clk;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // DUT
  // Test mode hands every reset to its pad and every clock domain to core_clk, so the resets are held released and
  // the other clocks stand still. The data inputs take new values with each pattern.
  brx_chip u_chip (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .smp_rst_n  (1'b1),
    .smp_clk    (1'b0),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_frame  (smp_frame),
    .smp_desc   (smp_desc),
    .out_clk    (),
    .out_data   (),
    .out_frame  (),
    .spi_sclk   (1'b0),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (),
    .test_mode  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_en    (1'b0),
    .bist_done  (),
    .bist_fail  ()
  );

  // FLOP PROBES
  // The runner writes them from the stitch reports and the netlists.
  `include "capture_probes.svh"

  // QUEUE_OVERFLOWS AND THE LOST-DESCRIPTOR EVENT
  // The counter is counter 2 of the register block. Test mode opens its clock gate, so every capture loads value + 1,
  // but a clear loads the count input into bit 0. The cell that drives bit 0's next state takes the clear, low
  // active, on A1 and the count input, low active, on A2: the queue's overflow alone in release 1.1, the overflow or
  // the lost-descriptor event from release 1.2. The event's spare cells are idle in release 1.1.
  wire [15:0] counter = {u_chip.\u_regs.g_counter[2].value[15] , u_chip.\u_regs.g_counter[2].value[14] ,
                         u_chip.\u_regs.g_counter[2].value[13] , u_chip.\u_regs.g_counter[2].value[12] ,
                         u_chip.\u_regs.g_counter[2].value[11] , u_chip.\u_regs.g_counter[2].value[10] ,
                         u_chip.\u_regs.g_counter[2].value[9] , u_chip.\u_regs.g_counter[2].value[8] ,
                         u_chip.\u_regs.g_counter[2].value[7] , u_chip.\u_regs.g_counter[2].value[6] ,
                         u_chip.\u_regs.g_counter[2].value[5] , u_chip.\u_regs.g_counter[2].value[4] ,
                         u_chip.\u_regs.g_counter[2].value[3] , u_chip.\u_regs.g_counter[2].value[2] ,
                         u_chip.\u_regs.g_counter[2].value[1] , u_chip.\u_regs.g_counter[2].value[0] };
  wire count_n = u_chip._14214_.A2;
  wire clear_n = u_chip._14214_.A1;
  wire overflow_n = u_chip._01267_;
  wire lost_toggle = u_chip.spare_37_0_sdfrbpq_1.Q;
  wire lost_meta = u_chip.spare_60_0_sdfrbpq_1.Q;
  wire lost_sync = u_chip.spare_59_0_sdfrbpq_1.Q;
  wire lost_seen = u_chip.spare_52_0_sdfrbpq_1.Q;
  wire lost_prev = u_chip.spare_62_0_sdfrbpq_1.Q;
  wire lost_enable = u_chip.spare_58_0_nor2_2.Y;  // smp_alive and not test_mode
  wire lost_event = u_chip.spare_60_0_nor2_2.Y;

  // DRAWS
  // One xorshift generator serves the patterns, and another the memory words, so that both netlists see the same
  // values whatever the simulator's own generator does.
  logic [63:0] pattern_state;
  logic [63:0] memory_state;
  bit          memory_ones;

  function automatic logic [63:0] next(ref logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic logic [63:0] memory_word();
    return memory_ones ? '1 : next(memory_state);
  endfunction

  // MEMORY START
  // The behavioural SRAMs start unknown, and capture takes their read data into chain flops. Every word and the
  // read register are filled as the start asks, all ones or drawn from its seed.
`define FILL_MACRO(path, words) \
  for (int word = 0; word < words; word++) path.i_SRAM_1P_behavioral_bm_bist.memory[word] = memory_word(); \
  path.i_SRAM_1P_behavioral_bm_bist.dr_r = memory_word();

  task automatic fill_memories();
    `FILL_MACRO(u_chip.\u_dsc_queue.u_sram_low.u_macro , 256)
    `FILL_MACRO(u_chip.\u_dsc_queue.u_sram_high.u_macro , 256)
    `FILL_MACRO(u_chip.\u_out_fifo.u_sram.u_macro , 256)
    `FILL_MACRO(u_chip.u_demod0.\u_acq.u_ring0.u_sram.u_macro , 256)
    `FILL_MACRO(u_chip.u_demod0.\u_acq.u_ring1.u_sram.u_macro , 256)
    `FILL_MACRO(u_chip.u_demod0.\u_eq.u_table.u_macro , 512)
    `FILL_MACRO(u_chip.u_demod1.\u_acq.u_ring0.u_sram.u_macro , 256)
    `FILL_MACRO(u_chip.u_demod1.\u_acq.u_ring1.u_sram.u_macro , 256)
    `FILL_MACRO(u_chip.u_demod1.\u_eq.u_table.u_macro , 512)
    `FILL_MACRO(u_chip.u_demod2.\u_acq.u_ring0.u_sram.u_macro , 256)
    `FILL_MACRO(u_chip.u_demod2.\u_acq.u_ring1.u_sram.u_macro , 256)
    `FILL_MACRO(u_chip.u_demod2.\u_eq.u_table.u_macro , 512)
    `FILL_MACRO(u_chip.u_demod3.\u_acq.u_ring0.u_sram.u_macro , 256)
    `FILL_MACRO(u_chip.u_demod3.\u_acq.u_ring1.u_sram.u_macro , 256)
    `FILL_MACRO(u_chip.u_demod3.\u_eq.u_table.u_macro , 512)
  endtask

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;

  task automatic read_lengths();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "%s: no +length%0d given", NAME, chain);
      end
      if (length[chain] < 1 || length[chain] > ORDER_LENGTH) begin
        $fatal(1, "%s: chain %0d of %0d flops, and the probes name %0d", NAME, chain, length[chain], ORDER_LENGTH);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  endtask

  // PATTERNS
  // Each drawn pattern is followed by its complement, so every chain bit is loaded both ways in each pair. An event
  // pattern is drawn alone, and the flops of the runner's hold list then keep their values over as many shift edges
  // before capture as the list gives, and at the capture edge.
  typedef logic [ORDER_LENGTH-1:0] chain_bits_t;
  chain_bits_t pattern [CHAINS];

  task automatic draw_pattern(int index, bit complement);
    logic [63:0] word;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (complement) begin
        pattern[chain] = ~pattern[chain];
      end else begin
        for (int position = 0; position < ORDER_LENGTH; position++) begin
          if (position % 64 == 0) word = next(pattern_state);
          pattern[chain][position] = word[position % 64];
        end
      end
    end
    word = next(pattern_state);
    {smp_i, smp_q, smp_frame, smp_desc, spi_cs_n, spi_mosi} = word[23:0];
  endtask

  // The bit that a flop holds k edges before capture stands k places beyond it in the pattern.
  task automatic hold_flops();
    chain_bits_t set [CHAINS];
    int          place;
    for (int chain = 0; chain < CHAINS; chain++) set[chain] = '0;
    for (int hold = 0; hold < HOLDS; hold++) begin
      for (int edge_ = 0; edge_ <= hold_edges[hold]; edge_++) begin
        place = hold_position[hold] + edge_;
        if (place >= length[hold_chain[hold]]) continue;
        if (set[hold_chain[hold]][place] && pattern[hold_chain[hold]][place] !== hold_value[hold]) begin
          $fatal(1, "%s: held flops ask chain %0d position %0d for both values", NAME, hold_chain[hold], place);
        end
        pattern[hold_chain[hold]][place] = hold_value[hold];
        set[hold_chain[hold]][place] = 1'b1;
      end
    end
  endtask

  // TALLIES
  chain_bits_t loaded_zero [CHAINS];
  chain_bits_t loaded_one [CHAINS];
  chain_bits_t captured [CHAINS];
  chain_bits_t unloaded [CHAINS];
  int load_errors [CHAINS];
  int unload_errors [CHAINS];
  int unknown_out [CHAINS];
  int counter_changed = 0;
  int counter_cleared = 0;
  int counter_counted = 0;
  int lost_pending = 0;
  int lost_pending_held = 0;
  int lost_passed = 0;
  int lost_clock_edges = 0;

  // The lost-descriptor toggle is clocked only where it is wired, from release 1.2 on.
  always @(posedge u_chip.spare_37_0_sdfrbpq_1.CLK) lost_clock_edges++;

  // Taken on the falling edge before capture
  logic [15:0] counter_loaded;
  logic        clear, count, overflow, seen, prev, enable, event_;

  // LOAD, CAPTURE AND UNLOAD
  // Inputs change on the falling edge, and scan_out is read on the same falling edge before they do. The bit that
  // enters at falling edge n of a load stands at position longest - 1 - n from scan_in, and after the capture edge
  // the flop at position p leaves at falling edge length - 1 - p of the next load.
  task automatic check_load();
    int wrong;
    sample_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = 0;
      for (int position = 0; position < length[chain]; position++) begin
        if (order_q[chain][position] !== pattern[chain][position]) wrong++;
        if (order_q[chain][position] === 1'b0) loaded_zero[chain][position] = 1'b1;
        if (order_q[chain][position] === 1'b1) loaded_one[chain][position] = 1'b1;
      end
      load_errors[chain] += wrong;
    end
  endtask

  task automatic record_capture(int index, string kind);
    string lost;
    sample_chains();
    for (int chain = 0; chain < CHAINS; chain++) captured[chain] = order_q[chain];
    if (counter !== counter_loaded) counter_changed++;
    if (clear === 1'b1) counter_cleared++;
    if (count === 1'b1) counter_counted++;
    if (lost_clock_edges == 0) begin
      lost = "lost-descriptor logic idle";
    end else begin
      if (seen !== prev) lost_pending++;
      if (seen !== prev && kind == "event") lost_pending_held++;
      if (event_ === 1'b1) lost_passed++;
      lost = $sformatf("lost-descriptor seen %b prev %b enable %b event %b", seen, prev, enable, event_);
    end
    $display("%s: pattern %0d (%s) QUEUE_OVERFLOWS loaded %h captured %h, clear %b count %b (queue overflow %b); %s",
             NAME, index, kind, counter_loaded, counter, clear, count, overflow, lost);
  endtask

  task automatic write_unload(int file, int index);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      wrong = 0;
      for (int position = 0; position < length[chain]; position++) begin
        if ($isunknown(unloaded[chain][position])) unknown_out[chain]++;
        if (unloaded[chain][position] !== captured[chain][position]) wrong++;
      end
      unload_errors[chain] += wrong;
      $fwrite(file, "unload %0d %0d %0d %b\n", index, chain, length[chain], unloaded[chain]);
    end
  endtask

  task automatic run(int drawn, int events, int file);
    int    patterns;
    string kind;
    patterns = drawn + events;
    @(negedge clk);
    for (int index = 0; index <= patterns; index++) begin
      kind = (index < drawn) ? ((index % 2 == 1) ? "complement" : "drawn") : "event";
      if (index < patterns) draw_pattern(index, kind == "complement");
      if (kind == "event") hold_flops();
      for (int cycle = 0; cycle < longest; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (index > 0 && cycle < length[chain]) unloaded[chain][length[chain] - 1 - cycle] = scan_out[chain];
          scan_in[chain] = (index < patterns && longest - 1 - cycle < length[chain])
                         ? pattern[chain][longest - 1 - cycle] : 1'b0;
        end
        @(negedge clk);
      end
      if (index > 0) write_unload(file, index - 1);
      if (index == patterns) break;
      check_load();
      {counter_loaded, clear, count, overflow, seen, prev, enable, event_} =
          {counter, ~clear_n, ~count_n, ~overflow_n, lost_seen, lost_prev, lost_enable, lost_event};
      scan_en = 1'b0;
      @(negedge clk);
      record_capture(index, kind);
      scan_en = 1'b1;
    end
  endtask

  // START STATES
  // The flops that no chain holds start as the runner's start draws them. Their states go to the output file, so
  // that the runs on both netlists can be held to the same start.
  task automatic write_starts(int file);
    int ones;
    int unknown;
    ones = 0;
    unknown = 0;
    for (int index = 0; index < UNCHAINED; index++) begin
      $fwrite(file, "start %s %b\n", unchained_name[index], unchained_q[index]);
      if (unchained_q[index] === 1'b1) ones++;
      if ($isunknown(unchained_q[index])) unknown++;
    end
    $display("%s: start of %0d flops off the chains, %0d at 1, %0d unknown; %s", NAME, UNCHAINED, ones, unknown,
             $sformatf("lost-descriptor toggle %b meta %b sync %b seen %b prev %b", lost_toggle, lost_meta, lost_sync,
                       lost_seen, lost_prev));
    check(unknown == 0, $sformatf("%s: %0d flops off the chains start unknown", NAME, unknown));
  endtask

  // CHECKS
  task automatic report(int patterns, int events);
    int both;
    for (int chain = 0; chain < CHAINS; chain++) begin
      both = 0;
      for (int position = 0; position < length[chain]; position++) begin
        if (loaded_zero[chain][position] && loaded_one[chain][position]) both++;
      end
      $display("%s: chain %0d of %0d flops, %0d loaded as 0 and as 1, %s", NAME, chain, length[chain], both,
               $sformatf("%0d load errors, %0d unload errors, %0d unknown bits out", load_errors[chain],
                         unload_errors[chain], unknown_out[chain]));
      check(both == length[chain], $sformatf("%s: chain %0d has %0d flops not loaded both ways", NAME, chain,
                                             length[chain] - both));
      check(load_errors[chain] == 0, $sformatf("%s: chain %0d has %0d flops that missed their loaded bit", NAME,
                                               chain, load_errors[chain]));
      check(unload_errors[chain] == 0, $sformatf("%s: chain %0d unloads %0d bits other than its flops captured",
                                                 NAME, chain, unload_errors[chain]));
      check(unknown_out[chain] == 0, $sformatf("%s: chain %0d unloads %0d unknown bits", NAME, chain,
                                               unknown_out[chain]));
    end
    $display("%s: QUEUE_OVERFLOWS changed in %0d of %0d captures, cleared in %0d (%0d event patterns), %s", NAME,
             counter_changed, patterns, counter_cleared, events,
             $sformatf("count input high in %0d", counter_counted));
    check(counter_changed > 0, $sformatf("%s: no capture changed QUEUE_OVERFLOWS", NAME));
    check(counter_cleared >= events, $sformatf("%s: %0d captures cleared QUEUE_OVERFLOWS for %0d event patterns",
                                               NAME, counter_cleared, events));
    if (lost_clock_edges == 0) begin
      $display("%s: QUEUE_OVERFLOWS lost-descriptor logic idle, its toggle never clocked", NAME);
    end else begin
      $display("%s: QUEUE_OVERFLOWS lost-descriptor event pending (seen != prev) in %0d captures, %s", NAME,
               lost_pending, $sformatf("%0d of %0d event patterns, passed to the counter in %0d; %s",
                                       lost_pending_held, events, lost_passed,
                                       $sformatf("toggle clocked %0d times", lost_clock_edges)));
      check(lost_pending_held == events,
            $sformatf("%s: the lost-descriptor event is pending at %0d of %0d event captures", NAME,
                      lost_pending_held, events));
    end
  endtask

  initial begin
    int drawn;
    int events;
    int seed;
    string path;
    int file;
    if (!$value$plusargs("patterns=%d", drawn) || drawn < 2 || drawn % 2 != 0) begin
      $fatal(1, "%s: no +patterns=N, even and 2 or more", NAME);
    end
    if (!$value$plusargs("event_patterns=%d", events) || events < 1) begin
      $fatal(1, "%s: no +event_patterns=N of 1 or more", NAME);
    end
    if (!$value$plusargs("pattern_seed=%d", seed)) $fatal(1, "%s: no +pattern_seed=N", NAME);
    pattern_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    memory_ones = $test$plusargs("start_ones");
    if (!memory_ones && !$value$plusargs("start_seed=%d", seed)) $fatal(1, "%s: no +start_ones or +start_seed=N", NAME);
    memory_state = 64'hD1B5_4A32_D192_ED03 ^ 64'(seed);
    if (!$value$plusargs("capture_out=%s", path)) $fatal(1, "%s: no +capture_out=FILE", NAME);
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "%s: cannot write %s", NAME, path);
    read_lengths();
    for (int chain = 0; chain < CHAINS; chain++) begin
      loaded_zero[chain] = '0;
      loaded_one[chain] = '0;
      load_errors[chain] = 0;
      unload_errors[chain] = 0;
      unknown_out[chain] = 0;
    end
    fill_memories();
    #1;
    write_starts(file);
    run(drawn, events, file);
    report(drawn + events, events);
    $fclose(file);
    $display("%s: %0d patterns (%0d drawn, %0d event), %0d shifts a chain", NAME, drawn + events, drawn, events,
             (drawn + events + 1) * longest);
    $display("%s: %0d passed, %0d failed", NAME, passed, failed);
    if (failed != 0) $error("%s failed", NAME);
    $finish;
  end

endmodule
