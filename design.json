{
  "top": "cgp",
  "files": [
    "rtl/cgp_pkg.sv",
    "rtl/cgp.sv",
    "rtl/cgp_arbiter.sv",
    "rtl/cgp_burst.sv",
    "rtl/cgp_clock_gate.sv",
    "rtl/cgp_collector.sv",
    "rtl/cgp_context.sv",
    "rtl/cgp_event_in.sv",
    "rtl/cgp_filter.sv",
    "rtl/cgp_miss_in.sv",
    "rtl/cgp_regs.sv",
    "rtl/cgp_reset_sync.sv",
    "rtl/cgp_sram_256x34.sv",
    "rtl/cgp_sram_256x64.sv",
    "rtl/cgp_stack.sv",
    "rtl/cgp_sync.sv",
    "rtl/cgp_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.869565,
      "target_ns": 0.869565
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "cgp_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.v",
      "tb/models/fakeram7_256x34.v",
      "tb/models/fakeram_256x64.v",
      "tb/cgp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=registers",
      "+test=resets",
      "+test=tracker",
      "+test=latency",
      "+test=workload",
      "+test=slow_completion",
      "+test=case +case=review",
      "+test=case +case=stack",
      "+test=case +case=table",
      "+test=case +case=random1",
      "+test=case +case=random2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cgp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cgp_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
