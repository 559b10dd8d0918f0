# =============================================================================
# float_units.mk : bench of the factored update's arithmetic units
# =============================================================================
FLOAT_BUILD := $(BUILD)/ci/float_units
FLOAT_RTL   := rtl/rls_clock_gate.sv rtl/rls_cfloat_pkg.sv rtl/rls_recip_pipeline.sv rtl/rls_cfloat_norm.sv \
  rtl/rls_cfloat_add.sv rtl/rls_cfloat_scale.sv
FLOAT_ICG   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FLOAT_BENCH := $(FLOAT_RTL) $(FLOAT_ICG) tb/rls_float_units_tb.sv

FLOAT_CASES := float_recip.hex float_norm.hex float_add.hex float_scale.hex float_count.hex

.PHONY: ci-float-units ci-float-units-bad

# The vectors must match a fresh run of their generator. The same bench then
# runs under Verilator and Icarus, both on every vector.
ci-float-units:
	@mkdir -p $(FLOAT_BUILD)
	$(PYTHON) model/gen_float_cases.py --out $(FLOAT_BUILD)/cases > $(FLOAT_BUILD)/cases.log
	@for name in $(FLOAT_CASES); do \
	  cmp -s tests/cases/$$name $(FLOAT_BUILD)/cases/$$name || { \
	    echo "ci-float-units: tests/cases/$$name differs from a fresh run of model/gen_float_cases.py"; exit 1; }; \
	done
	verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module rls_float_units_tb \
	  -Mdir $(FLOAT_BUILD)/obj $(FLOAT_BENCH) > $(FLOAT_BUILD)/build.log 2>&1 \
	  || { tail -20 $(FLOAT_BUILD)/build.log; exit 1; }
	$(FLOAT_BUILD)/obj/Vrls_float_units_tb | tee $(FLOAT_BUILD)/run.log | grep "^rls_float_units_tb\|^BENCH"
	@tail -n 20 $(FLOAT_BUILD)/run.log | grep -q "^BENCH PASS"
	iverilog -g2012 -s rls_float_units_tb -o $(FLOAT_BUILD)/bench.vvp $(FLOAT_BENCH) \
	  > $(FLOAT_BUILD)/icarus_build.log 2>&1 || { tail -20 $(FLOAT_BUILD)/icarus_build.log; exit 1; }
	vvp -n $(FLOAT_BUILD)/bench.vvp > $(FLOAT_BUILD)/icarus_run.log 2>&1 || true
	@tail -n 3 $(FLOAT_BUILD)/icarus_run.log
	@tail -n 20 $(FLOAT_BUILD)/icarus_run.log | grep -q "^BENCH PASS"

# A flipped bit in the expected result of vector 1000 must fail once in
# every unit, and nowhere else.
FLOAT_BAD_INDEX := 1000

ci-float-units-bad: ci-float-units
	$(FLOAT_BUILD)/obj/Vrls_float_units_tb +corrupt=$(FLOAT_BAD_INDEX) > $(FLOAT_BUILD)/bad.log 2>&1 || true
	@if tail -n 20 $(FLOAT_BUILD)/bad.log | grep -q "^BENCH PASS"; then \
	  echo "ci-float-units-bad: the bench passed with a corrupted expected result"; exit 1; fi
	@for unit in recip norm add scale; do \
	  grep -q "^rls_float_units_tb: FAIL $$unit vector $(FLOAT_BAD_INDEX):" $(FLOAT_BUILD)/bad.log \
	    || { echo "ci-float-units-bad: no mismatch reported for $$unit"; exit 1; }; \
	done
	@test "$$(grep -c ': FAIL ' $(FLOAT_BUILD)/bad.log)" = 4 || { \
	  grep ': FAIL ' $(FLOAT_BUILD)/bad.log; echo "ci-float-units-bad: a vector other than $(FLOAT_BAD_INDEX) failed"; exit 1; }
	@tail -n 20 $(FLOAT_BUILD)/bad.log | grep "^BENCH FAIL"
