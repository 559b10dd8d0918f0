# =============================================================================
# checks.mk : the project's own sign-off checks
# =============================================================================
CHECKS_BUILD        := $(BUILD)/checks
CHECKS_BAD          := $(CHECKS_BUILD)/bad
CHECK_CASES         := tests/cases/checks

CHECK_TOP_FINAL     ?= $(BUILD)/rls_top/final
CHECK_SLICE_FINAL   ?= $(BUILD)/rls_slice/final
CHECK_TOP_DB        ?= $(CHECK_TOP_FINAL)/rls_top.odb
CHECK_TOP_NETLIST   ?= $(CHECK_TOP_FINAL)/rls_top.v
CHECK_TOP_SPEF      ?= $(CHECK_TOP_FINAL)/rls_top.spef
CHECK_SLICE_NETLIST ?= $(CHECK_SLICE_FINAL)/rls_slice.v
CHECK_SLICE_SPEF    ?= $(CHECK_SLICE_FINAL)/rls_slice.spef
CHECK_SLICE_SIGNOFF ?= $(BUILD)/signoff/rls_slice
CHECK_TOP_SIGNOFF   ?= $(BUILD)/signoff/rls_top
CHECK_SDC           ?= $(wildcard constraints/*.sdc)
CHECK_THREADS       ?= 4

OWN_CHECKS := check-flat-timing check-boundary-skew check-channels check-ir-levels check-clock-slew \
              formal-history

.PHONY: own-checks own-checks-bad $(OWN_CHECKS)

# Every check runs, and the target fails if any of them did.
own-checks:
	@status=0; for target in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	  exit $$status

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# Both flat checks share their sta sessions, one for each mode and corner,
# which the second reuses while the inputs are unchanged.
FLAT_TIMING = $(PYTHON) checks/flat_timing.py --top rls_top --block rls_slice \
  --top-netlist $(CHECK_TOP_NETLIST) --block-netlist $(CHECK_SLICE_NETLIST) \
  --block-spef $(CHECK_SLICE_SPEF) --threads $(CHECK_THREADS)

check-flat-timing:
	$(FLAT_TIMING) --top-spef $(CHECK_TOP_SPEF) --judge timing --work $(CHECKS_BUILD)/flat

check-boundary-skew:
	$(FLAT_TIMING) --top-spef $(CHECK_TOP_SPEF) --judge skew --work $(CHECKS_BUILD)/flat

check-channels:
	$(PYTHON) checks/channels.py $(CHECK_TOP_DB) --block rls_top

check-ir-levels:
	$(PYTHON) checks/ir_levels.py --block rls_slice --top rls_top \
	  --block-run $(CHECK_SLICE_SIGNOFF) --top-run $(CHECK_TOP_SIGNOFF)

# No SDC sets a clock-path slew limit, so there is nothing of our own to
# measure. A limit set later fails here until its measurement exists.
check-clock-slew:
	@test -n "$(strip $(CHECK_SDC))" || { echo "FAIL  clock slew: no SDC to read"; exit 1; }
	@ls $(CHECK_SDC) > /dev/null || { echo "FAIL  clock slew: an SDC is missing"; exit 1; }
	@if grep -n "set_max_transition.*-clock_path" $(CHECK_SDC); then \
	  echo "FAIL  clock slew: a clock-path slew limit is set, and no check measures it"; exit 1; \
	else \
	  echo "pass  clock slew: no clock-path slew limit in $(words $(CHECK_SDC)) SDC files, nothing to measure"; \
	fi

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# $(call expect_fail,NAME,COMMAND,PATTERN) runs a check on a bad input. It
# must exit non-zero and print a line that matches PATTERN.
define expect_fail
	@mkdir -p $(CHECKS_BAD)
	@if $(2) > $(CHECKS_BAD)/$(1).log 2>&1; then \
	  echo "bad input $(1): the check passed, see $(CHECKS_BAD)/$(1).log"; exit 1; fi
	@grep -E "$(3)" $(CHECKS_BAD)/$(1).log > /dev/null || { \
	  echo "bad input $(1): failed without the expected item, see $(CHECKS_BAD)/$(1).log"; exit 1; }
	@echo "bad input $(1): failed as expected"
	@grep -E "$(3)" $(CHECKS_BAD)/$(1).log | head -n 3
endef

# The two flat runs share one session of the bad mode, at the slow corner.
FLAT_BAD = $(FLAT_TIMING) --top-spef $(CHECK_TOP_SPEF) --work $(CHECKS_BAD)/flat --corner slow \
  --mode bad=constraints/rls_top.func.sdc,$(CHECK_CASES)/flat_bad.sdc

OWN_BAD := bad-flat-spef bad-flat-setup bad-flat-skew bad-flat-helper bad-channels bad-ir-over bad-ir-missing bad-clock-slew \
           formal-history-bad bad-scan-break

.PHONY: $(OWN_BAD)

own-checks-bad:
	@status=0; for target in $(OWN_BAD); do $(MAKE) --no-print-directory $$target || status=1; done; \
	  exit $$status

bad-flat-spef:
	$(call expect_fail,flat_no_spef,\
	  $(FLAT_TIMING) --top-spef $(CHECKS_BAD)/absent.spef --work $(CHECKS_BAD)/flat,^FAIL  inputs)

bad-flat-setup:
	$(call expect_fail,flat_setup,$(FLAT_BAD) --judge timing,^FAIL  setup/bad/slow)

bad-flat-skew:
	$(call expect_fail,flat_skew,$(FLAT_BAD) --judge skew,^FAIL  skew/bad/slow/)

# An SDC that does not source the port budgets' helper leaves the top's
# reference pins unknown in the flat session, which must then stop.
bad-flat-helper:
	$(call expect_fail,flat_helper,\
	  $(FLAT_TIMING) --top-spef $(CHECK_TOP_SPEF) --work $(CHECKS_BAD)/flat_helper --corner slow \
	    --mode nohelper=$(CHECK_CASES)/flat_no_helper.sdc --judge timing,^FAIL  session/nohelper/slow)

bad-channels:
	@mkdir -p $(CHECKS_BAD)
	@CHECK_DB=$(CHECK_TOP_DB) CHECK_BAD_DB=$(CHECKS_BAD)/channels.odb \
	  $(OPENROAD) $(CHECK_CASES)/channels_bad.tcl > $(CHECKS_BAD)/channels_db.log 2>&1 \
	  || { tail -n 5 $(CHECKS_BAD)/channels_db.log; echo "bad input channels: no database made"; exit 1; }
	$(call expect_fail,channels,$(PYTHON) checks/channels.py $(CHECKS_BAD)/channels.odb,^FAIL  (aspect|channel) )

bad-scan-break:
	@mkdir -p $(CHECKS_BAD)
	@CHECK_DB=$(CHECK_SLICE_FINAL)/rls_slice.odb CHECK_BAD_DB=$(CHECKS_BAD)/scan_break.odb \
	  $(OPENROAD) $(CHECK_CASES)/scan_break.tcl > $(CHECKS_BAD)/scan_break_db.log 2>&1 \
	  || { tail -n 5 $(CHECKS_BAD)/scan_break_db.log; echo "bad input scan_break: no database made"; exit 1; }
	$(call expect_fail,scan_break,$(PYTHON) checks/scan_shift.py $(CHECKS_BAD)/scan_break.odb --top rls_slice \
	  --chains 4 --work $(CHECKS_BAD)/scan_break,^FAIL  chain)

bad-ir-over:
	$(call expect_fail,ir_over,$(PYTHON) checks/ir_levels.py \
	  --block-run $(CHECK_CASES)/ir_over/slice --top-run $(CHECK_CASES)/ir_over/top,^FAIL  sum/VDD)

bad-ir-missing:
	$(call expect_fail,ir_missing,$(PYTHON) checks/ir_levels.py \
	  --block-run $(CHECK_SLICE_SIGNOFF) --top-run $(CHECKS_BAD)/absent,^FAIL  reports/rls_top)

bad-clock-slew:
	$(call expect_fail,clock_slew,\
	  $(MAKE) --no-print-directory check-clock-slew CHECK_SDC=$(CHECK_CASES)/clock_slew_limit.sdc,^FAIL  clock slew)
