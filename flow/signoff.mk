# =============================================================================
# signoff.mk : both levels to GDS, sign-off and hand-off views
# =============================================================================
SIGNOFF_BUILD  := $(BUILD)/signoff
SIGNOFF_STATUS := $(SIGNOFF_BUILD)/status
HANDOFF        := $(BUILD)/handoff
SIGNOFF_ARGS   ?=

SIGNOFF_STEPS := signoff-slice signoff-top slice-scan-check top-scan-final slice-vt-check \
                 top-vt-check xcheck-final own-checks-final

.PHONY: signoff signoff-build signoff-verdict handoff $(SIGNOFF_STEPS)
.PHONY: slice-scan-check slice-vt-check top-vt-check

# make -j 3 signoff builds the slice, then the top on the routed slice's
# views, and then runs every sign-off run and check, side by side where they
# are independent. Each step keeps its exit status, so every step runs, and
# the verdict fails if any of them failed.
signoff: signoff-verdict

signoff-build:
	$(MAKE) slice-final slice-views
	$(MAKE) TOP_SLICE_STAGE=final top-final top-handoff
	$(MAKE) handoff

$(SIGNOFF_STEPS): signoff-build

signoff-verdict: $(SIGNOFF_STEPS)
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  status=$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null || echo missing); \
	  echo "signoff: $$step exit $$status, log $(SIGNOFF_STATUS)/$$step.log"; \
	  [ "$$status" = 0 ] || failed="$$failed $$step"; done; \
	  if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	  echo "signoff: every sign-off run and check passed"

# $(call signoff_step,NAME,COMMAND) runs a step with its output in a log
# and its exit status in a file, and shows the log's end.
define signoff_step
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/$(1)
	@echo "signoff: $(1)"
	@$(2) > $(SIGNOFF_STATUS)/$(1).log 2>&1; echo $$? > $(SIGNOFF_STATUS)/$(1)
	@tail -n 3 $(SIGNOFF_STATUS)/$(1).log
endef

# -----------------------------------------------------------------------------
# Sign-off runs
# -----------------------------------------------------------------------------
# The top's levels check reads the slice's run from $(SIGNOFF_BUILD)/rls_slice,
# so the top runs after it.
signoff-slice:
	$(call signoff_step,$@,signoff run signoff/rls_slice.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_BUILD)/rls_slice)

signoff-top: signoff-slice
	$(call signoff_step,$@,signoff run signoff/rls_top.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_BUILD)/rls_top)

# -----------------------------------------------------------------------------
# Own checks on the final layouts
# -----------------------------------------------------------------------------
slice-scan-check:
	$(call signoff_step,$@,$(PYTHON) checks/scan_shift.py $(SLICE_BUILD)/final/$(SLICE).odb --top $(SLICE) \
	  --chains 4 --work $(SLICE_BUILD)/scan_shift)

top-scan-final:
	$(call signoff_step,$@,$(MAKE) --no-print-directory TOP_SLICE_STAGE=final top-scan-check)

slice-vt-check:
	$(call signoff_step,$@,$(PYTHON) checks/vt_share.py $(SLICE_BUILD)/final/$(SLICE).odb)

top-vt-check:
	$(call signoff_step,$@,$(PYTHON) checks/vt_share.py $(TOP_BUILD)/final/$(TOP).odb \
	  --block $(SLICE)=$(SLICE_BUILD)/final/$(SLICE).odb)

xcheck-final:
	$(call signoff_step,$@,$(MAKE) --no-print-directory ci-xcheck)

# The summed IR drop reads both sign-off runs.
own-checks-final: signoff-top
	$(call signoff_step,$@,$(MAKE) --no-print-directory TOP_SLICE_STAGE=final own-checks)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# GDS, abstract, Liberty by corner, netlist, SPEF and the sign-off SDCs of
# each level, in one folder a level.
HANDOFF_CORNERS := slow fast typical

handoff:
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/$(SLICE) $(HANDOFF)/$(TOP)
	cp $(SLICE_BUILD)/final/$(SLICE).gds $(SLICE_BUILD)/views/$(SLICE).lef $(SLICE_BUILD)/views/$(SLICE).v \
	  $(SLICE_BUILD)/views/$(SLICE).spef $(HANDOFF_CORNERS:%=$(SLICE_BUILD)/views/$(SLICE)_%.lib) \
	  $(HANDOFF)/$(SLICE)/
	cp constraints/rls_common.sdc constraints/$(SLICE).sdc constraints/$(SLICE).func.sdc \
	  constraints/$(SLICE).shift.sdc $(HANDOFF)/$(SLICE)/
	cp $(TOP_BUILD)/handoff/$(TOP).gds $(TOP_BUILD)/handoff/$(TOP).lef $(TOP_BUILD)/handoff/$(TOP).v \
	  $(TOP_BUILD)/handoff/$(TOP).spef $(HANDOFF_CORNERS:%=$(TOP_BUILD)/handoff/$(TOP)_%.lib) \
	  $(TOP_BUILD)/handoff/constraints/*.sdc $(HANDOFF)/$(TOP)/
	@ls -l $(HANDOFF)/*
