// Glitch-tolerant static clock select for test clocking.
module brx_clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // The select is static in every mode, so a plain mux cell serves and
  // keeps one named pin for the clock definitions.
  sg13g2_mux2_2 u_cell (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk_out)
  );

endmodule
