+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
rtl/common/brx_clk_gate.sv
rtl/common/brx_sram_512x64.sv
rtl/demod/brx_eq_lane.sv
rtl/demod/brx_slicer.sv
rtl/demod/brx_eq.sv
rtl/demod/brx_descr.sv
tests/unit/tb_brx_eq.sv
