# =============================================================================
# engine.mk : bench of the factored update's engine
# =============================================================================
ENGINE_BUILD := $(BUILD)/ci/engine
ENGINE_RTL   := rtl/rls_clock_gate.sv rtl/rls_value_register.sv rtl/rls_cfloat_pkg.sv rtl/rls_factored_table_pkg.sv rtl/rls_cfloat_norm.sv \
  rtl/rls_cfloat_add.sv rtl/rls_cfloat_scale.sv rtl/rls_recip_pipeline.sv rtl/rls_scalar_unit.sv \
  rtl/rls_update_lane.sv rtl/rls_factored_engine.sv
ENGINE_ICG   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ENGINE_CASES := engine_operations.hex engine_start.hex engine_final.hex engine_count.hex

.PHONY: ci-engine ci-engine-bad

# The vectors must match a fresh run of their generator.
ci-engine:
	@mkdir -p $(ENGINE_BUILD)
	$(PYTHON) model/gen_engine_cases.py --out $(ENGINE_BUILD)/cases > $(ENGINE_BUILD)/cases.log
	@for name in $(ENGINE_CASES); do \
	  cmp -s tests/cases/$$name $(ENGINE_BUILD)/cases/$$name || { \
	    echo "ci-engine: tests/cases/$$name differs from a fresh run of model/gen_engine_cases.py"; exit 1; }; \
	done
	verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module rls_factored_engine_tb \
	  -Mdir $(ENGINE_BUILD)/obj $(ENGINE_RTL) $(ENGINE_ICG) tb/rls_factored_engine_tb.sv > $(ENGINE_BUILD)/build.log 2>&1 \
	  || { tail -20 $(ENGINE_BUILD)/build.log; exit 1; }
	$(ENGINE_BUILD)/obj/Vrls_factored_engine_tb | tee $(ENGINE_BUILD)/run.log | grep "^rls_factored_engine_tb\|^BENCH"
	@tail -n 20 $(ENGINE_BUILD)/run.log | grep -q "^BENCH PASS"

# A flipped bit in the expected prediction of operation 300, a SAMPLE, must
# fail there once, and nowhere else.
ENGINE_BAD_OPERATION := 300

ci-engine-bad: ci-engine
	$(ENGINE_BUILD)/obj/Vrls_factored_engine_tb +corrupt=$(ENGINE_BAD_OPERATION) > $(ENGINE_BUILD)/bad.log 2>&1 || true
	@if tail -n 20 $(ENGINE_BUILD)/bad.log | grep -q "^BENCH PASS"; then \
	  echo "ci-engine-bad: the bench passed with a corrupted expected result"; exit 1; fi
	@test "$$(grep -c '^rls_factored_engine_tb: FAIL operation $(ENGINE_BAD_OPERATION):' $(ENGINE_BUILD)/bad.log)" = 1 || { \
	  echo "ci-engine-bad: operation $(ENGINE_BAD_OPERATION) not reported exactly once"; exit 1; }
	@test "$$(grep -c ': FAIL ' $(ENGINE_BUILD)/bad.log)" = 1 || { \
	  grep ': FAIL ' $(ENGINE_BUILD)/bad.log; echo "ci-engine-bad: an operation other than $(ENGINE_BAD_OPERATION) failed"; exit 1; }
	@tail -n 20 $(ENGINE_BUILD)/bad.log | grep "^BENCH FAIL: 1 errors"
