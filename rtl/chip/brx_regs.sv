// Top register file, register bus to the partitions and preamble lookup.
module brx_regs (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             test_mode,

  // SPI
  input  logic [47:0]      hold_word,       // spi_clk, stable after hold_toggle flips
  input  logic             hold_toggle,
  output logic [31:0]      read_data,
  output logic             read_toggle,

  // PARTITION REGISTER BUS
  output logic [3:0]       cfg_req,
  output logic             cfg_we,
  output logic [11:0]      cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][31:0] cfg_rdata,

  // PREAMBLE LOOKUP
  input  logic [3:0][7:0]  prm_addr,
  output logic [3:0][1:0]  prm_sym,

  // STATUS AND EVENTS
  input  logic             bist_done,
  input  logic             bist_fail,
  input  logic             smp_alive,
  input  logic             ts_running,
  input  logic [23:0]      timestamp,
  input  logic             crc_event,
  input  logic             malformed_event,
  input  logic             overflow_event,
  input  logic             late_event,
  input  logic             frame_event,
  input  logic             burst_event,
  input  logic [2:0]       burst_chan,

  // SETTINGS
  output logic [7:0][2:0]  rate_step,
  input  logic [1:0]       lookup_profile,
  output logic [6:0]       lookup_plen,     // of lookup_profile
  output logic [14:0]      lookup_seed
);

  localparam logic [31:0] ID = 32'h42525801;

  // REQUEST FROM SPI
  // The holding register is read only after its toggle has passed the
  // synchronizer, and it stays unchanged for a whole transaction after that.
  logic        toggle_sync;
  logic        toggle_prev;
  logic        request;
  logic        cmd_valid;
  logic        cmd_we;
  logic [14:0] cmd_addr;
  logic [31:0] cmd_wdata;

  brx_sync u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (hold_toggle),
    .q     (toggle_sync)
  );

  assign request   = toggle_sync != toggle_prev;
  assign cmd_wdata = hold_word[31:0];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_prev <= 1'b0;
      cmd_valid   <= 1'b0;
    end else begin
      toggle_prev <= toggle_sync;
      cmd_valid   <= request;
    end
  end

  logic cmd_clk;

  brx_clk_gate u_cmd_gate (
    .clk       (core_clk),
    .enable    (request),
    .test_mode (test_mode),
    .gated_clk (cmd_clk)
  );

  always_ff @(posedge cmd_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cmd_we   <= 1'b0;
      cmd_addr <= '0;
    end else begin
      cmd_we   <= hold_word[47];
      cmd_addr <= hold_word[46:32];
    end
  end

  // RESET OF THE GATED BANKS
  // Banks that can be read before their first load also clock in reset, since
  // a reset that is low from the start has no falling edge to apply it.
  logic in_reset;

  assign in_reset = !core_rst_n;

  // ADDRESS DECODE
  logic       top_access;
  logic       part_access;
  logic [1:0] part;
  logic       top_write;
  logic [5:0] reg_addr;

  assign top_access  = cmd_valid && (cmd_addr[14:6] == 9'd0);
  assign part_access = cmd_valid && cmd_addr[14];
  assign part        = cmd_addr[13:12];
  assign top_write   = top_access && cmd_we;
  assign reg_addr    = cmd_addr[5:0];

  // EVENT COUNTERS
  // A write clears a counter, and an event in the same cycle is kept as one.
  // Each counter has its own clock gate, open only when it changes or in reset.
  logic [4:0]       count_event;
  logic [4:0][15:0] count;

  assign count_event = {frame_event, late_event, overflow_event, malformed_event, crc_event};

  for (genvar n = 0; n < 5; n++) begin : g_counter
    logic        clear;
    logic        change;
    logic        count_clk;
    logic [15:0] value;

    assign clear  = top_write && (reg_addr == 6'(n + 3));
    assign change = clear || (count_event[n] && (value != 16'hFFFF));

    brx_clk_gate u_gate (
      .clk       (core_clk),
      .enable    (change || in_reset),
      .test_mode (test_mode),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= {15'd0, count_event[n]};
      end else begin
        value <= value + 16'd1;
      end
    end

    assign count[n] = value;
  end

  // BURST COUNTERS
  logic [7:0][15:0] bursts;

  for (genvar c = 0; c < 8; c++) begin : g_bursts
    logic        hit;
    logic        clear;
    logic        change;
    logic        burst_clk;
    logic [15:0] value;

    assign hit    = burst_event && (burst_chan == 3'(c));
    assign clear  = top_write && (reg_addr == 6'(8'h30 + c));
    assign change = hit || clear;

    brx_clk_gate u_gate (
      .clk       (core_clk),
      .enable    (change || in_reset),
      .test_mode (test_mode),
      .gated_clk (burst_clk)
    );

    always_ff @(posedge burst_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= {15'd0, hit};
      end else begin
        value <= value + 16'd1;
      end
    end

    assign bursts[c] = value;
  end

  // RATE STEPS
  logic [2:0] step_value;

  assign step_value = (cmd_wdata[2:0] > 3'd5) ? 3'd5 : cmd_wdata[2:0];

  for (genvar c = 0; c < 8; c++) begin : g_rate
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        rate_step[c] <= '0;
      end else if (top_write && (reg_addr == 6'(8 + c))) begin
        rate_step[c] <= step_value;
      end
    end
  end

  // PROFILES
  // A profile p takes 0x10 + 8p to 0x15 + 8p, so address bits 5 and 3 give p.
  logic                  profile_access;
  logic [1:0]            profile;
  logic [6:0]            plen_value;
  logic [3:0][3:0][31:0] preamble;

  assign profile_access = top_write && (reg_addr[5] != reg_addr[4]);
  assign profile        = {reg_addr[5], reg_addr[3]};

  always_comb begin
    if (cmd_wdata[6:0] < 7'd32) begin
      plen_value = 7'd32;
    end else if (cmd_wdata[6:0] > 7'd64) begin
      plen_value = 7'd64;
    end else begin
      plen_value = cmd_wdata[6:0];
    end
  end

  logic [3:0][6:0]  profile_plen;
  logic [3:0][14:0] profile_seed;

  for (genvar p = 0; p < 4; p++) begin : g_profile
    logic        write;
    logic        plen_write;
    logic        seed_write;
    logic        seed_clk;
    logic [6:0]  plen;
    logic [14:0] seed;

    assign write      = profile_access && (profile == 2'(p));
    assign plen_write = write && (reg_addr[2:0] == 3'd4);
    assign seed_write = write && (reg_addr[2:0] == 3'd5);

    for (genvar w = 0; w < 4; w++) begin : g_word
      logic        word_write;
      logic        word_clk;
      logic [31:0] word;

      assign word_write = write && (reg_addr[2:0] == 3'(w));

      brx_clk_gate u_gate (
        .clk       (core_clk),
        .enable    (word_write || in_reset),
        .test_mode (test_mode),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          word <= '0;
        end else begin
          word <= cmd_wdata;
        end
      end

      assign preamble[p][w] = word;
    end

    // Seven bits are too few to pay for a clock gate.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        plen <= 7'd64;
      end else if (plen_write) begin
        plen <= plen_value;
      end
    end

    brx_clk_gate u_seed_gate (
      .clk       (core_clk),
      .enable    (seed_write || in_reset),
      .test_mode (test_mode),
      .gated_clk (seed_clk)
    );

    always_ff @(posedge seed_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        seed <= 15'h7FFF;
      end else begin
        seed <= cmd_wdata[14:0];
      end
    end

    assign profile_plen[p] = plen;
    assign profile_seed[p] = seed;
  end

  // The scheduler takes the length and seed of one profile at a time.
  assign lookup_plen = profile_plen[lookup_profile];
  assign lookup_seed = profile_seed[lookup_profile];

  // TOP READ
  logic [31:0] top_rdata;

  always_comb begin
    top_rdata = '0;
    case (reg_addr[5:3])
      3'd0: begin
        case (reg_addr[2:0])
          3'd0:    top_rdata = ID;
          3'd1:    top_rdata = {28'd0, ts_running, smp_alive, bist_fail, bist_done};
          3'd2:    top_rdata = {8'd0, timestamp};
          default: top_rdata = {16'd0, count[reg_addr[2:0] - 3'd3]};
        endcase
      end
      3'd1: begin
        top_rdata = {29'd0, rate_step[reg_addr[2:0]]};
      end
      3'd2, 3'd3, 3'd4, 3'd5: begin
        case (reg_addr[2:0])
          3'd4:    top_rdata = {25'd0, profile_plen[profile]};
          3'd5:    top_rdata = {17'd0, profile_seed[profile]};
          3'd6:    top_rdata = '0;
          3'd7:    top_rdata = '0;
          default: top_rdata = preamble[profile][reg_addr[1:0]];
        endcase
      end
      3'd6: begin
        top_rdata = {16'd0, bursts[reg_addr[2:0]]};
      end
      default: begin
        top_rdata = '0;
      end
    endcase
  end

  // PARTITION ACCESS
  logic       cfg_wait;
  logic [1:0] cfg_part;
  logic       cfg_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_req  <= '0;
      cfg_wait <= 1'b0;
    end else begin
      cfg_req <= '0;
      if (part_access) begin
        cfg_req[part] <= 1'b1;
        cfg_wait      <= 1'b1;
      end else if (cfg_wait && cfg_ack[cfg_part]) begin
        cfg_wait <= 1'b0;
      end
    end
  end

  brx_clk_gate u_cfg_gate (
    .clk       (core_clk),
    .enable    (part_access),
    .test_mode (test_mode),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_we    <= 1'b0;
      cfg_addr  <= '0;
      cfg_wdata <= '0;
      cfg_part  <= '0;
    end else begin
      cfg_we    <= cmd_we;
      cfg_addr  <= cmd_addr[11:0];
      cfg_wdata <= cmd_wdata;
      cfg_part  <= part;
    end
  end

  // READ RESULT
  // Unmapped top addresses read as zero, and their writes are ignored.
  logic unmapped_read;
  logic part_read;
  logic read_load;
  logic read_clk;

  assign unmapped_read = cmd_valid && !cmd_we && !cmd_addr[14] && (cmd_addr[13:6] != 8'd0);
  assign part_read     = cfg_wait && cfg_ack[cfg_part] && !cfg_we;
  assign read_load     = (top_access && !cmd_we) || unmapped_read || part_read;

  brx_clk_gate u_read_gate (
    .clk       (core_clk),
    .enable    (read_load || in_reset),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_data   <= '0;
      read_toggle <= 1'b0;
    end else begin
      read_toggle <= ~read_toggle;
      if (top_access && !cmd_we) begin
        read_data <= top_rdata;
      end else if (unmapped_read) begin
        read_data <= '0;
      end else begin
        read_data <= cfg_rdata[cfg_part];
      end
    end
  end

  // PREAMBLE LOOKUP
  // The partition's address is registered here, the symbol is chosen from the
  // PREAMBLE registers and registered again: two cycles in all.
  for (genvar n = 0; n < 4; n++) begin : g_prm
    logic [7:0]  addr_q;
    logic [31:0] pattern;

    assign pattern = preamble[addr_q[7:6]][addr_q[5:4]];

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        addr_q     <= '0;
        prm_sym[n] <= '0;
      end else begin
        addr_q     <= prm_addr[n];
        prm_sym[n] <= pattern[{~addr_q[3:0], 1'b1} -: 2];
      end
    end
  end

endmodule
