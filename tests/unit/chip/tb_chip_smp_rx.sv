// Unit test of the sample capture: timestamp, rate-step gating, frame errors and the descriptor deserializer.
`timescale 1ns/1ps
module tb_chip_smp_rx;

  localparam real SMP_HALF_NS = 6.1035;

  logic            smp_clk = 1'b0;
  logic            smp_rst_n = 1'b1;
  logic [9:0]      smp_i = '0;
  logic [9:0]      smp_q = '0;
  logic            smp_frame = 1'b0;
  logic            smp_desc = 1'b0;
  logic [7:0][2:0] rate_step;
  logic            sample_push;
  logic [28:0]     sample_word;
  logic [23:0]     sample_ts;
  logic            dsc_push;
  logic [57:0]     dsc_word;
  logic            crc_error;
  logic            malformed;
  logic            frame_error;
  int              passed = 0;
  int              failed = 0;

  always #(SMP_HALF_NS) smp_clk = ~smp_clk;

  brx_smp_rx u_smp_rx (
    .smp_clk     (smp_clk),
    .smp_rst_n   (smp_rst_n),
    .test_mode   (1'b0),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_frame   (smp_frame),
    .smp_desc    (smp_desc),
    .rate_step   (rate_step),
    .sample_push (sample_push),
    .sample_word (sample_word),
    .sample_ts   (sample_ts),
    .dsc_push    (dsc_push),
    .dsc_word    (dsc_word),
    .crc_error   (crc_error),
    .malformed   (malformed),
    .frame_error (frame_error)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // CRC-6, x^6 + x + 1, zero start, most significant bit first
  function automatic logic [5:0] crc6(input logic [57:0] bits);
    logic [5:0] crc = '0;
    for (int b = 57; b >= 0; b--) begin
      automatic logic feedback = crc[5] ^ bits[b];
      crc = {crc[4:0], 1'b0} ^ (feedback ? 6'b000011 : 6'b000000);
    end
    return crc;
  endfunction

  function automatic logic [57:0] fields(input int channel, input int length, input int modulation, input int tag);
    return {3'(channel), 7'd42, 24'hABCDE0 + 24'(tag), 12'(length), 2'(modulation), 2'd1, 8'(tag)};
  endfunction

  // BUS DRIVER
  // The front end numbers its frames from the first pulse it sends. Bus
  // values change half a cycle before the rising edge.
  bit   lane [$];
  bit   frames_on = 1'b0;
  bit   frame_slip = 1'b0;
  int   slot = 0;
  int   frame = -1;

  always @(negedge smp_clk) begin
    smp_frame <= frames_on && (slot == 0);
    if (frames_on && (slot == 0)) frame = frame + 1;
    smp_i <= 10'({frame[6:0], 3'(slot)});
    smp_q <= 10'(~{frame[6:0], 3'(slot)});
    smp_desc <= (lane.size() != 0) ? lane.pop_front() : 1'b0;
    if (frame_slip && (slot == 2)) begin
      slot = 0;
      frame_slip = 1'b0;
    end else begin
      slot = (slot + 1) % 8;
    end
  end

  task automatic idle(input int cycles);
    repeat (cycles) lane.push_back(1'b0);
  endtask

  // The idle run counts the trailing zeros of the descriptor before it.
  int trailing_zeros;

  task automatic send(input logic [57:0] body, input bit corrupt);
    logic [63:0] bits;
    bits = {body, crc6(body) ^ (corrupt ? 6'b000100 : 6'b000000)};
    lane.push_back(1'b1);
    for (int b = 63; b >= 0; b--) lane.push_back(bits[b]);
    trailing_zeros = 0;
    while (trailing_zeros < 64 && !bits[trailing_zeros]) trailing_zeros++;
  endtask

  task automatic drain();
    while (lane.size() != 0) @(posedge smp_clk);
    repeat (4) @(posedge smp_clk);
  endtask

  // MONITOR
  logic [57:0] expected [$];
  int          pushes = 0;
  int          crc_errors = 0;
  int          malformed_count = 0;
  int          frame_errors = 0;
  int          sample_errors = 0;
  int          samples = 0;

  always @(posedge smp_clk) begin
    if (dsc_push) begin
      pushes++;
      if (expected.size() == 0) begin
        check(1'b0, $sformatf("descriptor 0x%015x pushed, none expected", dsc_word));
      end else begin
        automatic logic [57:0] want = expected.pop_front();
        check(dsc_word == want, $sformatf("descriptor 0x%015x pushed, expected 0x%015x", dsc_word, want));
      end
    end
    crc_errors      += crc_error;
    malformed_count += malformed;
    frame_errors    += frame_error;
  end

  // A sample must carry its slot, the bus values of that slot, and the frame
  // number as its timestamp, and come only where the rate step lets it.
  int last_sample_frame = -1;
  int expected_slot = 0;

  always @(posedge smp_clk) begin
    if (sample_push) begin
      automatic logic [2:0]  channel = sample_word[28:26];
      automatic logic [9:0]  i = sample_word[25:16];
      automatic logic [23:0] ts = sample_ts;
      samples++;
      if ((i[2:0] != channel) || (sample_word[15:6] != ~i) || (ts[6:0] != i[9:3])) sample_errors++;
      if (sample_word[5:0] != ts[5:0]) sample_errors++;
      if ((ts & ((24'd1 << rate_step[channel]) - 24'd1)) != 24'd0) sample_errors++;
    end
  end

  int frames_at;
  int count;

  initial begin
    rate_step = '0;
    rate_step[3] = 3'd2;
    rate_step[6] = 3'd5;
    #(1.0);
    smp_rst_n = 1'b0;
    #(200.0);
    @(negedge smp_clk);
    smp_rst_n = 1'b1;

    // Nothing before the first frame pulse
    idle(70);
    send(fields(1, 100, 0, 1), 1'b0);
    drain();
    check(pushes == 0 && samples == 0, "samples and descriptors before the first frame are ignored");

    // The first frame is timestamp zero, and the lane is armed 65 bits later
    frames_on = 1'b1;
    @(posedge smp_clk);
    idle(60);
    send(fields(2, 100, 0, 2), 1'b0);
    drain();
    check(pushes == 0, "a descriptor 60 bits after the first frame is lost");
    idle(65);
    expected.push_back(fields(2, 200, 1, 3));
    send(fields(2, 200, 1, 3), 1'b0);
    drain();
    check(pushes == 1 && expected.size() == 0, "a descriptor after 65 idle bits is taken");

    // Back to back
    expected.push_back(fields(3, 300, 2, 4));
    expected.push_back(fields(4, 1, 0, 5));
    send(fields(3, 300, 2, 4), 1'b0);
    send(fields(4, 1, 0, 5), 1'b0);
    drain();
    check(pushes == 3 && expected.size() == 0, "back-to-back descriptors are both taken");

    // Malformed ones keep the framing
    expected.push_back(fields(5, 7, 0, 8));
    send(fields(5, 0, 0, 6), 1'b0);
    send(fields(5, 9, 3, 7), 1'b0);
    send(fields(5, 7, 0, 8), 1'b0);
    drain();
    check(malformed_count == 2, "length 0 and modulation 3 are counted as malformed");
    check(pushes == 4 && expected.size() == 0, "the descriptor right after malformed ones is taken");

    // A CRC failure loses what follows it until 65 idle bits
    send(fields(6, 10, 0, 9), 1'b1);
    send(fields(6, 11, 0, 10), 1'b0);
    idle(64 - trailing_zeros);
    send(fields(6, 12, 0, 11), 1'b0);
    drain();
    check(crc_errors == 1, "a corrupted descriptor is counted as a CRC error");
    check(pushes == 4, "descriptors after a CRC failure with a gap of 64 are lost");
    idle(65 - trailing_zeros);
    expected.push_back(fields(6, 13, 0, 12));
    send(fields(6, 13, 0, 12), 1'b0);
    drain();
    check(pushes == 5 && expected.size() == 0, "a gap of 65 idle bits finds the framing again");

    // Rate steps: samples only where timestamp mod 2^k is zero
    frames_at = frame;
    count = samples;
    repeat (8 * 64) @(posedge smp_clk);
    check(sample_errors == 0, "every sample carries its slot, its bus values and its frame's timestamp, and passes its rate step");
    check(samples - count >= 6 * 64 + 16 - 8 && samples - count <= 6 * 64 + 16 + 2 + 8, "channels at rate step 0, 2 and 5 give 1, 1/4 and 1/32 of the slots");

    // A frame pulse out of place is counted and restarts the slots
    frame_slip = 1'b1;
    repeat (40) @(posedge smp_clk);
    check(frame_errors == 1, "a frame pulse in slot 3 is a frame error");
    repeat (8 * 8) @(posedge smp_clk);
    check(frame_errors == 1 && sample_errors == 0, "the slots and timestamp follow the new frame start");

    // Reset in mid-descriptor, then framing from the first pulse again
    send(fields(7, 20, 0, 13), 1'b0);
    repeat (30) @(posedge smp_clk);
    @(negedge smp_clk);
    smp_rst_n = 1'b0;
    frames_on = 1'b0;
    frame = -1;
    lane.delete();
    #(200.0);
    @(negedge smp_clk);
    smp_rst_n = 1'b1;
    repeat (20) @(posedge smp_clk);
    frames_on = 1'b1;
    slot = 0;
    count = samples;
    idle(66);
    expected.push_back(fields(7, 21, 1, 14));
    send(fields(7, 21, 1, 14), 1'b0);
    drain();
    check(pushes == 6 && expected.size() == 0, "after a reset in mid-descriptor the framing is found from the first frame");
    check(sample_errors == 0, "the timestamp restarts at zero after a reset");
    check(crc_errors == 1 && malformed_count == 2, "a reset in mid-descriptor counts no error");

    $display("tb_chip_smp_rx: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("tb_chip_smp_rx failed");
    $finish;
  end

endmodule
