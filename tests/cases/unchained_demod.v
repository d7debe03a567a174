module brx_demod (core_clk,
    core_rst_n,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire \u_acq.count[0] ;
 wire \u_acq.count[1] ;
 wire \u_acq.busy ;
 wire \u_cfg.shadow[2] ;
 wire gated_clk;
 wire busy_next;
 wire busy_late;
 wire spare_0_0_tie1_out;
 wire spare_0_0_tie2_out;

 sg13g2_slgcp_1 clkgate_0 (.GATE(scan_en),
    .SCE(scan_en),
    .CLK(core_clk),
    .GCLK(gated_clk));
 sg13g2_sdfrbpq_1 \u_acq.count[0]$_DFF_PN0_  (.Q(\u_acq.count[0] ),
    .CLK(gated_clk),
    .RESET_B(core_rst_n),
    .D(\u_acq.count[1] ),
    .SCD(scan_in[0]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_2 \u_acq.count[1]$_DFF_PN0_  (.Q(\u_acq.count[1] ),
    .CLK(gated_clk),
    .RESET_B(core_rst_n),
    .D(\u_acq.count[0] ),
    .SCD(\u_acq.count[0] ),
    .SCE(scan_en));
 sg13g2_xor2_1 _101_ (.A(\u_acq.count[1] ),
    .B(\u_cfg.shadow[2] ),
    .X(busy_next));
 sg13g2_dlygate4sd3_1 hold_0 (.A(busy_next),
    .X(busy_late));
 sg13g2_sdfrbpq_1 \u_acq.busy$_DFF_PN0_  (.Q(\u_acq.busy ),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .D(busy_late),
    .SCD(\u_acq.count[1] ),
    .SCE(scan_en));
 sg13g2_dlhq_1 \u_cfg.shadow[2]$_DLATCH_P_  (.Q(\u_cfg.shadow[2] ),
    .D(\u_acq.busy ),
    .GATE(scan_en));
 sg13g2_tielo spare_0_0_tie1 (.L_LO(spare_0_0_tie1_out));
 sg13g2_tiehi spare_0_0_tie2 (.L_HI(spare_0_0_tie2_out));
 sg13g2_sdfrbpq_1 spare_0_0_0_sdfrbpq_1 (.CLK(core_clk),
    .RESET_B(spare_0_0_tie2_out),
    .SCD(spare_0_0_tie1_out),
    .D(spare_0_0_tie1_out),
    .SCE(spare_0_0_tie1_out));
 sg13g2_sdfrbpq_1 spare_0_0_1_sdfrbpq_1 (.CLK(core_clk),
    .RESET_B(spare_0_0_tie2_out),
    .SCD(spare_0_0_tie1_out),
    .D(spare_0_0_tie1_out),
    .SCE(spare_0_0_tie1_out));
 assign scan_out[0] = \u_acq.busy ;
endmodule
