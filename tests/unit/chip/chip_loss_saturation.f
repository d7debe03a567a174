--timescale 1ns/1ps
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
rtl/common/brx_clk_gate.sv
rtl/common/brx_clk_mux.sv
rtl/common/brx_mbist.sv
rtl/common/brx_sram_256x32.sv
rtl/common/brx_sram_512x64.sv
rtl/common/brx_sync.sv
rtl/demod/brx_acq.sv
rtl/demod/brx_corr.sv
rtl/demod/brx_ctl.sv
rtl/demod/brx_demod.sv
rtl/demod/brx_demod_bist.sv
rtl/demod/brx_derot.sv
rtl/demod/brx_descr.sv
rtl/demod/brx_eq.sv
rtl/demod/brx_eq_lane.sv
rtl/demod/brx_est.sv
rtl/demod/brx_interp.sv
rtl/chip/brx_pack.sv
rtl/demod/brx_ring.sv
rtl/demod/brx_sincos.sv
rtl/demod/brx_slicer.sv
rtl/chip/brx_async_fifo.sv
rtl/chip/brx_chip.sv
rtl/chip/brx_chip_bist.sv
rtl/chip/brx_clkrst.sv
rtl/chip/brx_dsc_queue.sv
rtl/chip/brx_out_fifo.sv
rtl/chip/brx_out_tx.sv
rtl/chip/brx_pads.sv
rtl/chip/brx_regs.sv
rtl/chip/brx_res_arb.sv
rtl/chip/brx_sched.sv
rtl/chip/brx_smp_cdc.sv
rtl/chip/brx_smp_dist.sv
rtl/chip/brx_smp_rx.sv
rtl/chip/brx_spi.sv
tests/unit/chip/tb_chip_loss_saturation.sv
