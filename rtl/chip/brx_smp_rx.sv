// Sample bus capture, frame timestamp, rate-step gating and descriptor deserializer.
module brx_smp_rx (
  input  logic            smp_clk,
  input  logic            smp_rst_n,
  input  logic            test_mode,
  input  logic [9:0]      smp_i,
  input  logic [9:0]      smp_q,
  input  logic            smp_frame,
  input  logic            smp_desc,
  input  logic [7:0][2:0] rate_step,    // static, from the core registers

  // SAMPLES
  output logic            sample_push,
  output logic [28:0]     sample_word,  // channel, I, Q, timestamp bits 5:0
  output logic [23:0]     sample_ts,

  // DESCRIPTORS
  output logic            dsc_push,
  output logic [57:0]     dsc_word,     // descriptor bits 63:6

  // ERROR EVENTS
  output logic            crc_error,
  output logic            malformed,
  output logic            frame_error
);

  localparam logic [6:0] IDLE_RUN = 7'd65;

  // INPUT CAPTURE
  logic [9:0] cap_i;
  logic [9:0] cap_q;
  logic       cap_frame;
  logic       cap_desc;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      cap_i     <= '0;
      cap_q     <= '0;
      cap_frame <= 1'b0;
      cap_desc  <= 1'b0;
    end else begin
      cap_i     <= smp_i;
      cap_q     <= smp_q;
      cap_frame <= smp_frame;
      cap_desc  <= smp_desc;
    end
  end

  // FRAME TIMING
  // The timestamp starts at zero on the first frame pulse after reset, and
  // every later pulse advances it, in slot 0 or not.
  logic        running;
  logic        live;
  logic [2:0]  slot;
  logic [23:0] timestamp;
  logic [9:0]  sample_i;
  logic [9:0]  sample_q;
  logic        sample_live;

  assign live = running || cap_frame;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      slot        <= '0;
      frame_error <= 1'b0;
    end else begin
      frame_error <= running && cap_frame && (slot != 3'd7);
      if (cap_frame) begin
        slot <= '0;
      end else begin
        slot <= slot + 3'd1;
      end
    end
  end

  // The gate also opens in reset, since a reset that is low from the start
  // has no falling edge to clear running.
  logic frame_clk;

  brx_clk_gate u_frame_gate (
    .clk       (smp_clk),
    .enable    (cap_frame || !smp_rst_n),
    .test_mode (test_mode),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      running   <= 1'b0;
      timestamp <= '0;
    end else begin
      running   <= 1'b1;
      timestamp <= running ? timestamp + 24'd1 : '0;
    end
  end

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      sample_i    <= '0;
      sample_q    <= '0;
      sample_live <= 1'b0;
    end else begin
      sample_i    <= cap_i;
      sample_q    <= cap_q;
      sample_live <= live;
    end
  end

  // RATE STEP GATING
  // The rate steps change only while their channel is idle. They are taken
  // into this domain by a plain register, so that the path from the core's
  // register ends at one flop.
  logic [7:0][2:0] step_copy;
  logic [2:0]      step;
  logic [4:0]      step_mask;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      step_copy <= '0;
    end else begin
      step_copy <= rate_step;
    end
  end

  assign step = step_copy[slot];

  always_comb begin
    case (step)
      3'd0:    step_mask = 5'b00000;
      3'd1:    step_mask = 5'b00001;
      3'd2:    step_mask = 5'b00011;
      3'd3:    step_mask = 5'b00111;
      3'd4:    step_mask = 5'b01111;
      default: step_mask = 5'b11111;
    endcase
  end

  assign sample_push = sample_live && ((timestamp[4:0] & step_mask) == 5'd0);
  assign sample_word = {slot, sample_i, sample_q, timestamp[5:0]};
  assign sample_ts   = timestamp;

  // DESCRIPTOR DESERIALIZER
  // A start bit is taken only after 65 idle bits, counted from the first frame
  // pulse. A good or malformed descriptor leaves the lane armed, a CRC failure
  // starts the hunt for 65 idle bits again.
  logic [6:0]  idle_run;
  logic        receiving;
  logic [5:0]  bit_index;
  logic [5:0]  crc;
  logic [5:0]  crc_next;
  logic [57:0] shift;
  logic        last_bit;
  logic        bad_fields;

  assign crc_next   = {crc[4:0], 1'b0} ^ ({6{crc[5] ^ cap_desc}} & 6'b000011);
  assign last_bit   = receiving && (bit_index == 6'd63);
  assign bad_fields = (shift[23:12] == 12'd0) || (shift[11:10] == 2'd3);

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      idle_run  <= '0;
      receiving <= 1'b0;
      bit_index <= '0;
      crc       <= '0;
    end else if (!receiving) begin
      bit_index <= '0;
      crc       <= '0;
      if (!live) begin
        idle_run <= '0;
      end else if (!cap_desc) begin
        idle_run <= (idle_run == IDLE_RUN) ? IDLE_RUN : idle_run + 7'd1;
      end else if (idle_run == IDLE_RUN) begin
        receiving <= 1'b1;
      end else begin
        idle_run <= '0;
      end
    end else begin
      crc       <= crc_next;
      bit_index <= bit_index + 6'd1;
      if (last_bit) begin
        receiving <= 1'b0;
        if (crc_next != 6'd0) begin
          idle_run <= '0;
        end
      end
    end
  end

  logic shift_clk;

  brx_clk_gate u_shift_gate (
    .clk       (smp_clk),
    .enable    (receiving && (bit_index < 6'd58)),
    .test_mode (test_mode),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      shift <= '0;
    end else begin
      shift <= {shift[56:0], cap_desc};
    end
  end

  // Sent and counted one cycle after the last bit, while shift still holds.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      dsc_push  <= 1'b0;
      crc_error <= 1'b0;
      malformed <= 1'b0;
    end else begin
      dsc_push  <= last_bit && (crc_next == 6'd0) && !bad_fields;
      crc_error <= last_bit && (crc_next != 6'd0);
      malformed <= last_bit && (crc_next == 6'd0) && bad_fields;
    end
  end

  assign dsc_word = shift;

endmodule
