--timescale 1ns/1ps
+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
rtl/common/brx_sync.sv
rtl/common/brx_clk_gate.sv
rtl/common/brx_clk_mux.sv
rtl/common/brx_sram_256x32.sv
rtl/chip/brx_clkrst.sv
rtl/chip/brx_res_arb.sv
rtl/chip/brx_out_fifo.sv
rtl/chip/brx_out_tx.sv
tests/unit/chip/tb_chip_out_tx.sv
