{
  "top": "rls_top",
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
    "rtl/rls_slice.sv",
    "rtl/rls_sync.sv",
    "rtl/rls_reset_sync.sv",
    "rtl/rls_sram_64x256.sv",
    "rtl/rls_ingest_fifo.sv",
    "rtl/rls_ingest.sv",
    "rtl/rls_history.sv",
    "rtl/rls_dispatch.sv",
    "rtl/rls_return.sv",
    "rtl/rls_output.sv",
    "rtl/rls_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "srs_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "srs_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rls_top_tb",
    "files": [
      "tb/rls_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=even",
      "+test=drop",
      "+test=same_state",
      "+test=fill",
      "+test=stall +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_srs +seed=4",
      "+test=reset_both +seed=5",
      "+test=reset_header +seed=6",
      "+test=reset_random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rls_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "rls_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rls_top.mk",
    "sdc": [
      "constraints/rls_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_refresh_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
