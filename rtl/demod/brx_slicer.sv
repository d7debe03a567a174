// Nearest-level decisions, Gray-coded bits and error of one equalized symbol.
module brx_slicer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               load,
  input  logic [1:0]         mod,       // 0 QPSK, 1 16-QAM, else 64-QAM
  input  logic               train,     // the reference is the preamble symbol
  input  logic [1:0]         ref_sign,  // I sign in bit 1, Q sign in bit 0, 1 negative
  input  logic signed [11:0] y_i,
  input  logic signed [11:0] y_q,
  output logic signed [11:0] conj_err_i,  // conjugate of the error
  output logic signed [11:0] conj_err_q,
  output logic [5:0]         bits       // first bit in bit 5
);

  localparam logic signed [11:0] PREAMBLE_LEVEL = 12'sd362;

  logic [2:0]         index_i;
  logic [2:0]         index_q;
  logic signed [11:0] level_i;
  logic signed [11:0] level_q;
  logic [2:0]         gray_i;
  logic [2:0]         gray_q;
  logic [5:0]         symbol_bits;
  logic               result_clk;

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

  // REFERENCE LEVEL
  function automatic logic signed [11:0] reference(input logic [1:0] m,
                                                   input logic       t,
                                                   input logic       negative,
                                                   input logic [2:0] n);
    logic signed [11:0] d;
    if (t) begin
      d = negative ? -PREAMBLE_LEVEL : PREAMBLE_LEVEL;
    end else if (m == 2'd0) begin
      d = n[0] ? 12'sd362 : -12'sd362;
    end else if (m == 2'd1) begin
      case (n[1:0])
        2'd0:    d = -12'sd486;
        2'd1:    d = -12'sd162;
        2'd2:    d = 12'sd162;
        default: d = 12'sd486;
      endcase
    end else begin
      case (n)
        3'd0:    d = -12'sd553;
        3'd1:    d = -12'sd395;
        3'd2:    d = -12'sd237;
        3'd3:    d = -12'sd79;
        3'd4:    d = 12'sd79;
        3'd5:    d = 12'sd237;
        3'd6:    d = 12'sd395;
        default: d = 12'sd553;
      endcase
    end
    return d;
  endfunction

  // ERROR
  // The error saturates at plus or minus 2047, so that its conjugate is
  // saturated alike.
  function automatic logic signed [11:0] saturated_difference(input logic signed [11:0] a, input logic signed [11:0] b);
    logic signed [12:0] diff;
    logic signed [11:0] result;
    diff = 13'(a) - 13'(b);
    if (diff > 13'sd2047) begin
      result = 12'sd2047;
    end else if (diff < -13'sd2047) begin
      result = -12'sd2047;
    end else begin
      result = 12'(diff);
    end
    return result;
  endfunction

  // DECISIONS
  assign index_i = level_index(mod, y_i);
  assign index_q = level_index(mod, y_q);
  assign level_i = reference(mod, train, ref_sign[1], index_i);
  assign level_q = reference(mod, train, ref_sign[0], index_q);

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
  // The results load once a symbol, so they run on a gated clock and hold
  // without a multiplexer.
  brx_clk_gate u_result_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      conj_err_i <= '0;
      conj_err_q <= '0;
      bits       <= '0;
    end else begin
      conj_err_i <= saturated_difference(level_i, y_i);
      conj_err_q <= saturated_difference(y_q, level_q);
      bits       <= symbol_bits;
    end
  end

endmodule
