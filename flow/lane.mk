# =============================================================================
# lane.mk : bench of the factored update's lane
# =============================================================================
LANE_BUILD := $(BUILD)/ci/lane
LANE_RTL   := rtl/rls_clock_gate.sv rtl/rls_cfloat_pkg.sv rtl/rls_cfloat_norm.sv rtl/rls_update_lane.sv
LANE_ICG   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LANE_CASES := lane_issues.hex lane_results.hex lane_count.hex

.PHONY: ci-lane ci-lane-bad

# The vectors must match a fresh run of their generator.
ci-lane:
	@mkdir -p $(LANE_BUILD)
	$(PYTHON) model/gen_lane_cases.py --out $(LANE_BUILD)/cases > $(LANE_BUILD)/cases.log
	@for name in $(LANE_CASES); do \
	  cmp -s tests/cases/$$name $(LANE_BUILD)/cases/$$name || { \
	    echo "ci-lane: tests/cases/$$name differs from a fresh run of model/gen_lane_cases.py"; exit 1; }; \
	done
	verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module rls_update_lane_tb \
	  -Mdir $(LANE_BUILD)/obj $(LANE_RTL) $(LANE_ICG) tb/rls_update_lane_tb.sv > $(LANE_BUILD)/build.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/build.log; exit 1; }
	$(LANE_BUILD)/obj/Vrls_update_lane_tb | tee $(LANE_BUILD)/run.log | grep "^rls_update_lane_tb\|^BENCH"
	@tail -n 20 $(LANE_BUILD)/run.log | grep -q "^BENCH PASS"

# A flipped bit in the expected result of pass 100 must fail once in each
# of the two streams, and nowhere else.
LANE_BAD_PASS := 100

ci-lane-bad: ci-lane
	$(LANE_BUILD)/obj/Vrls_update_lane_tb +corrupt=$(LANE_BAD_PASS) > $(LANE_BUILD)/bad.log 2>&1 || true
	@if tail -n 20 $(LANE_BUILD)/bad.log | grep -q "^BENCH PASS"; then \
	  echo "ci-lane-bad: the bench passed with a corrupted expected result"; exit 1; fi
	@test "$$(grep -c '^rls_update_lane_tb: FAIL pass $(LANE_BAD_PASS):' $(LANE_BUILD)/bad.log)" = 2 || { \
	  echo "ci-lane-bad: pass $(LANE_BAD_PASS) not reported once in each stream"; exit 1; }
	@test "$$(grep -c ': FAIL ' $(LANE_BUILD)/bad.log)" = 2 || { \
	  grep ': FAIL ' $(LANE_BUILD)/bad.log; echo "ci-lane-bad: a pass other than $(LANE_BAD_PASS) failed"; exit 1; }
	@tail -n 20 $(LANE_BUILD)/bad.log | grep "^BENCH FAIL"
