{
  "top": "mce",
  "files": [
    "rtl/mce_pkg.sv",
    "rtl/mce_clock_gate.sv",
    "rtl/mce_sync.sv",
    "rtl/mce_reset_sync.sv",
    "rtl/mce_sram_256x32.sv",
    "rtl/mce_sram_2048x39.sv",
    "rtl/mce_sram_64x28.sv",
    "rtl/mce_skid.sv",
    "rtl/mce_hue.sv",
    "rtl/mce_stats.sv",
    "rtl/mce_hist.sv",
    "rtl/mce_classify.sv",
    "rtl/mce_filter.sv",
    "rtl/mce_upsample.sv",
    "rtl/mce_lane.sv",
    "rtl/mce_ahb.sv",
    "rtl/mce_bridge.sv",
    "rtl/mce_regs_word.sv",
    "rtl/mce_regs.sv",
    "rtl/mce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mce_tb",
    "files": [
      "tb/mce_ref_pkg.sv",
      "tb/mce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +hclk_phase_ps=1183",
      "+test=bus",
      "+test=resets",
      "+test=resets +hclk_phase_ps=2049",
      "+test=minreset +seed=3",
      "+test=minreset +seed=4 +hclk_phase_ps=907",
      "+test=malformed",
      "+test=grid",
      "+test=random",
      "+test=testmode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/mce_ref_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_2048x39",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
