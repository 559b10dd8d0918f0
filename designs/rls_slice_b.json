{
  "top": "rls_slice",
  "files": [
    "build/rls_slice_b/rtl/rls_slice_pkg.sv",
    "build/rls_slice_b/rtl/rls_cfloat_pkg.sv",
    "build/rls_slice_b/rtl/rls_factored_table_pkg.sv",
    "build/rls_slice_b/rtl/rls_clock_gate.sv",
    "build/rls_slice_b/rtl/rls_value_register.sv",
    "build/rls_slice_b/rtl/rls_sram_256x128.sv",
    "build/rls_slice_b/rtl/rls_cfloat_norm.sv",
    "build/rls_slice_b/rtl/rls_cfloat_add.sv",
    "build/rls_slice_b/rtl/rls_cfloat_scale.sv",
    "build/rls_slice_b/rtl/rls_recip_pipeline.sv",
    "build/rls_slice_b/rtl/rls_scalar_unit.sv",
    "build/rls_slice_b/rtl/rls_update_lane.sv",
    "build/rls_slice_b/rtl/rls_factored_engine.sv",
    "build/rls_slice_b/rtl/rls_input_queue.sv",
    "build/rls_slice_b/rtl/rls_config_bank.sv",
    "build/rls_slice_b/rtl/rls_result_stage.sv",
    "build/rls_slice_b/rtl/rls_sequencer.sv",
    "build/rls_slice_b/rtl/rls_slice.sv"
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
      "+case=basic +revision=b",
      "+case=workload +revision=b",
      "+case=same_state +revision=b",
      "+case=config_inflight +revision=b",
      "+case=saturation +revision=b",
      "+case=corner +revision=b",
      "+case=renorm +revision=b",
      "+case=workload +stall=1 +seed=2 +revision=b",
      "+case=same_state +stall=1 +seed=3 +revision=b",
      "+case=config_inflight +start=random +seed=4 +revision=b",
      "+case=workload +reset_at=70 +after=basic +seed=5 +revision=b",
      "+case=update_skip +revision=b"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rls_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eco.mk",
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
