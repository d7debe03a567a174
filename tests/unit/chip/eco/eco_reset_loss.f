--timescale 1ns/1ps
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
build/eco/src/rtl/common/brx_sync.sv
build/eco/src/rtl/common/brx_clk_gate.sv
build/eco/src/rtl/common/brx_clk_mux.sv
build/eco/src/rtl/chip/brx_clkrst.sv
build/eco/src/rtl/chip/brx_async_fifo.sv
build/eco/src/rtl/chip/brx_smp_cdc.sv
tests/unit/chip/eco/tb_eco_reset_loss.sv
