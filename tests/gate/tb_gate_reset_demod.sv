// Four-state reset of the partition: no control output is unknown after the shortest core reset.
module tb_gate_reset_demod;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   passed = 0;
  int   failed = 0;

  // Core clock of 7.692 ns
  always #3.846 clk = ~clk;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // DUT
  logic [1:0]  dsc_ready;
  logic [1:0]  dsc_done;
  logic [7:0]  prm_addr;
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
    .smp_valid   (1'b0),
    .smp_chan    (1'b0),
    .smp_i       (10'd0),
    .smp_q       (10'd0),
    .smp_ts      (24'd0),
    .smp_step    (3'd0),
    .dsc_valid   (1'b0),
    .dsc_chan    (1'b0),
    .dsc_modem   (7'd0),
    .dsc_start   (24'd0),
    .dsc_length  (12'd0),
    .dsc_mod     (2'd0),
    .dsc_profile (2'd0),
    .dsc_tag     (8'd0),
    .dsc_step    (3'd0),
    .dsc_plen    (7'd0),
    .dsc_seed    (15'd0),
    .dsc_late    (1'b0),
    .dsc_ready   (dsc_ready),
    .dsc_done    (dsc_done),
    .dsc_abort   (1'b0),
    .prm_addr    (prm_addr),
    .prm_sym     (2'd0),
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
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (12'd0),
    .cfg_wdata   (32'd0),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .bist_start  (1'b0),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // RESULT PACKER
  // Wired as the top wires it, with the arbiter's take through a register on the packer's reset.
  // It stays RTL beside a netlist.
  logic        res_ready = 1'b0;
  logic        res_ready_q;
  logic        res_valid;
  logic        res_last;
  logic        res_chan;
  logic [31:0] res_data;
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

  // CONTROL OUTPUTS
  // The packer belongs to the top, so its result port is left unwatched.
  localparam int CONTROLS = 10;
  localparam string CONTROL_NAMES [CONTROLS] = '{"dsc_ready", "dsc_done", "pk_bit_valid", "pk_burst_start",
                                                 "pk_burst_abort", "pk_status_req", "pk_status_flagged",
                                                 "cfg_ack", "bist_done", "bist_fail"};

  function automatic bit control_known(int index);
    case (index)
      0: return !$isunknown(dsc_ready);
      1: return !$isunknown(dsc_done);
      2: return !$isunknown(pk_bit_valid);
      3: return !$isunknown(pk_burst_start);
      4: return !$isunknown(pk_burst_abort);
      5: return !$isunknown(pk_status_req);
      6: return !$isunknown(pk_status_flagged);
      7: return !$isunknown(cfg_ack);
      8: return !$isunknown(bist_done);
      default: return !$isunknown(bist_fail);
    endcase
  endfunction

  // RESET AND WATCH
  // Everything starts unknown. The reset is the specification's shortest, and every control output must be known on
  // both phases of every cycle from its release on.
  localparam int WATCH = 256;
  int unknown_cycles [CONTROLS];

  task automatic sample();
    for (int index = 0; index < CONTROLS; index++) begin
      if (!control_known(index)) unknown_cycles[index]++;
    end
  endtask

  initial begin
    unknown_cycles = '{default: 0};
    #200ns;
    rst_n <= 1'b1;
    for (int cycle = 0; cycle < WATCH; cycle++) begin
      @(negedge clk);
      sample();
      @(posedge clk);
      #1ns;
      sample();
    end

    for (int index = 0; index < CONTROLS; index++) begin
      check(unknown_cycles[index] == 0,
            $sformatf("tb_gate_reset_demod: %s unknown on %0d of %0d samples after reset", CONTROL_NAMES[index],
                      unknown_cycles[index], 2 * WATCH));
    end
    $display("tb_gate_reset_demod: data outputs after reset: prm_addr %h pk_bit_data %h pk_tag %h cfg_rdata %h",
             prm_addr, pk_bit_data, pk_tag, cfg_rdata);
    $display("tb_gate_reset_demod: scan_out after reset: %b", scan_out);
    $display("tb_gate_reset_demod: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("tb_gate_reset_demod failed");
    $finish;
  end

endmodule
