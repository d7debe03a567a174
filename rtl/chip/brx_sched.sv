// Burst scheduler: hands each channel's oldest descriptor to its partition.
module brx_sched (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             test_mode,
  input  logic             smp_alive,

  // QUEUE
  input  logic [7:0]       nonempty,
  output logic             rd_req,
  output logic [2:0]       rd_chan,
  input  logic             rd_grant,
  input  logic [54:0]      rd_data,       // head entry, descriptor bits 60:6
  output logic             pop,
  output logic [2:0]       pop_chan,

  // SETTINGS
  input  logic [23:0]      timestamp,
  input  logic [7:0][2:0]  rate_step,
  output logic [1:0]       profile,       // of the head entry
  input  logic [6:0]       profile_plen,  // of that profile
  input  logic [14:0]      profile_seed,

  // PARTITION PORTS
  input  logic [3:0][1:0]  dsc_ready,
  output logic [3:0]       dsc_valid,
  output logic             dsc_chan,
  output logic [6:0]       dsc_modem,
  output logic [23:0]      dsc_start,
  output logic [11:0]      dsc_length,
  output logic [1:0]       dsc_mod,
  output logic [1:0]       dsc_profile,
  output logic [7:0]       dsc_tag,
  output logic [2:0]       dsc_step,
  output logic [6:0]       dsc_plen,
  output logic [14:0]      dsc_seed,
  output logic             dsc_late,
  output logic             dsc_abort,

  output logic             late_event
);

  typedef enum logic [1:0] {
    PICK,
    REQUEST,
    FETCH,
    SEND
  } state_t;

  state_t     state;
  logic [1:0] wait_count;
  logic [2:0] channel;
  logic [2:0] step;            // the channel's rate step, taken with the channel
  logic [8:0] window;          // 8 x 2^step
  logic [2:0] last_pick;
  logic [7:0] ready;
  logic       alive_prev;

  // READY COPY
  // A send decides on this copy at least six cycles after the previous send,
  // later than the two cycles in which the partition lowers dsc_ready, so the
  // copy never shows a slot that the previous send has taken.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready <= '0;
    end else begin
      ready <= dsc_ready;
    end
  end

  // ROUND-ROBIN PICK
  logic [7:0] eligible;
  logic [2:0] pick;

  // The pick looks at the sample domain's state a cycle late, which only
  // delays it, since the send checks it again.
  assign eligible = (state == PICK) && alive_prev ? nonempty & ready : 8'd0;

  always_comb begin
    pick = last_pick;
    for (int offset = 8; offset >= 1; offset--) begin
      if (eligible[3'(last_pick + 3'(offset))]) begin
        pick = 3'(last_pick + 3'(offset));
      end
    end
  end

  assign rd_req  = state == REQUEST;
  assign rd_chan = channel;

  // LATE CHECK
  // Late when the timestamp is past start - 8 x 2^k, within half the
  // timestamp's range. The check takes the two cycles before the send, on the
  // entry that the queue holds from its arrival on.
  logic [23:0] entry_start;
  logic [23:0] elapsed;       // timestamp - start, a cycle before the send
  logic [23:0] past;
  logic        late;
  logic        late_q;
  logic        send;

  assign entry_start = rd_data[47:24];
  assign past        = elapsed + {15'd0, window};

  // The difference is taken in halves, with the upper half formed for either
  // borrow of the lower, so that it settles within the cycle.
  logic [12:0] elapsed_low;
  logic [11:0] elapsed_high;
  logic [11:0] elapsed_high_borrow;

  assign elapsed_low         = {1'b0, timestamp[11:0]} - {1'b0, entry_start[11:0]};
  assign elapsed_high        = timestamp[23:12] - entry_start[23:12];
  assign elapsed_high_borrow = timestamp[23:12] + ~entry_start[23:12];
  assign late        = (past != 24'd0) && !past[23];
  assign send        = (state == SEND) && smp_alive && ready[channel];
  assign pop         = send;
  assign pop_chan    = channel;

  // SEQUENCE
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state      <= PICK;
      wait_count <= '0;
      channel    <= '0;
      step       <= '0;
      window     <= '0;
      last_pick  <= '0;
    end else if (!smp_alive) begin
      state <= PICK;
    end else begin
      case (state)
        PICK: begin
          wait_count <= '0;
          if (eligible != 8'd0) begin
            state     <= REQUEST;
            channel   <= pick;
            last_pick <= pick;
          end
        end
        REQUEST: begin
          step   <= rate_step[channel];
          window <= 9'd8 << rate_step[channel];
          if (rd_grant) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            state <= SEND;
          end
        end
        SEND: begin
          state <= PICK;
        end
        default: begin
          state <= PICK;
        end
      endcase
    end
  end

  // PARTITION PORT REGISTERS
  // The fields load in every SEND cycle, and only dsc_valid says whether they
  // were sent, which keeps the ready check off the fields' clock gate.
  logic fields_load;
  logic fields_clk;

  assign profile     = rd_data[9:8];
  assign fields_load = state == SEND;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dsc_valid <= '0;
    end else if (send) begin
      dsc_valid <= 4'b0001 << channel[2:1];
    end else begin
      dsc_valid <= '0;
    end
  end

  brx_clk_gate u_fields_gate (
    .clk       (core_clk),
    .enable    (fields_load),
    .test_mode (test_mode),
    .gated_clk (fields_clk)
  );

  always_ff @(posedge fields_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dsc_chan    <= 1'b0;
      dsc_modem   <= '0;
      dsc_start   <= '0;
      dsc_length  <= '0;
      dsc_mod     <= '0;
      dsc_profile <= '0;
      dsc_tag     <= '0;
      dsc_step    <= '0;
      dsc_plen    <= '0;
      dsc_seed    <= '0;
      dsc_late    <= 1'b0;
    end else begin
      dsc_chan    <= channel[0];
      dsc_modem   <= rd_data[54:48];
      dsc_start   <= entry_start;
      dsc_length  <= rd_data[23:12];
      dsc_mod     <= rd_data[11:10];
      dsc_profile <= profile;
      dsc_tag     <= rd_data[7:0];
      dsc_step    <= step;
      dsc_plen    <= profile_plen;
      dsc_seed    <= profile_seed;
      dsc_late    <= late_q;
    end
  end

  // ABORT AND LATE EVENT
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      elapsed    <= '0;
      late_q     <= 1'b0;
      alive_prev <= 1'b0;
      dsc_abort  <= 1'b0;
      late_event <= 1'b0;
    end else begin
      elapsed    <= {elapsed_low[12] ? elapsed_high_borrow : elapsed_high, elapsed_low[11:0]};
      late_q     <= late;
      alive_prev <= smp_alive;
      dsc_abort  <= alive_prev && !smp_alive;
      late_event <= send && late_q;
    end
  end

endmodule
