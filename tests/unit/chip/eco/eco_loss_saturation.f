--timescale 1ns/1ps
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
build/eco/src/rtl/common/brx_clk_gate.sv
build/eco/src/rtl/common/brx_clk_mux.sv
build/eco/src/rtl/common/brx_mbist.sv
build/eco/src/rtl/common/brx_sram_256x32.sv
build/eco/src/rtl/common/brx_sram_512x64.sv
build/eco/src/rtl/common/brx_sync.sv
build/eco/src/rtl/demod/brx_acq.sv
build/eco/src/rtl/demod/brx_corr.sv
build/eco/src/rtl/demod/brx_ctl.sv
build/eco/src/rtl/demod/brx_demod.sv
build/eco/src/rtl/demod/brx_demod_bist.sv
build/eco/src/rtl/demod/brx_derot.sv
build/eco/src/rtl/demod/brx_descr.sv
build/eco/src/rtl/demod/brx_eq.sv
build/eco/src/rtl/demod/brx_eq_lane.sv
build/eco/src/rtl/demod/brx_est.sv
build/eco/src/rtl/demod/brx_interp.sv
build/eco/src/rtl/demod/brx_pack.sv
build/eco/src/rtl/demod/brx_ring.sv
build/eco/src/rtl/demod/brx_sincos.sv
build/eco/src/rtl/demod/brx_slicer.sv
build/eco/src/rtl/chip/brx_async_fifo.sv
build/eco/src/rtl/chip/brx_chip.sv
build/eco/src/rtl/chip/brx_chip_bist.sv
build/eco/src/rtl/chip/brx_clkrst.sv
build/eco/src/rtl/chip/brx_dsc_queue.sv
build/eco/src/rtl/chip/brx_out_fifo.sv
build/eco/src/rtl/chip/brx_out_tx.sv
build/eco/src/rtl/chip/brx_pads.sv
build/eco/src/rtl/chip/brx_regs.sv
build/eco/src/rtl/chip/brx_res_arb.sv
build/eco/src/rtl/chip/brx_sched.sv
build/eco/src/rtl/chip/brx_smp_cdc.sv
build/eco/src/rtl/chip/brx_smp_dist.sv
build/eco/src/rtl/chip/brx_smp_rx.sv
build/eco/src/rtl/chip/brx_spi.sv
tests/unit/chip/eco/tb_eco_loss_saturation.sv
