// Test clock selection, output clock divider and reset synchronizers of the top.
module brx_clkrst (
  input  logic core_clk,
  input  logic smp_clk_in,
  input  logic spi_sclk_in,
  input  logic core_rst_n_in,
  input  logic smp_rst_n_in,
  input  logic spi_cs_n_in,
  input  logic test_mode,

  // CLOCKS
  output logic smp_clk,
  output logic spi_clk,
  output logic out_div_clk,
  output logic out_phase,       // core_clk: high when the next edge is not an out_div_clk edge

  // RESETS
  output logic core_rst_n,      // core_clk domain and partitions
  output logic out_rst_n,       // out_div_clk domain
  output logic smp_rst_n,       // smp_clk domain
  output logic spi_core_rst_n,  // spi_clk copy of core_rst_n, for the holding register
  output logic spi_core_ready,  // spi_clk: the same synchronizer's output as data
  output logic spi_cs_rst_n,    // spi_clk bit counter and shift register

  // RESET STATE ACROSS DOMAINS
  output logic smp_alive,       // core_clk: the sample domain has left reset
  output logic core_alive       // smp_clk: the core domain has left reset
);

  logic core_rst_sync;
  logic out_rst_sync;
  logic smp_rst_sync;
  logic spi_rst_sync;
  logic divider;
  logic divider_buf;

  // TEST CLOCK MUXES
  brx_clk_mux u_smp_clk_mux (
    .clk0    (smp_clk_in),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (smp_clk)
  );

  brx_clk_mux u_spi_clk_mux (
    .clk0    (spi_sclk_in),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (spi_clk)
  );

  // OUTPUT CLOCK DIVIDER
  // The divider is held by the core reset, so out_clk stays low while the
  // core is in reset and starts with a known phase after its release.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  // The generated clock is defined on this buffer's output pin, because one on
  // the divider register's own output stops the clock tree builder.
  (* keep *)
  sg13g2_buf_2 u_div_buf (
    .A (divider),
    .X (divider_buf)
  );

  assign out_phase = divider;

  brx_clk_mux u_out_clk_mux (
    .clk0    (divider_buf),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (out_div_clk)
  );

  // RESET SYNCHRONIZERS
  brx_sync u_core_rst_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n_in),
    .d     (1'b1),
    .q     (core_rst_sync)
  );

  brx_sync u_out_rst_sync (
    .clk   (out_div_clk),
    .rst_n (core_rst_n_in),
    .d     (1'b1),
    .q     (out_rst_sync)
  );

  brx_sync u_smp_rst_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n_in),
    .d     (1'b1),
    .q     (smp_rst_sync)
  );

  brx_sync u_spi_rst_sync (
    .clk   (spi_clk),
    .rst_n (core_rst_n_in),
    .d     (1'b1),
    .q     (spi_rst_sync)
  );

  // TEST RESET MUXES
  // Test mode hands every reset straight to its pad, so that scan controls
  // each one directly. Each bypass is one mux cell, so that nothing before a
  // reset pin can glitch and the case analysis on test_mode cuts its arc.
  logic spi_cs_clear_n;

  assign spi_cs_clear_n = ~spi_cs_n_in;

  brx_clk_mux u_core_rst_mux (
    .clk0    (core_rst_sync),
    .clk1    (core_rst_n_in),
    .select  (test_mode),
    .clk_out (core_rst_n)
  );

  brx_clk_mux u_out_rst_mux (
    .clk0    (out_rst_sync),
    .clk1    (core_rst_n_in),
    .select  (test_mode),
    .clk_out (out_rst_n)
  );

  brx_clk_mux u_smp_rst_mux (
    .clk0    (smp_rst_sync),
    .clk1    (smp_rst_n_in),
    .select  (test_mode),
    .clk_out (smp_rst_n)
  );

  brx_clk_mux u_spi_rst_mux (
    .clk0    (spi_rst_sync),
    .clk1    (core_rst_n_in),
    .select  (test_mode),
    .clk_out (spi_core_rst_n)
  );

  brx_clk_mux u_spi_cs_rst_mux (
    .clk0    (spi_cs_clear_n),
    .clk1    (core_rst_n_in),
    .select  (test_mode),
    .clk_out (spi_cs_rst_n)
  );

  assign spi_core_ready = spi_rst_sync;

  // RESET STATE ACROSS DOMAINS
  // Each side learns that the other has left reset from the other's own
  // synchronizer output, which falls at once with its pad reset.
  brx_sync u_smp_alive_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (smp_rst_sync),
    .q     (smp_alive)
  );

  brx_sync u_core_alive_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (core_rst_sync),
    .q     (core_alive)
  );

endmodule
