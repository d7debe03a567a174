// Output byte serializer, one byte per out_div_clk cycle, most significant byte first.
module brx_out_tx (
  input  logic        out_div_clk,
  input  logic        out_rst_n,
  input  logic        test_mode,

  // FROM THE OUTPUT FIFO
  input  logic        word_valid,
  input  logic [31:0] word,
  output logic        take_toggle,

  // OUTPUT BUS
  output logic [7:0]  out_data,
  output logic        out_frame
);

  logic        in_segment;
  logic [1:0]  bytes_left;   // bytes of the current word still to send
  logic [2:0]  words_left;   // payload words after the current one
  logic [23:0] rest;
  logic        next_valid;
  logic [31:0] next_word;
  logic        word_end;
  logic        start;
  logic        advance;
  logic        take;

  // A word waits in next_word while the one before it is sent, because the
  // FIFO's memory port may be busy with a whole segment's writes when the
  // serializer asks for the following word. A segment starts only once its
  // first payload word is also at hand.
  assign word_end = bytes_left == 2'd0;
  assign start    = !in_segment && next_valid && (word_valid || (next_word[2:0] == 3'd0));
  assign advance  = in_segment && word_end && (words_left != 3'd0) && next_valid;
  assign take     = word_valid && (!next_valid || start || advance);

  // WORD BUFFER
  logic word_clk;

  always_ff @(posedge out_div_clk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      next_valid <= 1'b0;
    end else if (take) begin
      next_valid <= 1'b1;
    end else if (start || advance) begin
      next_valid <= 1'b0;
    end
  end

  // The gate also opens in reset, since a reset that is low from the start
  // has no falling edge to clear take_toggle.
  brx_clk_gate u_word_gate (
    .clk       (out_div_clk),
    .enable    (take || !out_rst_n),
    .test_mode (test_mode),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      next_word   <= '0;
      take_toggle <= 1'b0;
    end else begin
      next_word   <= word;
      take_toggle <= ~take_toggle;
    end
  end

  // SEGMENT STATE
  // The header's count field tells how many payload words follow it.
  logic rest_shift;
  logic rest_clk;

  assign rest_shift = in_segment && !word_end;

  always_ff @(posedge out_div_clk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      in_segment <= 1'b0;
      bytes_left <= '0;
      words_left <= '0;
    end else if (start || advance) begin
      in_segment <= 1'b1;
      bytes_left <= 2'd3;
      words_left <= start ? next_word[2:0] : words_left - 3'd1;
    end else if (rest_shift) begin
      bytes_left <= bytes_left - 2'd1;
    end else if (in_segment && (words_left == 3'd0)) begin
      in_segment <= 1'b0;
    end
  end

  brx_clk_gate u_rest_gate (
    .clk       (out_div_clk),
    .enable    (start || advance || rest_shift),
    .test_mode (test_mode),
    .gated_clk (rest_clk)
  );

  always_ff @(posedge rest_clk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      rest <= '0;
    end else if (rest_shift) begin
      rest <= {rest[15:0], 8'd0};
    end else begin
      rest <= next_word[23:0];
    end
  end

  // OUTPUT REGISTERS
  // The bus gets an idle byte after the last byte of each segment, and while
  // a word is missing, which the word buffer never lets happen.
  always_ff @(posedge out_div_clk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      out_data  <= '0;
      out_frame <= 1'b0;
    end else if (start || advance) begin
      out_data  <= next_word[31:24];
      out_frame <= start;
    end else if (in_segment && !word_end) begin
      out_data  <= rest[23:16];
      out_frame <= 1'b0;
    end else begin
      out_data  <= '0;
      out_frame <= 1'b0;
    end
  end

endmodule
