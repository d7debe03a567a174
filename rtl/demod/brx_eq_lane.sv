// One complex multiply lane of the equalizer, its products summed and registered.
module brx_eq_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] a_i,
  input  logic signed [15:0] a_q,
  input  logic signed [11:0] z_i,
  input  logic signed [11:0] z_q,
  input  logic               conj,     // the sums form a * conj(z)
  output logic signed [24:0] re,
  output logic signed [24:0] im
);

  logic signed [27:0] full_ii;
  logic signed [27:0] full_qq;
  logic signed [27:0] full_iq;
  logic signed [27:0] full_qi;
  logic signed [24:0] part_ii;
  logic signed [24:0] part_qq;
  logic signed [24:0] part_iq;
  logic signed [24:0] part_qi;

  // PRODUCTS
  // The four lowest bits of each product are dropped before the sums. An
  // update operand carries four zero bits below its error, so its products
  // stay exact.
  assign full_ii = a_i * z_i;
  assign full_qq = a_q * z_q;
  assign full_iq = a_i * z_q;
  assign full_qi = a_q * z_i;

  assign part_ii = 25'(full_ii >>> 4);
  assign part_qq = 25'(full_qq >>> 4);
  assign part_iq = 25'(full_iq >>> 4);
  assign part_qi = 25'(full_qi >>> 4);

  // SUMS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re <= '0;
      im <= '0;
    end else if (conj) begin
      re <= part_ii + part_qq;
      im <= part_qi - part_iq;
    end else begin
      re <= part_ii - part_qq;
      im <= part_qi + part_iq;
    end
  end

endmodule
