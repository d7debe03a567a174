--timescale 1ns/1ps
--two-state=random:4
--two-state-module brx_regs
--two-state-module brx_smp_rx
--two-state-module brx_out_tx
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/common/brx_sync.sv
rtl/common/brx_clk_gate.sv
rtl/chip/brx_regs.sv
rtl/chip/brx_smp_rx.sv
rtl/chip/brx_out_tx.sv
tests/unit/chip/tb_chip_reset_start.sv
