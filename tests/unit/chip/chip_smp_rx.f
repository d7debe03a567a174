--timescale 1ns/1ps
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/common/brx_clk_gate.sv
rtl/chip/brx_smp_rx.sv
tests/unit/chip/tb_chip_smp_rx.sv
