{
  "top": "qrd_partition",
  "files": [
    "rtl/qrd_pkg.sv",
    "rtl/qrd_clock_gate.sv",
    "rtl/qrd_sram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "charoite_qrd_tb",
    "files": [
      "rtl/qrd_sync.sv",
      "tb/charoite_qrd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_partition_0",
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
      "constraints/qrd_partition.func.sdc",
      "constraints/qrd_partition.scan_shift.sdc"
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
