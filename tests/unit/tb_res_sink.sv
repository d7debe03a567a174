// The top's side of the result port: takes words, rebuilds segments per channel and checks the handshake.
module tb_res_sink #(
  parameter int TAKE_DELAY = 3      // longest random wait beyond the shortest take spacing
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        res_ready,
  input  logic        res_valid,
  input  logic        res_last,
  input  logic        res_chan,
  input  logic [31:0] res_data,
  output int          errors,
  output int          segments
);

  import tb_res_pkg::*;

  segment_t queue [$];

  int          wait_cycles;
  int          words [2];
  int          numbers [2];               // the top's segment numbers
  logic [31:0] buffer [2][4];
  logic        held;
  logic        held_last;
  logic        held_chan;
  logic [31:0] held_data;

  initial begin
    errors      = 0;
    segments    = 0;
    res_ready   = 1'b0;
    wait_cycles = 0;
    words       = '{0, 0};
    numbers     = '{0, 0};
    held        = 1'b0;
  end

  // Pins are read and res_ready is driven at the falling edge, away from the partition's registers.
  // After a take the port shows the old word for two more cycles, so the next look is three cycles on.
  always @(negedge clk) begin
    res_ready <= 1'b0;
    if (!rst_n) begin
      wait_cycles <= 0;
      words       <= '{0, 0};
      numbers     <= '{0, 0};
      held        <= 1'b0;
    end else if (wait_cycles != 0) begin
      wait_cycles <= wait_cycles - 1;
    end else begin
      if (held && !(res_valid && res_last == held_last && res_chan == held_chan && res_data == held_data)) begin
        errors <= errors + 1;
        $error("a word left the port before it was taken");
      end
      held <= 1'b0;
      if (res_valid) begin
        if ($urandom_range(TAKE_DELAY, 0) != 0) begin
          held      <= 1'b1;
          held_last <= res_last;
          held_chan <= res_chan;
          held_data <= res_data;
        end else begin
          int c;
          c = int'(res_chan);
          res_ready   <= 1'b1;
          wait_cycles <= 2;
          if (!res_last) begin
            if (words[c] == 4) begin
              errors <= errors + 1;
              $error("channel %0d: a fifth payload word", c);
            end else begin
              buffer[c][words[c]] = res_data;
              words[c] <= words[c] + 1;
            end
          end else if (res_data[2:0] == 3'd0) begin
            words[c] <= 0;
          end else begin
            segment_t s;
            s.kind    = int'(res_data[31:30]);
            s.channel = int'(res_data[29:27]);
            s.tag     = int'(res_data[26:19]);
            s.number  = numbers[c];
            s.count   = int'(res_data[2:0]);
            for (int k = 0; k < 4; k++) s.payload[k] = (k < words[c]) ? buffer[c][k] : 32'd0;
            if (s.count != words[c] || s.count > 4) begin
              errors <= errors + 1;
              $error("channel %0d: segment count %0d against %0d payload words", c, s.count, words[c]);
            end
            if (res_data[18:3] != 16'd0) begin
              errors <= errors + 1;
              $error("channel %0d: the partition set the segment number", c);
            end
            numbers[c] <= (s.kind == 1) ? 0 : numbers[c] + 1;
            if (res_data[27] != res_chan) begin
              errors <= errors + 1;
              $error("header channel bit against res_chan");
            end
            queue.push_back(s);
            segments <= segments + 1;
            words[c] <= 0;
          end
        end
      end
    end
  end

endmodule
