{
  "top": "tcc",
  "files": [
    "rtl/tcc_pkg.sv",
    "rtl/tcc.sv",
    "rtl/tcc_ahb_slave.sv",
    "rtl/tcc_arbiter.sv",
    "rtl/tcc_bridge.sv",
    "rtl/tcc_cal_access.sv",
    "rtl/tcc_clock_control.sv",
    "rtl/tcc_cluster_fifo.sv",
    "rtl/tcc_divider.sv",
    "rtl/tcc_fifo.sv",
    "rtl/tcc_histogram.sv",
    "rtl/tcc_input_buffer.sv",
    "rtl/tcc_lane.sv",
    "rtl/tcc_peak_list.sv",
    "rtl/tcc_peak_search.sv",
    "rtl/tcc_peak_slots.sv",
    "rtl/tcc_region_buffer.sv",
    "rtl/tcc_region_unit.sv",
    "rtl/tcc_registers.sv",
    "rtl/tcc_reset_control.sv",
    "rtl/tcc_sorter.sv",
    "rtl/tcc_time_correction.sv",
    "rtl/sky130/tcc_clock_gate.sv",
    "rtl/sky130/tcc_clock_mux.sv",
    "rtl/sky130/tcc_sram_256x32.sv",
    "rtl/sky130/tcc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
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
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/sky130/config.mk",
    "sdc": [
      "flow/sdc/tcc.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
