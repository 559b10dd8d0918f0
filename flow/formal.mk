# =============================================================================
# formal.mk : formal proofs of the top-level units
# =============================================================================
FORMAL_BUILD := $(BUILD)/formal
SBY          := sby
SBY_JOBS     := 2

HISTORY_SBY          := checks/formal/history_forward.sby
FORMAL_HISTORY_SBY   ?= $(HISTORY_SBY)
FORMAL_HISTORY_TASKS ?= prove cover
FORMAL_HISTORY_WORK  ?= $(FORMAL_BUILD)/history_forward

.PHONY: formal-history formal-history-bad

# -----------------------------------------------------------------------------
# History forward select
# -----------------------------------------------------------------------------
# Every task must end in PASS. An error, a time-out, an undecided proof or a
# status file that sby did not write fails the target.
formal-history:
	@rm -rf $(FORMAL_HISTORY_TASKS:%=$(FORMAL_HISTORY_WORK)_%)
	@mkdir -p $(dir $(FORMAL_HISTORY_WORK))
	@$(SBY) -f --sequential -j $(SBY_JOBS) --prefix $(FORMAL_HISTORY_WORK) \
	  $(FORMAL_HISTORY_SBY) $(FORMAL_HISTORY_TASKS) > $(FORMAL_HISTORY_WORK).log 2>&1; \
	  status=$$?; \
	  grep -E "summary: +(failed|reached|Elapsed clock)|DONE" $(FORMAL_HISTORY_WORK).log \
	    | sed -E 's/^SBY [0-9:]+ \[.*_([a-z]+)\] /\1 /'; \
	  for task in $(FORMAL_HISTORY_TASKS); do \
	    verdict=$$(cut -d ' ' -f 1 $(FORMAL_HISTORY_WORK)_$$task/status 2>/dev/null); \
	    if [ "$$verdict" = PASS ]; then echo "pass  history_forward/$$task"; \
	    else echo "FAIL  history_forward/$$task: $${verdict:-no status}"; status=1; fi; \
	  done; \
	  if [ $$status = 0 ]; then echo PASS; else echo "FAIL, see $(FORMAL_HISTORY_WORK).log"; exit 1; fi

# The same proof with the ingest replaced by free requests must find a
# sample that is forwarded.
formal-history-bad:
	@mkdir -p $(FORMAL_BUILD)/bad
	@sed 's|^rtl/rls_ingest.sv$$|rls_ingest.sv $(CHECK_CASES)/history_ingest_bad.sv|' $(HISTORY_SBY) \
	  > $(FORMAL_BUILD)/bad/history_forward.sby
	@grep -q "history_ingest_bad.sv" $(FORMAL_BUILD)/bad/history_forward.sby || { \
	  echo "bad input formal_history: rtl/rls_ingest.sv is not listed in $(HISTORY_SBY)"; exit 1; }
	$(call expect_fail,formal_history,$(MAKE) --no-print-directory formal-history \
	  FORMAL_HISTORY_SBY=$(FORMAL_BUILD)/bad/history_forward.sby FORMAL_HISTORY_TASKS=prove \
	  FORMAL_HISTORY_WORK=$(FORMAL_BUILD)/bad/history_forward,failed assertion history_forward.sample_never_forwarded)
