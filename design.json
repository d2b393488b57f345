{
  "top": "charoite_qrd",
  "files": [
    "rtl/qrd_pkg.sv",
    "rtl/qrd_schedule_pkg.sv",
    "rtl/qrd_root_seed_pkg.sv",
    "rtl/qrd_sram_clock_gate.sv",
    "rtl/qrd_sram_256x128.sv",
    "rtl/qrd_channel_buffer.sv",
    "rtl/qrd_distribution.sv",
    "rtl/qrd_clock_gate.sv",
    "rtl/qrd_exponent_store.sv",
    "rtl/qrd_ingress_unpacker.sv",
    "rtl/qrd_context_field.sv",
    "rtl/qrd_root.sv",
    "rtl/qrd_sumsq.sv",
    "rtl/qrd_norm_unit.sv",
    "rtl/qrd_phase.sv",
    "rtl/qrd_vector.sv",
    "rtl/qrd_reflector_unit.sv",
    "rtl/qrd_sequencer.sv",
    "rtl/qrd_dot_tree.sv",
    "rtl/qrd_lane.sv",
    "rtl/qrd_update_array.sv",
    "rtl/qrd_working_store.sv",
    "rtl/qrd_engine.sv",
    "rtl/qrd_feedthrough.sv",
    "rtl/qrd_input_buffer.sv",
    "rtl/qrd_output_engine.sv",
    "rtl/qrd_write_queue.sv",
    "rtl/qrd_result_store.sv",
    "rtl/qrd_partition.sv",
    "rtl/qrd_quad_scheduler.sv",
    "rtl/qrd_sync.sv",
    "rtl/qrd_revision.sv",
    "rtl/qrd_register_block.sv",
    "rtl/qrd_register_front_end.sv",
    "rtl/qrd_reset_control.sv",
    "rtl/qrd_egress_fifo.sv",
    "rtl/qrd_result_merge.sv",
    "rtl/charoite_qrd.sv"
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
      "+test=reset_full",
      "+test=reset_busy",
      "+test=stall_long",
      "+test=registers",
      "+test=after_last",
      "+test=align_drop"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/qrd_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "rtl/models/fakeram_256x128.sv"
    },
    {
      "name": "qrd_partition"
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
