// One complex multiply-accumulate lane of the equalizer, products registered.
module brx_eq_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] a_i,
  input  logic signed [15:0] a_q,
  input  logic signed [11:0] z_i,
  input  logic signed [11:0] z_q,
  input  logic               conj,     // registered products combine as a * conj(z)
  output logic signed [24:0] re,
  output logic signed [24:0] im
);

  logic signed [27:0] full_ii;
  logic signed [27:0] full_qq;
  logic signed [27:0] full_iq;
  logic signed [27:0] full_qi;
  logic signed [23:0] p_ii;
  logic signed [23:0] p_qq;
  logic signed [23:0] p_iq;
  logic signed [23:0] p_qi;
  logic signed [24:0] wide_ii;
  logic signed [24:0] wide_qq;
  logic signed [24:0] wide_iq;
  logic signed [24:0] wide_qi;

  // PRODUCTS
  // The four lowest product bits are dropped. An update operand carries four
  // zero bits below its error, so its products stay exact.
  assign full_ii = a_i * z_i;
  assign full_qq = a_q * z_q;
  assign full_iq = a_i * z_q;
  assign full_qi = a_q * z_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_ii <= '0;
      p_qq <= '0;
      p_iq <= '0;
      p_qi <= '0;
    end else begin
      p_ii <= 24'(full_ii >>> 4);
      p_qq <= 24'(full_qq >>> 4);
      p_iq <= 24'(full_iq >>> 4);
      p_qi <= 24'(full_qi >>> 4);
    end
  end

  // COMBINE
  assign wide_ii = 25'(p_ii);
  assign wide_qq = 25'(p_qq);
  assign wide_iq = 25'(p_iq);
  assign wide_qi = 25'(p_qi);

  assign re = conj ? wide_ii + wide_qq : wide_ii - wide_qq;
  assign im = conj ? wide_qi - wide_iq : wide_qi + wide_iq;

endmodule
