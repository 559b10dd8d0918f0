{
  "top": "rls_slice",
  "files": [
    "rtl/rls_slice_pkg.sv",
    "rtl/rls_cfloat_pkg.sv",
    "rtl/rls_factored_table_pkg.sv",
    "rtl/rls_clock_gate.sv",
    "rtl/rls_value_register.sv",
    "rtl/rls_sram_256x128.sv",
    "rtl/rls_cfloat_norm.sv",
    "rtl/rls_cfloat_add.sv",
    "rtl/rls_cfloat_scale.sv",
    "rtl/rls_recip_pipeline.sv",
    "rtl/rls_scalar_unit.sv",
    "rtl/rls_update_lane.sv",
    "rtl/rls_factored_engine.sv",
    "rtl/rls_input_queue.sv",
    "rtl/rls_config_bank.sv",
    "rtl/rls_result_stage.sv",
    "rtl/rls_sequencer.sv",
    "rtl/rls_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rls_slice_tb",
    "files": [
      "tb/rls_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=basic",
      "+case=workload",
      "+case=same_state",
      "+case=config_inflight",
      "+case=saturation",
      "+case=corner",
      "+case=renorm",
      "+case=workload +stall=1 +seed=2",
      "+case=same_state +stall=1 +seed=3",
      "+case=config_inflight +start=random +seed=4",
      "+case=workload +reset_at=70 +after=basic +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rls_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rls_slice.mk",
    "sdc": [
      "constraints/rls_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
