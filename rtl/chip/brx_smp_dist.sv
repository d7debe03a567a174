// Sample distribution to the partitions, with the core's latest timestamp.
module brx_smp_dist (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            test_mode,
  input  logic            smp_alive,
  input  logic            sample_valid,
  input  logic [28:0]     sample_data,   // channel, I, Q, timestamp bits 5:0
  input  logic [23:0]     sample_base,   // full timestamp of the first sample
  input  logic [7:0][2:0] rate_step,

  // PARTITION PORTS
  output logic [3:0]      smp_valid,
  output logic            smp_chan,
  output logic [9:0]      smp_i,
  output logic [9:0]      smp_q,
  output logic [23:0]     smp_ts,
  output logic [2:0]      smp_step,

  // STATUS
  output logic [23:0]     timestamp,
  output logic            ts_running
);

  logic [2:0] channel;

  assign channel = sample_data[28:26];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      smp_valid <= '0;
    end else if (sample_valid) begin
      smp_valid <= 4'b0001 << channel[2:1];
    end else begin
      smp_valid <= '0;
    end
  end

  logic sample_clk;

  brx_clk_gate u_sample_gate (
    .clk       (core_clk),
    .enable    (sample_valid),
    .test_mode (test_mode),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      smp_chan <= 1'b0;
      smp_i    <= '0;
      smp_q    <= '0;
      smp_step <= '0;
    end else begin
      smp_chan <= channel[0];
      smp_i    <= sample_data[25:16];
      smp_q    <= sample_data[15:6];
      smp_step <= rate_step[channel];
    end
  end

  // TIMESTAMP
  // The first sample after the FIFO restarts brings its full timestamp. Later
  // samples bring the low six bits, at most 32 frames on from the one before,
  // so a smaller value means the upper bits have counted on by one.
  // The timestamp register of the ports is also the TIMESTAMP register.
  logic [5:0]  ts_low;
  logic        ts_carry;
  logic [17:0] ts_high_next;

  assign ts_low       = sample_data[5:0];
  assign ts_carry     = ts_low < smp_ts[5:0];
  assign ts_high_next = smp_ts[23:6] + 18'd1;

  logic ts_clk;

  brx_clk_gate u_ts_gate (
    .clk       (core_clk),
    .enable    (sample_valid || !smp_alive),
    .test_mode (test_mode),
    .gated_clk (ts_clk)
  );

  always_ff @(posedge ts_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      smp_ts     <= '0;
      ts_running <= 1'b0;
    end else if (!smp_alive) begin
      smp_ts     <= '0;
      ts_running <= 1'b0;
    end else if (!ts_running) begin
      smp_ts     <= sample_base;
      ts_running <= 1'b1;
    end else begin
      smp_ts <= {ts_carry ? ts_high_next : smp_ts[23:6], ts_low};
    end
  end

  assign timestamp = smp_ts;

endmodule
