{
  "generated_by": "python3 designs/make_design.py",
  "top": "brx_chip",
  "files": [
    "rtl/common/brx_clk_gate.sv",
    "rtl/common/brx_clk_mux.sv",
    "rtl/common/brx_mbist.sv",
    "rtl/common/brx_sram_256x32.sv",
    "rtl/common/brx_sram_512x64.sv",
    "rtl/common/brx_sync.sv",
    "rtl/demod/brx_acq.sv",
    "rtl/demod/brx_corr.sv",
    "rtl/demod/brx_ctl.sv",
    "rtl/demod/brx_demod.sv",
    "rtl/demod/brx_demod_bist.sv",
    "rtl/demod/brx_derot.sv",
    "rtl/demod/brx_descr.sv",
    "rtl/demod/brx_eq.sv",
    "rtl/demod/brx_eq_lane.sv",
    "rtl/demod/brx_est.sv",
    "rtl/demod/brx_interp.sv",
    "rtl/demod/brx_ring.sv",
    "rtl/demod/brx_sincos.sv",
    "rtl/demod/brx_slicer.sv",
    "rtl/chip/brx_async_fifo.sv",
    "rtl/chip/brx_chip.sv",
    "rtl/chip/brx_chip_bist.sv",
    "rtl/chip/brx_clkrst.sv",
    "rtl/chip/brx_dsc_queue.sv",
    "rtl/chip/brx_out_fifo.sv",
    "rtl/chip/brx_out_tx.sv",
    "rtl/chip/brx_pack.sv",
    "rtl/chip/brx_pads.sv",
    "rtl/chip/brx_regs.sv",
    "rtl/chip/brx_res_arb.sv",
    "rtl/chip/brx_sched.sv",
    "rtl/chip/brx_smp_cdc.sv",
    "rtl/chip/brx_smp_dist.sv",
    "rtl/chip/brx_smp_rx.sv",
    "rtl/chip/brx_spi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "smp_clk",
      "period_ns": 12.207,
      "target_ns": 12.207
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brx_chip_tb",
    "files": [
      "tb/brx_tb_pkg.sv",
      "tb/brx_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=core_reset",
      "+test=smp_reset",
      "+test=resets",
      "+test=descriptors",
      "+test=spi_taps",
      "+test=modulations",
      "+test=bist",
      "+test=edges",
      "+test=exact",
      "+test=test_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "brx_demod"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chip.mk",
    "sdc": [
      "constraints/brx_chip_func.sdc",
      "constraints/brx_chip_shift.sdc",
      "constraints/brx_chip_bist.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_ksym_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
