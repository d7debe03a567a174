--two-state=random:4
--two-state-module brx_pack
+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/common/brx_clk_gate.sv
tests/unit/tb_res_pkg.sv
rtl/chip/brx_pack.sv
tests/unit/tb_res_sink.sv
tests/unit/tb_pack_reset_start.sv
