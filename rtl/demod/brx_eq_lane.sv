// One complex multiply lane of the equalizer, its product registered.
module brx_eq_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] a_i,
  input  logic signed [11:0] a_q,
  input  logic signed [11:0] z_i,
  input  logic signed [11:0] z_q,
  output logic signed [24:0] re,
  output logic signed [24:0] im
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re <= '0;
      im <= '0;
    end else begin
      re <= 25'(a_i * z_i) - 25'(a_q * z_q);
      im <= 25'(a_i * z_q) + 25'(a_q * z_i);
    end
  end

endmodule
