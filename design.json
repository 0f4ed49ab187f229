{
  "top": "acu",
  "files": [
    "rtl/acu_pkg.sv",
    "rtl/acu_alu.sv",
    "rtl/acu_sync.sv",
    "rtl/acu_reset_sync.sv",
    "rtl/acu_clock_gate.sv",
    "rtl/acu_sram_128x64.sv",
    "rtl/acu_request.sv",
    "rtl/acu_sorter.sv",
    "rtl/acu_scan.sv",
    "rtl/acu_dispatch.sv",
    "rtl/acu_bank.sv",
    "rtl/acu_return.sv",
    "rtl/acu_command.sv",
    "rtl/acu_ahb.sv",
    "rtl/acu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "acu_tb",
    "files": [
      "model/acu_sync_model.sv",
      "model/acu_model.sv",
      "tb/acu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +credits=12",
      "+test=random +seed=3 +credits=40",
      "+test=hot_rows",
      "+test=credits +sync_late",
      "+test=ahb +sync_late",
      "+test=resets +reset=core",
      "+test=resets +reset=fabric",
      "+test=resets +reset=both +sync_late",
      "+test=review",
      "+test=counters"
    ],
    "defines": [
      "ACU_SYNC_MODEL"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/acu_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/acu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
