--timescale 1ns/1ps
--two-state=random:4
--two-state-module brx_smp_cdc
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/common/brx_sync.sv
rtl/common/brx_clk_gate.sv
rtl/common/brx_clk_mux.sv
rtl/chip/brx_clkrst.sv
rtl/chip/brx_async_fifo.sv
rtl/chip/brx_smp_cdc.sv
tests/unit/chip/tb_chip_reset_events.sv
