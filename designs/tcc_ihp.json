{
  "top": "tcc",
  "files": ["rtl/tcc_pkg.sv", "rtl/*.sv", "rtl/ihp/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.475, "target_ns": 12.475},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tcc_tb",
    "files": [
      "model/tcc_model.sv",
      "tb/tcc_crossing_record.sv",
      "tb/tcc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=same_bin",
      "+test=crossings",
      "+test=backpressure",
      "+test=peaks",
      "+test=skew",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tcc_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ihp/config.mk", "sdc": ["flow/ihp/tcc_ihp.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
