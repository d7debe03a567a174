module case_top (clk, rst_n, in_a, eco_out);
 input clk;
 input rst_n;
 input in_a;
 output eco_out;
 wire n_a;
 wire n_b;
 wire n_eco;
 wire spare_1_tie1_out;
 wire spare_1_tie2_out;
 wire spare_2_tie1_out;

 sg13g2_inv_1 u_a (.A(in_a),
    .Y(n_a));
 sg13g2_inv_1 u_b (.A(n_eco),
    .Y(n_b));
 sg13g2_nand2_2 spare_1_0_nand2_2 (.A(n_a),
    .B(spare_1_tie2_out),
    .Y(n_eco));
 sg13g2_sdfrbpq_1 spare_1_0_sdfrbpq_1 (.CLK(clk),
    .D(n_b),
    .RESET_B(rst_n),
    .SCD(spare_1_tie1_out),
    .SCE(spare_1_tie1_out),
    .Q(eco_out));
 sg13g2_inv_2 spare_1_0_inv_2 (.A(spare_1_tie1_out));
 sg13g2_tielo spare_1_tie1 (.L_LO(spare_1_tie1_out));
 sg13g2_tiehi spare_1_tie2 (.L_HI(spare_1_tie2_out));
 sg13g2_inv_2 spare_2_0_inv_2 (.A(spare_2_tie1_out));
 sg13g2_nand2_2 spare_2_0_nand2_2 (.A(spare_2_tie1_out),
    .B(spare_2_tie1_out));
 sg13g2_tielo spare_2_tie1 (.L_LO(spare_2_tie1_out));
endmodule
