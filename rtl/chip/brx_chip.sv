// Horsforth-BRX chip top: pad ring, sample capture, scheduling, results, registers and four partitions.
module brx_chip (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       smp_rst_n,
  input  logic       smp_clk,
  input  logic [9:0] smp_i,
  input  logic [9:0] smp_q,
  input  logic       smp_frame,
  input  logic       smp_desc,
  output logic       out_clk,
  output logic [7:0] out_data,
  output logic       out_frame,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input  logic       bist_en,
  output logic       bist_done,
  output logic       bist_fail
);

  // PADS
  logic       clk;             // core_clk from its pad
  logic       core_rst_n_p2c;
  logic       smp_rst_n_p2c;
  logic       smp_clk_p2c;
  logic [9:0] smp_i_p2c;
  logic [9:0] smp_q_p2c;
  logic       smp_frame_p2c;
  logic       smp_desc_p2c;
  logic       spi_sclk_p2c;
  logic       spi_cs_n_p2c;
  logic       spi_mosi_p2c;
  logic       test_mode_p2c;
  logic       scan_en_p2c;
  logic [7:0] scan_in_p2c;
  logic       bist_en_p2c;
  logic [7:0] out_data_c2p;
  logic       out_frame_c2p;
  logic       spi_miso_c2p;
  logic [7:0] scan_out_c2p;
  logic       bist_done_c2p;
  logic       bist_fail_c2p;

  // CLOCKS AND RESETS
  logic smp_clk_int;
  logic spi_clk;
  logic out_div_clk;
  logic out_phase;
  logic rst_n;
  logic out_rst_n;
  logic smp_rst_n_int;
  logic spi_core_rst_n;
  logic spi_core_ready;
  logic spi_cs_rst_n;
  logic smp_alive;
  logic core_alive;

  brx_pads u_pads (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .smp_rst_n      (smp_rst_n),
    .smp_clk        (smp_clk),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_frame      (smp_frame),
    .smp_desc       (smp_desc),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .bist_en        (bist_en),
    .out_clk        (out_clk),
    .out_data       (out_data),
    .out_frame      (out_frame),
    .spi_miso       (spi_miso),
    .scan_out       (scan_out),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .core_clk_p2c   (clk),
    .core_rst_n_p2c (core_rst_n_p2c),
    .smp_rst_n_p2c  (smp_rst_n_p2c),
    .smp_clk_p2c    (smp_clk_p2c),
    .smp_i_p2c      (smp_i_p2c),
    .smp_q_p2c      (smp_q_p2c),
    .smp_frame_p2c  (smp_frame_p2c),
    .smp_desc_p2c   (smp_desc_p2c),
    .spi_sclk_p2c   (spi_sclk_p2c),
    .spi_cs_n_p2c   (spi_cs_n_p2c),
    .spi_mosi_p2c   (spi_mosi_p2c),
    .test_mode_p2c  (test_mode_p2c),
    .scan_en_p2c    (scan_en_p2c),
    .scan_in_p2c    (scan_in_p2c),
    .bist_en_p2c    (bist_en_p2c),
    .out_clk_c2p    (out_div_clk),
    .out_data_c2p   (out_data_c2p),
    .out_frame_c2p  (out_frame_c2p),
    .spi_miso_c2p   (spi_miso_c2p),
    .scan_out_c2p   (scan_out_c2p),
    .bist_done_c2p  (bist_done_c2p),
    .bist_fail_c2p  (bist_fail_c2p)
  );

  // CLOCK UNIT
  brx_clkrst u_clkrst (
    .core_clk       (clk),
    .smp_clk_in     (smp_clk_p2c),
    .spi_sclk_in    (spi_sclk_p2c),
    .core_rst_n_in  (core_rst_n_p2c),
    .smp_rst_n_in   (smp_rst_n_p2c),
    .spi_cs_n_in    (spi_cs_n_p2c),
    .test_mode      (test_mode_p2c),
    .smp_clk        (smp_clk_int),
    .spi_clk        (spi_clk),
    .out_div_clk    (out_div_clk),
    .out_phase      (out_phase),
    .core_rst_n     (rst_n),
    .out_rst_n      (out_rst_n),
    .smp_rst_n      (smp_rst_n_int),
    .spi_core_rst_n (spi_core_rst_n),
    .spi_core_ready (spi_core_ready),
    .spi_cs_rst_n   (spi_cs_rst_n),
    .smp_alive      (smp_alive),
    .core_alive     (core_alive)
  );

  // REGISTER SETTINGS
  logic [7:0][2:0] rate_step;
  logic [1:0]      lookup_profile;
  logic [6:0]      lookup_plen;
  logic [14:0]     lookup_seed;

  // SAMPLE CAPTURE
  logic        sample_push;
  logic [28:0] sample_word;
  logic [23:0] sample_ts;
  logic        rx_dsc_push;
  logic [57:0] rx_dsc_word;
  logic        crc_error;
  logic        malformed;
  logic        frame_error;

  brx_smp_rx u_smp_rx (
    .smp_clk     (smp_clk_int),
    .smp_rst_n   (smp_rst_n_int),
    .test_mode   (test_mode_p2c),
    .smp_i       (smp_i_p2c),
    .smp_q       (smp_q_p2c),
    .smp_frame   (smp_frame_p2c),
    .smp_desc    (smp_desc_p2c),
    .rate_step   (rate_step),
    .sample_push (sample_push),
    .sample_word (sample_word),
    .sample_ts   (sample_ts),
    .dsc_push    (rx_dsc_push),
    .dsc_word    (rx_dsc_word),
    .crc_error   (crc_error),
    .malformed   (malformed),
    .frame_error (frame_error)
  );

  // SAMPLE DOMAIN CROSSING
  logic        sample_valid;
  logic [28:0] sample_data;
  logic [23:0] sample_base;
  logic        fifo_dsc_valid;
  logic [57:0] fifo_dsc_data;
  logic        fifo_dsc_pop;
  logic        crc_event;
  logic        malformed_event;
  logic        frame_event;
  logic        dsc_lost_event;

  brx_smp_cdc u_smp_cdc (
    .smp_clk         (smp_clk_int),
    .smp_rst_n       (smp_rst_n_int),
    .test_mode       (test_mode_p2c),
    .core_alive      (core_alive),
    .sample_push     (sample_push),
    .sample_word     (sample_word),
    .sample_ts       (sample_ts),
    .dsc_push        (rx_dsc_push),
    .dsc_word        (rx_dsc_word),
    .crc_error       (crc_error),
    .malformed       (malformed),
    .frame_error     (frame_error),
    .core_clk        (clk),
    .core_rst_n      (rst_n),
    .smp_alive       (smp_alive),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .sample_base     (sample_base),
    .dsc_valid       (fifo_dsc_valid),
    .dsc_data        (fifo_dsc_data),
    .dsc_pop         (fifo_dsc_pop),
    .crc_event       (crc_event),
    .malformed_event (malformed_event),
    .frame_event     (frame_event),
    .dsc_lost_event  (dsc_lost_event)
  );

  // SAMPLE DISTRIBUTION
  logic [3:0]  smp_valid;
  logic        smp_chan;
  logic [9:0]  smp_i_bus;
  logic [9:0]  smp_q_bus;
  logic [23:0] smp_ts;
  logic [2:0]  smp_step;
  logic [23:0] timestamp;
  logic        ts_running;

  brx_smp_dist u_smp_dist (
    .core_clk     (clk),
    .core_rst_n   (rst_n),
    .test_mode    (test_mode_p2c),
    .smp_alive    (smp_alive),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_base  (sample_base),
    .rate_step    (rate_step),
    .smp_valid    (smp_valid),
    .smp_chan     (smp_chan),
    .smp_i        (smp_i_bus),
    .smp_q        (smp_q_bus),
    .smp_ts       (smp_ts),
    .smp_step     (smp_step),
    .timestamp    (timestamp),
    .ts_running   (ts_running)
  );

  // MEMORY BIST PORTS
  logic [2:0]       mem_bist_en;
  logic [2:0]       mem_bist_enable;
  logic [2:0]       mem_bist_write;
  logic [2:0][7:0]  mem_bist_addr;
  logic [2:0][31:0] mem_bist_wdata;
  logic [2:0][31:0] mem_bist_rdata;
  logic             mem_hold;

  // DESCRIPTOR QUEUE
  logic        overflow_event;
  logic        queue_drop_event;
  logic [7:0]  queue_nonempty;
  logic        queue_rd_req;
  logic [2:0]  queue_rd_chan;
  logic        queue_rd_grant;
  logic [63:0] queue_rd_data;
  logic        queue_pop;
  logic [2:0]  queue_pop_chan;

  brx_dsc_queue u_dsc_queue (
    .core_clk    (clk),
    .core_rst_n  (rst_n),
    .test_mode   (test_mode_p2c),
    .flush       (!smp_alive),
    .mem_hold    (mem_hold),
    .in_valid    (fifo_dsc_valid),
    .in_data     (fifo_dsc_data),
    .in_pop      (fifo_dsc_pop),
    .overflow    (overflow_event),
    .nonempty    (queue_nonempty),
    .rd_req      (queue_rd_req),
    .rd_chan     (queue_rd_chan),
    .rd_grant    (queue_rd_grant),
    .rd_data     (queue_rd_data),
    .pop         (queue_pop),
    .pop_chan    (queue_pop_chan),
    .bist_en     (mem_bist_en[1:0]),
    .bist_enable (mem_bist_enable[1:0]),
    .bist_write  (mem_bist_write[1:0]),
    .bist_addr   (mem_bist_addr[1:0]),
    .bist_wdata  (mem_bist_wdata[1:0])
  );

  // A descriptor lost at the crossing FIFO counts as a queue overflow. Both
  // in one cycle count once.
  assign queue_drop_event = overflow_event || dsc_lost_event;

  assign mem_bist_rdata[0] = queue_rd_data[31:0];
  assign mem_bist_rdata[1] = queue_rd_data[63:32];

  // SCHEDULER
  logic [3:0]      dsc_valid;
  logic            dsc_chan;
  logic [6:0]      dsc_modem;
  logic [23:0]     dsc_start;
  logic [11:0]     dsc_length;
  logic [1:0]      dsc_mod;
  logic [1:0]      dsc_profile;
  logic [7:0]      dsc_tag;
  logic [2:0]      dsc_step;
  logic [6:0]      dsc_plen;
  logic [14:0]     dsc_seed;
  logic            dsc_late;
  logic            dsc_abort;
  logic [3:0][1:0] dsc_ready;
  logic            late_event;

  brx_sched u_sched (
    .core_clk     (clk),
    .core_rst_n   (rst_n),
    .test_mode    (test_mode_p2c),
    .smp_alive    (smp_alive),
    .nonempty     (queue_nonempty),
    .rd_req       (queue_rd_req),
    .rd_chan      (queue_rd_chan),
    .rd_grant     (queue_rd_grant),
    .rd_data      (queue_rd_data[54:0]),
    .pop          (queue_pop),
    .pop_chan     (queue_pop_chan),
    .timestamp    (timestamp),
    .rate_step    (rate_step),
    .profile      (lookup_profile),
    .profile_plen (lookup_plen),
    .profile_seed (lookup_seed),
    .dsc_ready    (dsc_ready),
    .dsc_valid    (dsc_valid),
    .dsc_chan     (dsc_chan),
    .dsc_modem    (dsc_modem),
    .dsc_start    (dsc_start),
    .dsc_length   (dsc_length),
    .dsc_mod      (dsc_mod),
    .dsc_profile  (dsc_profile),
    .dsc_tag      (dsc_tag),
    .dsc_step     (dsc_step),
    .dsc_plen     (dsc_plen),
    .dsc_seed     (dsc_seed),
    .dsc_late     (dsc_late),
    .dsc_abort    (dsc_abort),
    .late_event   (late_event)
  );

  // RESULTS
  logic [3:0]       res_ready;
  logic [3:0]       res_valid;
  logic [3:0]       res_last;
  logic [3:0]       res_chan;
  logic [3:0][31:0] res_data;
  logic [7:0]       slot_room;
  logic             write_turn;
  logic             word_valid;
  logic             word_last;
  logic [2:0]       word_chan;
  logic [31:0]      word;
  logic             burst_event;
  logic [2:0]       burst_chan;

  brx_res_arb u_res_arb (
    .core_clk    (clk),
    .core_rst_n  (rst_n),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_chan    (res_chan),
    .res_data    (res_data),
    .res_ready   (res_ready),
    .mem_hold    (mem_hold),
    .room        (slot_room),
    .write_turn  (write_turn),
    .word_valid  (word_valid),
    .word_last   (word_last),
    .word_chan   (word_chan),
    .word        (word),
    .burst_event (burst_event),
    .burst_chan  (burst_chan)
  );

  logic        out_word_valid;
  logic [31:0] out_word;
  logic        take_toggle;

  brx_out_fifo u_out_fifo (
    .core_clk    (clk),
    .core_rst_n  (rst_n),
    .mem_hold    (mem_hold),
    .out_phase   (out_phase),
    .write_turn  (write_turn),
    .word_valid  (word_valid),
    .word_last   (word_last),
    .word_chan   (word_chan),
    .word        (word),
    .room        (slot_room),
    .out_valid   (out_word_valid),
    .out_word    (out_word),
    .take_toggle (take_toggle),
    .bist_en     (mem_bist_en[2]),
    .bist_enable (mem_bist_enable[2]),
    .bist_write  (mem_bist_write[2]),
    .bist_addr   (mem_bist_addr[2]),
    .bist_wdata  (mem_bist_wdata[2])
  );

  assign mem_bist_rdata[2] = out_word;

  // The output bus is launched on out_div_clk, which also leaves as out_clk.
  brx_out_tx u_out_tx (
    .out_div_clk (out_div_clk),
    .out_rst_n   (out_rst_n),
    .test_mode   (test_mode_p2c),
    .word_valid  (out_word_valid),
    .word        (out_word),
    .take_toggle (take_toggle),
    .out_data    (out_data_c2p),
    .out_frame   (out_frame_c2p)
  );

  // REGISTER PORT
  logic [47:0] hold_word;
  logic        hold_toggle;
  logic [31:0] read_data;
  logic        read_toggle;

  brx_spi u_spi (
    .spi_clk        (spi_clk),
    .test_mode      (test_mode_p2c),
    .spi_cs_rst_n   (spi_cs_rst_n),
    .spi_core_rst_n (spi_core_rst_n),
    .spi_core_ready (spi_core_ready),
    .spi_mosi       (spi_mosi_p2c),
    .spi_miso       (spi_miso_c2p),
    .hold_word      (hold_word),
    .hold_toggle    (hold_toggle),
    .read_data      (read_data),
    .read_toggle    (read_toggle)
  );

  logic [3:0]       cfg_req;
  logic             cfg_we;
  logic [11:0]      cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0][7:0]  prm_addr;
  logic [3:0][1:0]  prm_sym;

  brx_regs u_regs (
    .core_clk        (clk),
    .core_rst_n      (rst_n),
    .test_mode       (test_mode_p2c),
    .hold_word       (hold_word),
    .hold_toggle     (hold_toggle),
    .read_data       (read_data),
    .read_toggle     (read_toggle),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .prm_addr        (prm_addr),
    .prm_sym         (prm_sym),
    .bist_done       (bist_done_c2p),
    .bist_fail       (bist_fail_c2p),
    .smp_alive       (smp_alive),
    .ts_running      (ts_running),
    .timestamp       (timestamp),
    .crc_event       (crc_event),
    .malformed_event (malformed_event),
    .overflow_event  (queue_drop_event),
    .late_event      (late_event),
    .frame_event     (frame_event),
    .burst_event     (burst_event),
    .burst_chan      (burst_chan),
    .rate_step       (rate_step),
    .lookup_profile  (lookup_profile),
    .lookup_plen     (lookup_plen),
    .lookup_seed     (lookup_seed)
  );

  // MEMORY BIST
  logic       bist_start;
  logic [3:0] part_bist_done;
  logic [3:0] part_bist_fail;

  brx_chip_bist u_bist (
    .core_clk    (clk),
    .core_rst_n  (rst_n),
    .bist_en_in  (bist_en_p2c),
    .mem_bist_en (mem_bist_en),
    .mem_enable  (mem_bist_enable),
    .mem_write   (mem_bist_write),
    .mem_addr    (mem_bist_addr),
    .mem_wdata   (mem_bist_wdata),
    .mem_rdata   (mem_bist_rdata),
    .mem_hold    (mem_hold),
    .bist_start  (bist_start),
    .part_done   (part_bist_done),
    .part_fail   (part_bist_fail),
    .bist_done   (bist_done_c2p),
    .bist_fail   (bist_fail_c2p)
  );

  // SCAN CHAINS
  // Chip chain j runs through chains 2(j%2) and 2(j%2)+1 of partition j/2.
  // The top's own flops join the chains in layout.
  logic [3:0][3:0] part_scan_in;
  logic [3:0][3:0] part_scan_out;

  for (genvar n = 0; n < 4; n++) begin : g_scan
    assign part_scan_in[n][0]   = scan_in_p2c[2*n];
    assign part_scan_in[n][1]   = part_scan_out[n][0];
    assign part_scan_in[n][2]   = scan_in_p2c[2*n+1];
    assign part_scan_in[n][3]   = part_scan_out[n][2];
    assign scan_out_c2p[2*n]   = part_scan_out[n][1];
    assign scan_out_c2p[2*n+1] = part_scan_out[n][3];
  end

  // PARTITIONS
  // Completion pulses are not needed here: the arbiter counts status segments
  // as they leave.
  logic [3:0][1:0] unused_dsc_done;

  // RESULT PACKERS
  // Each partition's packer stands here beside it. The arbiter's take reaches it through a
  // register, as it reached the packer inside the partition.
  logic [3:0]            pk_bit_valid;
  logic [3:0]            pk_bit_chan;
  logic [3:0][5:0]       pk_bit_data;
  logic [3:0][2:0]       pk_bit_count;
  logic [3:0]            pk_bit_last;
  logic [3:0][23:0]      pk_bit_err2;
  logic [3:0][1:0]       pk_bit_stall;
  logic [3:0][1:0]       pk_burst_start;
  logic [3:0]            pk_burst_abort;
  logic [3:0][1:0][7:0]  pk_tag;
  logic [3:0][1:0]       pk_status_req;
  logic [3:0][1:0]       pk_status_flagged;
  logic [3:0][1:0][31:0] pk_status_word0;
  logic [3:0][1:0][31:0] pk_status_word1;
  logic [3:0][1:0][31:0] pk_status_word2;
  logic [3:0][1:0]       pk_status_sent;
  logic [3:0]            pk_busy;
  logic [3:0]            res_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_ready_q <= '0;
    end else begin
      res_ready_q <= res_ready;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_pack
    logic [7:0]  tag [2];
    logic [31:0] status_word0 [2];
    logic [31:0] status_word1 [2];
    logic [31:0] status_word2 [2];

    always_comb begin
      for (int c = 0; c < 2; c++) begin
        tag[c]          = pk_tag[p][c];
        status_word0[c] = pk_status_word0[p][c];
        status_word1[c] = pk_status_word1[p][c];
        status_word2[c] = pk_status_word2[p][c];
      end
    end

    brx_pack u_pack (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode_p2c),
      .bit_valid      (pk_bit_valid[p]),
      .bit_chan       (pk_bit_chan[p]),
      .bit_data       (pk_bit_data[p]),
      .bit_count      (pk_bit_count[p]),
      .bit_last       (pk_bit_last[p]),
      .bit_err2       (pk_bit_err2[p]),
      .bit_stall      (pk_bit_stall[p]),
      .burst_start    (pk_burst_start[p]),
      .burst_abort    (pk_burst_abort[p]),
      .tag            (tag),
      .status_req     (pk_status_req[p]),
      .status_flagged (pk_status_flagged[p]),
      .status_word0   (status_word0),
      .status_word1   (status_word1),
      .status_word2   (status_word2),
      .status_sent    (pk_status_sent[p]),
      .busy           (pk_busy[p]),
      .res_ready      (res_ready_q[p]),
      .res_valid      (res_valid[p]),
      .res_last       (res_last[p]),
      .res_chan       (res_chan[p]),
      .res_data       (res_data[p])
    );
  end

  brx_demod u_demod0 (
    .core_clk    (clk),
    .core_rst_n  (rst_n),
    .test_mode   (test_mode_p2c),
    .scan_en     (scan_en_p2c),
    .scan_in     (part_scan_in[0]),
    .scan_out    (part_scan_out[0]),
    .smp_valid   (smp_valid[0]),
    .smp_chan    (smp_chan),
    .smp_i       (smp_i_bus),
    .smp_q       (smp_q_bus),
    .smp_ts      (smp_ts),
    .smp_step    (smp_step),
    .dsc_valid   (dsc_valid[0]),
    .dsc_chan    (dsc_chan),
    .dsc_modem   (dsc_modem),
    .dsc_start   (dsc_start),
    .dsc_length  (dsc_length),
    .dsc_mod     (dsc_mod),
    .dsc_profile (dsc_profile),
    .dsc_tag     (dsc_tag),
    .dsc_step    (dsc_step),
    .dsc_plen    (dsc_plen),
    .dsc_seed    (dsc_seed),
    .dsc_late    (dsc_late),
    .dsc_ready   (dsc_ready[0]),
    .dsc_done    (unused_dsc_done[0]),
    .dsc_abort   (dsc_abort),
    .prm_addr    (prm_addr[0]),
    .prm_sym     (prm_sym[0]),
    .pk_bit_valid      (pk_bit_valid[0]),
    .pk_bit_chan       (pk_bit_chan[0]),
    .pk_bit_data       (pk_bit_data[0]),
    .pk_bit_count      (pk_bit_count[0]),
    .pk_bit_last       (pk_bit_last[0]),
    .pk_bit_err2       (pk_bit_err2[0]),
    .pk_bit_stall      (pk_bit_stall[0]),
    .pk_burst_start    (pk_burst_start[0]),
    .pk_burst_abort    (pk_burst_abort[0]),
    .pk_tag            (pk_tag[0]),
    .pk_status_req     (pk_status_req[0]),
    .pk_status_flagged (pk_status_flagged[0]),
    .pk_status_word0   (pk_status_word0[0]),
    .pk_status_word1   (pk_status_word1[0]),
    .pk_status_word2   (pk_status_word2[0]),
    .pk_status_sent    (pk_status_sent[0]),
    .pk_busy           (pk_busy[0]),
    .cfg_req     (cfg_req[0]),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .bist_start  (bist_start),
    .bist_done   (part_bist_done[0]),
    .bist_fail   (part_bist_fail[0])
  );

  brx_demod u_demod1 (
    .core_clk    (clk),
    .core_rst_n  (rst_n),
    .test_mode   (test_mode_p2c),
    .scan_en     (scan_en_p2c),
    .scan_in     (part_scan_in[1]),
    .scan_out    (part_scan_out[1]),
    .smp_valid   (smp_valid[1]),
    .smp_chan    (smp_chan),
    .smp_i       (smp_i_bus),
    .smp_q       (smp_q_bus),
    .smp_ts      (smp_ts),
    .smp_step    (smp_step),
    .dsc_valid   (dsc_valid[1]),
    .dsc_chan    (dsc_chan),
    .dsc_modem   (dsc_modem),
    .dsc_start   (dsc_start),
    .dsc_length  (dsc_length),
    .dsc_mod     (dsc_mod),
    .dsc_profile (dsc_profile),
    .dsc_tag     (dsc_tag),
    .dsc_step    (dsc_step),
    .dsc_plen    (dsc_plen),
    .dsc_seed    (dsc_seed),
    .dsc_late    (dsc_late),
    .dsc_ready   (dsc_ready[1]),
    .dsc_done    (unused_dsc_done[1]),
    .dsc_abort   (dsc_abort),
    .prm_addr    (prm_addr[1]),
    .prm_sym     (prm_sym[1]),
    .pk_bit_valid      (pk_bit_valid[1]),
    .pk_bit_chan       (pk_bit_chan[1]),
    .pk_bit_data       (pk_bit_data[1]),
    .pk_bit_count      (pk_bit_count[1]),
    .pk_bit_last       (pk_bit_last[1]),
    .pk_bit_err2       (pk_bit_err2[1]),
    .pk_bit_stall      (pk_bit_stall[1]),
    .pk_burst_start    (pk_burst_start[1]),
    .pk_burst_abort    (pk_burst_abort[1]),
    .pk_tag            (pk_tag[1]),
    .pk_status_req     (pk_status_req[1]),
    .pk_status_flagged (pk_status_flagged[1]),
    .pk_status_word0   (pk_status_word0[1]),
    .pk_status_word1   (pk_status_word1[1]),
    .pk_status_word2   (pk_status_word2[1]),
    .pk_status_sent    (pk_status_sent[1]),
    .pk_busy           (pk_busy[1]),
    .cfg_req     (cfg_req[1]),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .bist_start  (bist_start),
    .bist_done   (part_bist_done[1]),
    .bist_fail   (part_bist_fail[1])
  );

  brx_demod u_demod2 (
    .core_clk    (clk),
    .core_rst_n  (rst_n),
    .test_mode   (test_mode_p2c),
    .scan_en     (scan_en_p2c),
    .scan_in     (part_scan_in[2]),
    .scan_out    (part_scan_out[2]),
    .smp_valid   (smp_valid[2]),
    .smp_chan    (smp_chan),
    .smp_i       (smp_i_bus),
    .smp_q       (smp_q_bus),
    .smp_ts      (smp_ts),
    .smp_step    (smp_step),
    .dsc_valid   (dsc_valid[2]),
    .dsc_chan    (dsc_chan),
    .dsc_modem   (dsc_modem),
    .dsc_start   (dsc_start),
    .dsc_length  (dsc_length),
    .dsc_mod     (dsc_mod),
    .dsc_profile (dsc_profile),
    .dsc_tag     (dsc_tag),
    .dsc_step    (dsc_step),
    .dsc_plen    (dsc_plen),
    .dsc_seed    (dsc_seed),
    .dsc_late    (dsc_late),
    .dsc_ready   (dsc_ready[2]),
    .dsc_done    (unused_dsc_done[2]),
    .dsc_abort   (dsc_abort),
    .prm_addr    (prm_addr[2]),
    .prm_sym     (prm_sym[2]),
    .pk_bit_valid      (pk_bit_valid[2]),
    .pk_bit_chan       (pk_bit_chan[2]),
    .pk_bit_data       (pk_bit_data[2]),
    .pk_bit_count      (pk_bit_count[2]),
    .pk_bit_last       (pk_bit_last[2]),
    .pk_bit_err2       (pk_bit_err2[2]),
    .pk_bit_stall      (pk_bit_stall[2]),
    .pk_burst_start    (pk_burst_start[2]),
    .pk_burst_abort    (pk_burst_abort[2]),
    .pk_tag            (pk_tag[2]),
    .pk_status_req     (pk_status_req[2]),
    .pk_status_flagged (pk_status_flagged[2]),
    .pk_status_word0   (pk_status_word0[2]),
    .pk_status_word1   (pk_status_word1[2]),
    .pk_status_word2   (pk_status_word2[2]),
    .pk_status_sent    (pk_status_sent[2]),
    .pk_busy           (pk_busy[2]),
    .cfg_req     (cfg_req[2]),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .bist_start  (bist_start),
    .bist_done   (part_bist_done[2]),
    .bist_fail   (part_bist_fail[2])
  );

  brx_demod u_demod3 (
    .core_clk    (clk),
    .core_rst_n  (rst_n),
    .test_mode   (test_mode_p2c),
    .scan_en     (scan_en_p2c),
    .scan_in     (part_scan_in[3]),
    .scan_out    (part_scan_out[3]),
    .smp_valid   (smp_valid[3]),
    .smp_chan    (smp_chan),
    .smp_i       (smp_i_bus),
    .smp_q       (smp_q_bus),
    .smp_ts      (smp_ts),
    .smp_step    (smp_step),
    .dsc_valid   (dsc_valid[3]),
    .dsc_chan    (dsc_chan),
    .dsc_modem   (dsc_modem),
    .dsc_start   (dsc_start),
    .dsc_length  (dsc_length),
    .dsc_mod     (dsc_mod),
    .dsc_profile (dsc_profile),
    .dsc_tag     (dsc_tag),
    .dsc_step    (dsc_step),
    .dsc_plen    (dsc_plen),
    .dsc_seed    (dsc_seed),
    .dsc_late    (dsc_late),
    .dsc_ready   (dsc_ready[3]),
    .dsc_done    (unused_dsc_done[3]),
    .dsc_abort   (dsc_abort),
    .prm_addr    (prm_addr[3]),
    .prm_sym     (prm_sym[3]),
    .pk_bit_valid      (pk_bit_valid[3]),
    .pk_bit_chan       (pk_bit_chan[3]),
    .pk_bit_data       (pk_bit_data[3]),
    .pk_bit_count      (pk_bit_count[3]),
    .pk_bit_last       (pk_bit_last[3]),
    .pk_bit_err2       (pk_bit_err2[3]),
    .pk_bit_stall      (pk_bit_stall[3]),
    .pk_burst_start    (pk_burst_start[3]),
    .pk_burst_abort    (pk_burst_abort[3]),
    .pk_tag            (pk_tag[3]),
    .pk_status_req     (pk_status_req[3]),
    .pk_status_flagged (pk_status_flagged[3]),
    .pk_status_word0   (pk_status_word0[3]),
    .pk_status_word1   (pk_status_word1[3]),
    .pk_status_word2   (pk_status_word2[3]),
    .pk_status_sent    (pk_status_sent[3]),
    .pk_busy           (pk_busy[3]),
    .cfg_req     (cfg_req[3]),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .bist_start  (bist_start),
    .bist_done   (part_bist_done[3]),
    .bist_fail   (part_bist_fail[3])
  );

endmodule
