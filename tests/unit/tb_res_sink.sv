// The top's side of the result port: grants segments and checks their timing and format.
module tb_res_sink #(
  parameter int GRANT_DELAY = 3     // longest random wait before a grant
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_req,
  output logic        res_ready,
  input  logic        res_valid,
  input  logic        res_last,
  input  logic [31:0] res_data,
  output int          errors,
  output int          segments
);

  import tb_res_pkg::*;

  segment_t queue [$];

  logic        waiting;
  int          since_grant;
  int          words;
  int          delay;
  logic [31:0] buffer [5];

  initial begin
    errors    = 0;
    segments  = 0;
    res_ready = 1'b0;
    waiting   = 1'b0;
    delay     = 0;
  end

  // Pins are read and res_ready is driven at the falling edge, away from the partition's registers.
  always @(negedge clk) begin
    res_ready <= 1'b0;
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (!waiting) begin
      if (res_valid) begin
        errors <= errors + 1;
        $error("result word without a grant");
      end
      if (res_req) begin
        if (delay == 0) begin
          res_ready   <= 1'b1;
          waiting     <= 1'b1;
          since_grant <= 1;
          words       <= 0;
          delay       <= $urandom_range(GRANT_DELAY, 0);
        end else begin
          delay <= delay - 1;
        end
      end
    end else begin
      since_grant <= since_grant + 1;
      if (res_valid) begin
        if (words == 0 && (since_grant < 2 || since_grant > 4)) begin
          errors <= errors + 1;
          $error("first word %0d cycles after the grant", since_grant);
        end
        if (words > 4) begin
          errors <= errors + 1;
          $error("segment longer than five words");
        end else begin
          buffer[words] = res_data;
        end
        words <= words + 1;
        if (res_last) begin
          segment_t s;
          s.kind    = int'(buffer[0][31:30]);
          s.channel = int'(buffer[0][29:27]);
          s.tag     = int'(buffer[0][26:19]);
          s.number  = int'(buffer[0][18:3]);
          s.count   = int'(buffer[0][2:0]);
          for (int k = 0; k < 4; k++) s.payload[k] = (k < words) ? buffer[k+1] : 32'd0;
          if (s.count != words || s.count < 1 || s.count > 4) begin
            errors <= errors + 1;
            $error("segment count %0d against %0d payload words", s.count, words);
          end
          queue.push_back(s);
          segments <= segments + 1;
          waiting  <= 1'b0;
        end
      end else if (words != 0) begin
        errors <= errors + 1;
        $error("gap inside a segment");
      end else if (since_grant > 4) begin
        errors <= errors + 1;
        $error("no word four cycles after the grant");
        waiting <= 1'b0;
      end
    end
  end

endmodule
