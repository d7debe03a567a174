// Sample distribution to the partitions, with the core's latest timestamp.
module brx_smp_dist (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            smp_alive,
  input  logic            sample_valid,
  input  logic [46:0]     sample_data,   // channel, I, Q, timestamp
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

  assign channel = sample_data[46:44];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      smp_valid <= '0;
    end else if (sample_valid) begin
      smp_valid <= 4'b0001 << channel[2:1];
    end else begin
      smp_valid <= '0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      smp_chan <= 1'b0;
      smp_i    <= '0;
      smp_q    <= '0;
      smp_step <= '0;
    end else if (sample_valid) begin
      smp_chan <= channel[0];
      smp_i    <= sample_data[43:34];
      smp_q    <= sample_data[33:24];
      smp_step <= rate_step[channel];
    end
  end

  // The timestamp register of the ports is also the TIMESTAMP register.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      smp_ts     <= '0;
      ts_running <= 1'b0;
    end else if (!smp_alive) begin
      smp_ts     <= '0;
      ts_running <= 1'b0;
    end else if (sample_valid) begin
      smp_ts     <= sample_data[23:0];
      ts_running <= 1'b1;
    end
  end

  assign timestamp = smp_ts;

endmodule
