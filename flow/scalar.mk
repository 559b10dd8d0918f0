# =============================================================================
# scalar.mk : bench of the factored update's scalar unit
# =============================================================================
SCALAR_BUILD := $(BUILD)/ci/scalar
SCALAR_ICG   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SCALAR_BENCH := rtl/rls_clock_gate.sv rtl/rls_scalar_unit.sv $(SCALAR_ICG) tb/rls_scalar_unit_tb.sv

SCALAR_CASES := scalar_fmul.hex scalar_fadd.hex scalar_select.hex scalar_storage.hex \
  scalar_weight.hex scalar_count.hex

.PHONY: ci-scalar ci-scalar-bad

# The vectors must match a fresh run of their generator. The same bench then
# runs under Verilator and Icarus.
ci-scalar:
	@mkdir -p $(SCALAR_BUILD)
	$(PYTHON) model/gen_scalar_cases.py --out $(SCALAR_BUILD)/cases > $(SCALAR_BUILD)/cases.log
	@for name in $(SCALAR_CASES); do \
	  cmp -s tests/cases/$$name $(SCALAR_BUILD)/cases/$$name || { \
	    echo "ci-scalar: tests/cases/$$name differs from a fresh run of model/gen_scalar_cases.py"; exit 1; }; \
	done
	verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module rls_scalar_unit_tb \
	  -Mdir $(SCALAR_BUILD)/obj $(SCALAR_BENCH) > $(SCALAR_BUILD)/build.log 2>&1 \
	  || { tail -20 $(SCALAR_BUILD)/build.log; exit 1; }
	$(SCALAR_BUILD)/obj/Vrls_scalar_unit_tb | tee $(SCALAR_BUILD)/run.log | grep "^rls_scalar_unit_tb\|^BENCH"
	@tail -n 20 $(SCALAR_BUILD)/run.log | grep -q "^BENCH PASS"
	iverilog -g2012 -s rls_scalar_unit_tb -o $(SCALAR_BUILD)/bench.vvp $(SCALAR_BENCH) \
	  > $(SCALAR_BUILD)/icarus_build.log 2>&1 || { tail -20 $(SCALAR_BUILD)/icarus_build.log; exit 1; }
	vvp -n $(SCALAR_BUILD)/bench.vvp > $(SCALAR_BUILD)/icarus_run.log 2>&1 || true
	@tail -n 3 $(SCALAR_BUILD)/icarus_run.log
	@tail -n 20 $(SCALAR_BUILD)/icarus_run.log | grep -q "^BENCH PASS"

# A flipped bit in expected result 100 of each stream must fail once in
# every stream, and nowhere else.
SCALAR_BAD_INDEX := 100
SCALAR_STREAMS   := fmul fadd select storage weight

ci-scalar-bad: ci-scalar
	$(SCALAR_BUILD)/obj/Vrls_scalar_unit_tb +corrupt=$(SCALAR_BAD_INDEX) > $(SCALAR_BUILD)/bad.log 2>&1 || true
	@if tail -n 20 $(SCALAR_BUILD)/bad.log | grep -q "^BENCH PASS"; then \
	  echo "ci-scalar-bad: the bench passed with a corrupted expected result"; exit 1; fi
	@for stream in $(SCALAR_STREAMS); do \
	  grep -q "^rls_scalar_unit_tb: FAIL $$stream result $(SCALAR_BAD_INDEX):" $(SCALAR_BUILD)/bad.log \
	    || { echo "ci-scalar-bad: no mismatch reported for $$stream"; exit 1; }; \
	done
	@test "$$(grep -c ': FAIL ' $(SCALAR_BUILD)/bad.log)" = 5 || { \
	  grep ': FAIL ' $(SCALAR_BUILD)/bad.log; echo "ci-scalar-bad: a result other than $(SCALAR_BAD_INDEX) failed"; exit 1; }
	@tail -n 20 $(SCALAR_BUILD)/bad.log | grep "^BENCH FAIL"
