+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
rtl/common/brx_sram_256x32.sv
rtl/common/brx_sram_512x64.sv
rtl/common/brx_mbist.sv
tests/unit/tb_fault_mem.sv
tests/unit/tb_bist_guard.sv
tests/unit/tb_brx_mbist.sv
