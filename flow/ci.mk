# =============================================================================
# ci.mk : the test command of continuous integration
# =============================================================================
CI_BUILD := $(BUILD)/ci

.PHONY: ci-model ci-schedule ci-schedule-bad ci-engine-table ci-xcheck ci-reset-paths ci-reset-paths-bad ci-top-tracking ci-top-tracking-bad \
  top-orders ci-lock ci-slice-function ci-top-function ci-slice-early ci-top-early

# Reference model and unit bench
ci-model:
	$(PYTHON) -m pytest -q model/tests

# Frame table of the factored update, and its checker on a broken table
ci-schedule:
	@mkdir -p $(CI_BUILD)
	$(PYTHON) model/factored_schedule.py > $(CI_BUILD)/schedule.log
	@tail -n 1 $(CI_BUILD)/schedule.log

# The engine's control table must match a fresh run of its generator.
ci-engine-table:
	@mkdir -p $(CI_BUILD)
	$(PYTHON) model/gen_engine_table.py --out $(CI_BUILD)/rls_factored_table_pkg.sv
	@cmp -s rtl/rls_factored_table_pkg.sv $(CI_BUILD)/rls_factored_table_pkg.sv || { \
	  echo "ci-engine-table: rtl/rls_factored_table_pkg.sv differs from a fresh run of model/gen_engine_table.py"; exit 1; }

ci-schedule-bad:
	@mkdir -p $(CI_BUILD)
	@if $(PYTHON) model/factored_schedule.py --bad > $(CI_BUILD)/schedule-bad.log 2>&1; then \
	  echo "ci-schedule-bad: the checker passed a broken table"; exit 1; fi
	@grep "^FAIL" $(CI_BUILD)/schedule-bad.log

# Four-state run of both levels
ci-xcheck:
	$(PYTHON) checks/xcheck.py --work $(CI_BUILD)/xcheck

# Reach of the asynchronously asserted resets, both levels
ci-reset-paths:
	$(PYTHON) checks/reset_paths.py designs/rls_top.json designs/rls_slice.json --work $(CI_BUILD)/reset_paths

# The bad design breaks the rule three times and keeps it three times. Each
# break must be reported, and nothing else.
RESET_PATHS_BAD := $(CHECKS_BAD)/reset_paths.log

ci-reset-paths-bad:
	$(call expect_fail,reset_paths,$(PYTHON) checks/reset_paths.py $(CHECK_CASES)/reset_paths_bad.json \
	  --work $(CHECKS_BAD)/reset_paths,^FAIL  reset_paths_bad +sync_rst_n)
	@for item in "flop that it does not reset: count.3:0." "output port: ready_out" \
	  "clock gate whose flops it does not reset .word.: word_gate"; do \
	  grep -q "^FAIL .*$$item" $(RESET_PATHS_BAD) || { echo "bad input reset_paths: '$$item' not reported"; exit 1; }; \
	done
	@test "$$(grep -c '^FAIL' $(RESET_PATHS_BAD))" = 3 || { \
	  grep '^FAIL' $(RESET_PATHS_BAD); echo "bad input reset_paths: a path that keeps the rule was reported"; exit 1; }

# Tracking runs of the top bench, outside the sign-off command's bench. A run
# passes only when it matches the model bit for bit and every window of its
# case meets the limits of numerics section 6. The time-out is 1500 s a
# run, because the engine's clock gates, each the kit's latch model, slow the
# bench about eightfold (silent_coefficient: 304 s alone, was 36 s).
TRACKING_CASES := lambda_16384 lambda_27853 snr_31db after_silence silent_coefficient in_range

ci-top-tracking:
	$(PYTHON) checks/tracking_runs.py $(TRACKING_CASES) --timeout 1500 --work $(CI_BUILD)/tracking

# A stream bit changed in sample 30 must fail bit for bit, and a bench log
# that passed with one window over the limits must fail on that window.
TRACKING_BAD := $(PYTHON) checks/tracking_runs.py --work $(CHECKS_BAD)/tracking

ci-top-tracking-bad:
	$(call expect_fail,tracking_bad,$(TRACKING_BAD) bad,^FAIL  bad +BENCH FAIL: [0-9]+ errors)
	$(call expect_fail,tracking_over,$(TRACKING_BAD) over --logs $(CHECK_CASES)/tracking_logs,^FAIL  over +BENCH PASS with 1 windows over the limits)

# Refresh cycles of the top bench by request order, a measurement outside
# make test. It fails only when the build or a run fails.
top-orders:
	$(PYTHON) checks/order_runs.py --work $(BUILD)/orders

# Sign-off groups that need only the sources
ci-lock:
	signoff lock

ci-slice-function:
	signoff run signoff/rls_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/slice_function

ci-top-function:
	signoff run signoff/rls_top.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/top_function

# Constraints and taps before routing
ci-slice-early: ci-flow
	signoff run signoff/rls_slice.toml --early $(BUILD)/rls_slice/global/rls_slice.odb --out $(CI_BUILD)/slice_early

ci-top-early: top-synth
	signoff run signoff/rls_top.toml -D slice_views=$(BUILD)/rls_top/slice_views --early $(BUILD)/rls_top/synth/rls_top.v --out $(CI_BUILD)/top_early
