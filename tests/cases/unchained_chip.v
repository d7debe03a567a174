module brx_chip (core_clk,
    core_rst_n,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire \u_smp.sample[0] ;
 wire \u_smp.sample[1] ;
 wire demod_out;
 wire spare_0_tie1_out;
 wire spare_0_tie2_out;
 wire spare_1_tie1_out;
 wire spare_1_tie2_out;
 wire eco_toggle;

 sg13g2_sdfrbpq_1 \u_smp.sample[0]$_DFF_PN0_  (.Q(\u_smp.sample[0] ),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .D(\u_smp.sample[1] ),
    .SCD(scan_in[0]),
    .SCE(scan_en));
 brx_demod u_demod0 (.core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in({\u_smp.sample[0] }),
    .scan_out({demod_out}));
 sg13g2_sdfrbpq_2 \u_smp.sample[1]$_DFF_PN0_  (.Q(\u_smp.sample[1] ),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .D(\u_smp.sample[0] ),
    .SCD(demod_out),
    .SCE(scan_en));
 sg13g2_tielo spare_0_tie1 (.L_LO(spare_0_tie1_out));
 sg13g2_tiehi spare_0_tie2 (.L_HI(spare_0_tie2_out));
 sg13g2_sdfrbpq_1 spare_0_0_sdfrbpq_1 (.CLK(spare_0_tie1_out),
    .RESET_B(spare_0_tie2_out),
    .SCD(spare_0_tie1_out),
    .D(spare_0_tie1_out),
    .SCE(spare_0_tie1_out));
 sg13g2_tielo spare_1_tie1 (.L_LO(spare_1_tie1_out));
 sg13g2_tiehi spare_1_tie2 (.L_HI(spare_1_tie2_out));
 sg13g2_sdfrbpq_1 spare_1_0_sdfrbpq_1 (.Q(eco_toggle),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(spare_1_tie1_out),
    .D(\u_smp.sample[1] ),
    .SCE(spare_1_tie1_out));
 assign scan_out[0] = \u_smp.sample[1] ;
endmodule
