{
  "top": "modbury_sst",
  "files": [
    "rtl/modbury_pkg.sv",
    "rtl/bus_pipeline.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/config_regs.sv",
    "rtl/cov_lane.sv",
    "rtl/covariance.sv",
    "rtl/egress.sv",
    "rtl/ingress.sv",
    "rtl/mbist.sv",
    "rtl/modbury_sst.sv",
    "rtl/reciprocal.sv",
    "rtl/reset_sync.sv",
    "rtl/resolver.sv",
    "rtl/resolver_adder.sv",
    "rtl/resolver_csa.sv",
    "rtl/resolver_divider.sv",
    "rtl/resolver_mac.sv",
    "rtl/resolver_multiplier.sv",
    "rtl/resolver_smoother.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "desp_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "desp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "modbury_sst_tb",
    "files": [
      "tb/modbury_sst_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=acquisition",
      "+test=tracking",
      "+test=recovery",
      "+test=idle",
      "+test=config",
      "+test=modes",
      "+test=bist",
      "+test=backpressure",
      "+test=stream",
      "+test=resets",
      "+test=link_reset",
      "+test=scan_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/modbury_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/common.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_snapshot",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
