// Output byte serializer, one byte per out_div_clk cycle, most significant byte first.
module brx_out_tx (
  input  logic        out_div_clk,
  input  logic        out_rst_n,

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
  logic        word_end;
  logic        load_header;
  logic        load_payload;

  // The header's count field tells how many payload words follow it.
  assign word_end     = bytes_left == 2'd0;
  assign load_header  = !in_segment && word_valid;
  assign load_payload = in_segment && word_end && (words_left != 3'd0) && word_valid;

  // SEGMENT STATE
  always_ff @(posedge out_div_clk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      in_segment  <= 1'b0;
      bytes_left  <= '0;
      words_left  <= '0;
      rest        <= '0;
      take_toggle <= 1'b0;
    end else if (load_header || load_payload) begin
      in_segment  <= 1'b1;
      bytes_left  <= 2'd3;
      words_left  <= load_header ? word[2:0] : words_left - 3'd1;
      rest        <= word[23:0];
      take_toggle <= ~take_toggle;
    end else if (in_segment && !word_end) begin
      bytes_left <= bytes_left - 2'd1;
      rest       <= {rest[15:0], 8'd0};
    end else if (in_segment && (words_left == 3'd0)) begin
      in_segment <= 1'b0;
    end
  end

  // OUTPUT REGISTERS
  // The bus gets an idle byte after the last byte of each segment, and while
  // a word is missing, which the FIFO's read-ahead never lets happen.
  always_ff @(posedge out_div_clk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      out_data  <= '0;
      out_frame <= 1'b0;
    end else if (load_header || load_payload) begin
      out_data  <= word[31:24];
      out_frame <= load_header;
    end else if (in_segment && !word_end) begin
      out_data  <= rest[23:16];
      out_frame <= 1'b0;
    end else begin
      out_data  <= '0;
      out_frame <= 1'b0;
    end
  end

endmodule
