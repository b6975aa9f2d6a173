{
  "top": "rnc_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/partition/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "apb_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rnc_tb",
    "files": [
      "tb/abus_phy_pkg.sv",
      "model/rnc_model_pkg.sv",
      "tb/rnc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=coef_idle",
      "+test=coef_busy +seed=3",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=diverge +seed=2",
      "+test=frames +seed=5",
      "+test=bist",
      "+test=bist_stuck +sram_stuck=512:64:33:7:1 +sram_coupling=256:64:200:20:40:0",
      "+test=irq",
      "+test=regs",
      "+test=history"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rnc_model_pkg.sv",
  "macros": [
    "abus_phy",
    "rnc_partition",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rnc_top.settings.tcl",
    "sdc": [
      "constraints/rnc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst"
    ]
  }
}
