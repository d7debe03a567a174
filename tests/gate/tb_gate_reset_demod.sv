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
  logic        res_chan;
  logic        res_valid;
  logic        res_last;
  logic [31:0] res_data;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        bist_done;
  logic        bist_fail;
  logic [3:0]  scan_out;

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
    .res_chan    (res_chan),
    .res_ready   (1'b0),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_data    (res_data),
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

  // CONTROL OUTPUTS
  localparam int CONTROLS = 8;
  localparam string CONTROL_NAMES [CONTROLS] = '{"dsc_ready", "dsc_done", "res_chan", "res_valid", "res_last",
                                                 "cfg_ack", "bist_done", "bist_fail"};

  function automatic bit control_known(int index);
    case (index)
      0: return !$isunknown(dsc_ready);
      1: return !$isunknown(dsc_done);
      2: return !$isunknown(res_chan);
      3: return !$isunknown(res_valid);
      4: return !$isunknown(res_last);
      5: return !$isunknown(cfg_ack);
      6: return !$isunknown(bist_done);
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
    $display("tb_gate_reset_demod: data outputs after reset: prm_addr %h res_data %h cfg_rdata %h scan_out %b",
             prm_addr, res_data, cfg_rdata, scan_out);
    $display("tb_gate_reset_demod: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("tb_gate_reset_demod failed");
    $finish;
  end

endmodule
