{
  "top": "rnc_partition",
  "files": [
    "rtl/common/cg_wrap.sv",
    "rtl/common/rst_sync.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_512x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/partition/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8,
      "target_ns": 8
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rnc_tb",
    "files": [
      "rtl/common/sram_256x32.sv",
      "rtl/top/*.sv",
      "tb/abus_phy_pkg.sv",
      "model/rnc_model_pkg.sv",
      "tb/rnc_tb.sv"
    ],
    "instance": "dut.u_part0",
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
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rnc_partition.settings.tcl",
    "sdc": [
      "constraints/rnc_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst"
    ]
  }
}
