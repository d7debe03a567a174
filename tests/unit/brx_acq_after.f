--timescale 1ns/1ps
+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
rtl/common/brx_clk_gate.sv
rtl/common/brx_sram_256x32.sv
rtl/demod/brx_ring.sv
rtl/demod/brx_corr.sv
rtl/demod/brx_est.sv
rtl/demod/brx_interp.sv
rtl/demod/brx_sincos.sv
rtl/demod/brx_derot.sv
rtl/demod/brx_acq.sv
tests/unit/tb_brx_acq.sv
tests/unit/tb_brx_acq_after.sv
