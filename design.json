{
  "top": "psu",
  "files": [
    "rtl/psu_sync.sv",
    "rtl/psu_reset_sync.sv",
    "rtl/psu_clock_gate.sv",
    "rtl/psu_sram_256x128.sv",
    "rtl/psu_sram_64x256.sv",
    "rtl/psu_sram_256x32.sv",
    "rtl/psu_apb.sv",
    "rtl/psu_ctrl.sv",
    "rtl/psu_queue.sv",
    "rtl/psu_ingest.sv",
    "rtl/psu_cmul.sv",
    "rtl/psu_normalize.sv",
    "rtl/psu_gram.sv",
    "rtl/psu_codebook.sv",
    "rtl/psu_quad_form.sv",
    "rtl/psu_log_table.sv",
    "rtl/psu_rate_table.sv",
    "rtl/psu_prep.sv",
    "rtl/psu_lane.sv",
    "rtl/psu_select.sv",
    "rtl/psu_search.sv",
    "rtl/psu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psu_tb",
    "files": [
      "tb/psu_tb_pkg.sv",
      "tb/psu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 16,
    "plusargs": [
      "+test=workload",
      "+test=prune",
      "+test=random +seed=1",
      "+test=corners",
      "+test=noise",
      "+test=start",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=min_reset",
      "+test=crossing",
      "+test=random +seed=2",
      "+test=scan_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/psu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/psu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_batch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}