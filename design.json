{
  "top": "mrc_top",
  "files": [
    "rtl/mrc_pkg.sv",
    "rtl/mrc_sram_512x32.sv",
    "rtl/mrc_sram_512x64.sv",
    "rtl/mrc_clk_gate.sv",
    "rtl/mrc_clk_div2.sv",
    "rtl/mrc_sync.sv",
    "rtl/mrc_rst_sync.sv",
    "rtl/mrc_finger.sv",
    "rtl/mrc_code_gen.sv",
    "rtl/mrc_doppler.sv",
    "rtl/mrc_dump.sv",
    "rtl/mrc_pingpong.sv",
    "rtl/mrc_chan_regs.sv",
    "rtl/mrc_channel.sv",
    "rtl/mrc_smp_fifo.sv",
    "rtl/mrc_bcast.sv",
    "rtl/mrc_fft.sv",
    "rtl/mrc_frame_store.sv",
    "rtl/mrc_tracker.sv",
    "rtl/mrc_stream.sv",
    "rtl/mrc_axil.sv",
    "rtl/mrc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "smp_clk",
      "period_ns": 61.09,
      "target_ns": 61.09
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mrc_tb",
    "files": [
      "model/mrc_model_pkg.sv",
      "tb/mrc_check_pkg.sv",
      "tb/mrc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=recenter +fabric=0",
      "+test=stall",
      "+test=full_epoch +fabric=0",
      "+test=resets,axi_resets +fabric=0",
      "+test=registers,reg_resets +fabric=0",
      "+test=fifo_resets,fabric,read_parity",
      "+test=frame_wrap +fabric=0",
      "+test=long_stall,stall_restart",
      "+test=short_epochs,short_words,short_commit"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mrc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "mrc_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mrc_top/config.mk",
    "sdc": [
      "flow/constraints/mrc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
