+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
rtl/common/brx_sync.sv
rtl/common/brx_clk_mux.sv
rtl/common/brx_clk_gate.sv
rtl/common/brx_sram_256x32.sv
rtl/common/brx_sram_512x64.sv
rtl/common/brx_mbist.sv
rtl/demod/brx_ring.sv
rtl/demod/brx_corr.sv
rtl/demod/brx_est.sv
rtl/demod/brx_interp.sv
rtl/demod/brx_sincos.sv
rtl/demod/brx_derot.sv
rtl/demod/brx_acq.sv
rtl/demod/brx_eq_lane.sv
rtl/demod/brx_slicer.sv
rtl/demod/brx_eq.sv
rtl/demod/brx_descr.sv
rtl/demod/brx_ctl.sv
rtl/chip/brx_pack.sv
rtl/demod/brx_demod_bist.sv
rtl/demod/brx_demod.sv
