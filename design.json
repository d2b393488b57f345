{
  "top": "charoite_qrd",
  "files": [
    "rtl/qrd_pkg.sv",
    "rtl/qrd_clock_gate.sv",
    "rtl/qrd_sram_256x128.sv",
    "rtl/qrd_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 3.333,
      "target_ns": 3.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "charoite_qrd_tb",
    "files": [
      "tb/charoite_qrd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=bursts_long",
      "+test=bursts_short",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=reset_full",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/qrd_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "rtl/models/fakeram_256x128.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/charoite_qrd.func.sdc",
      "constraints/charoite_qrd.scan_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tone",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
