// Nearest-level decisions, Gray-coded bits and error of one equalized symbol.
module brx_slicer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic [1:0]         mod,       // 0 QPSK, 1 16-QAM, else 64-QAM
  input  logic               train,     // the reference is the preamble symbol
  input  logic [1:0]         ref_sign,  // I sign in bit 1, Q sign in bit 0, 1 negative
  input  logic signed [11:0] y_i,
  input  logic signed [11:0] y_q,
  output logic signed [11:0] err_i,
  output logic signed [11:0] err_q,
  output logic [5:0]         bits       // first bit in bit 5
);

  localparam logic signed [11:0] PREAMBLE_LEVEL = 12'sd362;

  logic [2:0]         index_i;
  logic [2:0]         index_q;
  logic [2:0]         gray_i;
  logic [2:0]         gray_q;
  logic [5:0]         symbol_bits;

  // LEVEL INDEX
  // Index 0 is the most negative level, and a value on a threshold takes the
  // level above it.
  function automatic logic [2:0] level_index(input logic [1:0] m, input logic signed [11:0] y);
    logic [2:0] n;
    if (m == 2'd0) begin
      n = (y >= 12'sd0) ? 3'd1 : 3'd0;
    end else if (m == 2'd1) begin
      if (y >= 12'sd324) begin
        n = 3'd3;
      end else if (y >= 12'sd0) begin
        n = 3'd2;
      end else if (y >= -12'sd324) begin
        n = 3'd1;
      end else begin
        n = 3'd0;
      end
    end else begin
      if (y >= 12'sd474) begin
        n = 3'd7;
      end else if (y >= 12'sd316) begin
        n = 3'd6;
      end else if (y >= 12'sd158) begin
        n = 3'd5;
      end else if (y >= 12'sd0) begin
        n = 3'd4;
      end else if (y >= -12'sd158) begin
        n = 3'd3;
      end else if (y >= -12'sd316) begin
        n = 3'd2;
      end else if (y >= -12'sd474) begin
        n = 3'd1;
      end else begin
        n = 3'd0;
      end
    end
    return n;
  endfunction

  // ERROR
  // The error against every level of the modulation is formed beside the
  // decision and then selected, to keep the subtraction off the comparisons.
  function automatic logic signed [11:0] saturated_error(input logic signed [11:0] d, input logic signed [11:0] y);
    logic signed [12:0] diff;
    logic signed [11:0] result;
    diff = 13'(d) - 13'(y);
    if (diff > 13'sd2047) begin
      result = 12'sd2047;
    end else if (diff < -13'sd2048) begin
      result = -12'sd2048;
    end else begin
      result = 12'(diff);
    end
    return result;
  endfunction

  function automatic logic signed [11:0] level_error(input logic [1:0]         m,
                                                     input logic               t,
                                                     input logic               negative,
                                                     input logic [2:0]         n,
                                                     input logic signed [11:0] y);
    logic signed [11:0] e;
    if (t) begin
      e = negative ? saturated_error(-PREAMBLE_LEVEL, y) : saturated_error(PREAMBLE_LEVEL, y);
    end else if (m == 2'd0) begin
      e = n[0] ? saturated_error(12'sd362, y) : saturated_error(-12'sd362, y);
    end else if (m == 2'd1) begin
      case (n[1:0])
        2'd0:    e = saturated_error(-12'sd486, y);
        2'd1:    e = saturated_error(-12'sd162, y);
        2'd2:    e = saturated_error(12'sd162, y);
        default: e = saturated_error(12'sd486, y);
      endcase
    end else begin
      case (n)
        3'd0:    e = saturated_error(-12'sd553, y);
        3'd1:    e = saturated_error(-12'sd395, y);
        3'd2:    e = saturated_error(-12'sd237, y);
        3'd3:    e = saturated_error(-12'sd79, y);
        3'd4:    e = saturated_error(12'sd79, y);
        3'd5:    e = saturated_error(12'sd237, y);
        3'd6:    e = saturated_error(12'sd395, y);
        default: e = saturated_error(12'sd553, y);
      endcase
    end
    return e;
  endfunction

  // DECISIONS
  assign index_i = level_index(mod, y_i);
  assign index_q = level_index(mod, y_q);

  // SYMBOL BITS
  assign gray_i = index_i ^ (index_i >> 1);
  assign gray_q = index_q ^ (index_q >> 1);

  always_comb begin
    case (mod)
      2'd0:    symbol_bits = {gray_i[0], gray_q[0], 4'b0000};
      2'd1:    symbol_bits = {gray_i[1:0], gray_q[1:0], 2'b00};
      default: symbol_bits = {gray_i, gray_q};
    endcase
  end

  // RESULT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_i <= '0;
      err_q <= '0;
      bits  <= '0;
    end else if (load) begin
      err_i <= level_error(mod, train, ref_sign[1], index_i, y_i);
      err_q <= level_error(mod, train, ref_sign[0], index_q, y_q);
      bits  <= symbol_bits;
    end
  end

endmodule
