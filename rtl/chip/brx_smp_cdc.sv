// Sample, descriptor and error-event crossings from smp_clk to core_clk.
module brx_smp_cdc (
  // SAMPLE DOMAIN
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        test_mode,
  input  logic        core_alive,
  input  logic        sample_push,
  input  logic [28:0] sample_word,   // channel, I, Q, timestamp bits 5:0
  input  logic [23:0] sample_ts,
  input  logic        dsc_push,
  input  logic [57:0] dsc_word,
  input  logic        crc_error,
  input  logic        malformed,
  input  logic        frame_error,

  // CORE DOMAIN
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        smp_alive,
  output logic        sample_valid,
  output logic [28:0] sample_data,
  output logic [23:0] sample_base,   // timestamp of the first sample since the FIFO restarted
  output logic        dsc_valid,
  output logic [57:0] dsc_data,
  input  logic        dsc_pop,
  output logic        crc_event,
  output logic        malformed_event,
  output logic        frame_event,
  output logic        dsc_lost_event
);

  // The sample FIFO drops a sample only when full, which the core's steady
  // draining at one word a cycle never lets happen.
  logic sample_full;
  logic dsc_full;

  // SAMPLE FIFO
  // A word written in one sample clock is read by the core within four core
  // clocks, and its read pointer is back in the sample domain two or three
  // sample clocks later, about 75 ns in the worst case. Writing every sample
  // clock, the writer therefore sees at most seven words in use, so eight
  // entries never fill.
  brx_async_fifo #(
    .WIDTH     (29),
    .ADDR_BITS (3)
  ) u_sample_fifo (
    .wr_clk        (smp_clk),
    .wr_rst_n      (smp_rst_n),
    .test_mode     (test_mode),
    .wr_peer_alive (core_alive),
    .wr_push       (sample_push),
    .wr_data       (sample_word),
    .wr_full       (sample_full),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_rst_n),
    .rd_peer_alive (smp_alive),
    .rd_valid      (sample_valid),
    .rd_data       (sample_data),
    .rd_pop        (1'b1)
  );

  // TIMESTAMP BASE
  // A sample word carries only the low six bits of its timestamp. Pushes are
  // at most 32 frames apart, since slot 0 pushes in every frame whose
  // timestamp is a multiple of 32, so the core counts on from these bits. The
  // full timestamp of the first word after the FIFO restarts is held here, and
  // the core reads it with that word. Like the FIFO words, it has no reset.
  logic base_loaded;
  logic base_load;
  logic base_clk;

  assign base_load = sample_push && core_alive && !sample_full && !base_loaded;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      base_loaded <= 1'b0;
    end else if (!core_alive) begin
      base_loaded <= 1'b0;
    end else if (base_load) begin
      base_loaded <= 1'b1;
    end
  end

  brx_clk_gate u_base_gate (
    .clk       (smp_clk),
    .enable    (base_load),
    .test_mode (test_mode),
    .gated_clk (base_clk)
  );

  always_ff @(posedge base_clk) begin
    sample_base <= sample_ts;
  end

  // DESCRIPTOR FIFO
  // Descriptors come at most once every 65 sample clocks, so two entries serve.
  brx_async_fifo #(
    .WIDTH     (58),
    .ADDR_BITS (1)
  ) u_dsc_fifo (
    .wr_clk        (smp_clk),
    .wr_rst_n      (smp_rst_n),
    .test_mode     (test_mode),
    .wr_peer_alive (core_alive),
    .wr_push       (dsc_push),
    .wr_data       (dsc_word),
    .wr_full       (dsc_full),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_rst_n),
    .rd_peer_alive (smp_alive),
    .rd_valid      (dsc_valid),
    .rd_data       (dsc_data),
    .rd_pop        (dsc_pop)
  );

  // ERROR EVENTS
  // One toggle per event kind. A toggle can change every sample clock, and
  // each of its levels lasts longer than a core clock, so no change is missed.
  // The fourth marks a descriptor that found the descriptor FIFO full.
  // The toggles keep their level through a sample reset, so a change made
  // before smp_rst_n falls still reaches the core once and the reset makes
  // none. They are cleared only while the core is in reset, as seen through
  // a synchronizer that the core reset clears. core_alive cannot serve here,
  // since the sample reset clears it too.
  logic       dsc_lost;
  logic       core_running;
  logic [3:0] event_toggle;
  logic [3:0] event_sync;
  logic [3:0] event_seen;
  logic [3:0] event_prev;

  assign dsc_lost = dsc_push && dsc_full;

  brx_sync u_core_running_sync (
    .clk   (smp_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_running)
  );

  always_ff @(posedge smp_clk) begin
    if (!core_running) begin
      event_toggle <= '0;
    end else begin
      event_toggle <= event_toggle ^ {dsc_lost, frame_error, malformed, crc_error};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_event_sync
    brx_sync u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (event_toggle[k]),
      .q     (event_sync[k])
    );
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_seen <= '0;
      event_prev <= '0;
    end else begin
      event_seen <= event_sync;
      event_prev <= event_seen;
    end
  end

  assign crc_event       = event_seen[0] != event_prev[0];
  assign malformed_event = event_seen[1] != event_prev[1];
  assign frame_event     = event_seen[2] != event_prev[2];
  assign dsc_lost_event  = event_seen[3] != event_prev[3];

endmodule
