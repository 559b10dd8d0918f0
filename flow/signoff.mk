# =============================================================================
# signoff.mk : both levels to GDS, sign-off and hand-off views
# =============================================================================
SIGNOFF_BUILD  := $(BUILD)/signoff
SIGNOFF_STATUS := $(SIGNOFF_BUILD)/status
HANDOFF        := $(BUILD)/handoff
SIGNOFF_ARGS   ?=

SIGNOFF_STEPS := signoff-slice signoff-top slice-scan-check top-scan-final slice-vt-check \
                 top-vt-check xcheck-final own-checks-final signoff-slice-b signoff-slice-c \
                 signoff-top-c slice-b-scan-check slice-c-scan-check slice-floor-check \
                 slice-b-floor-check slice-c-floor-check handoff-final
SIGNOFF_BUILDS := signoff-build-slice signoff-build-b signoff-build-c signoff-build-top \
                  signoff-build-top-c

.PHONY: signoff signoff-build signoff-verdict handoff $(SIGNOFF_STEPS) $(SIGNOFF_BUILDS)
.PHONY: slice-scan-check slice-vt-check top-vt-check slice-b-scan-check slice-c-scan-check
.PHONY: slice-floor-check slice-b-floor-check slice-c-floor-check

# make -j 3 signoff builds the slice, then the top on the routed slice's
# views beside the ECO revisions, and runs each sign-off run and check as
# soon as what it reads is built, side by side where they are independent.
# Each step keeps its exit status, so every step runs, and the verdict
# fails if any of them failed. The builds run in order along each chain, so
# that no two sessions write one stage.
signoff: signoff-verdict

signoff-build: $(SIGNOFF_BUILDS)

signoff-build-slice:
	$(MAKE) slice-final slice-views

signoff-build-b: signoff-build-slice
	$(MAKE) eco-views-b

signoff-build-c: signoff-build-b
	$(MAKE) eco-views-c

signoff-build-top: signoff-build-slice
	$(MAKE) TOP_SLICE_STAGE=final top-final top-handoff

signoff-build-top-c: signoff-build-top signoff-build-c
	$(MAKE) TOP_SLICE_STAGE=final top-final-c top-views-c

signoff-slice slice-scan-check slice-vt-check slice-floor-check: signoff-build-slice
signoff-slice-b slice-b-scan-check slice-b-floor-check: signoff-build-b
signoff-slice-c slice-c-scan-check slice-c-floor-check: signoff-build-c
signoff-top top-scan-final top-vt-check own-checks-final: signoff-build-top
signoff-top-c: signoff-build-top-c
handoff-final: signoff-build-top-c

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

# The ECO revisions of the slice, and the top on revision C's views with its
# own layout unchanged.
signoff-slice-b:
	$(call signoff_step,$@,signoff run signoff/rls_slice_b.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_BUILD)/rls_slice_b)

signoff-slice-c:
	$(call signoff_step,$@,signoff run signoff/rls_slice_c.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_BUILD)/rls_slice_c)

signoff-top-c: signoff-slice-c
	$(call signoff_step,$@,signoff run signoff/rls_top_c.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_BUILD)/rls_top_c)

# -----------------------------------------------------------------------------
# Own checks on the final layouts
# -----------------------------------------------------------------------------
slice-scan-check:
	$(call signoff_step,$@,$(PYTHON) checks/scan_shift.py $(SLICE_BUILD)/final/$(SLICE).odb --top $(SLICE) \
	  --chains 4 --work $(SLICE_BUILD)/scan_shift)

top-scan-final:
	$(call signoff_step,$@,$(MAKE) --no-print-directory TOP_SLICE_STAGE=final top-scan-check)

slice-b-scan-check:
	$(call signoff_step,$@,$(PYTHON) checks/scan_shift.py $(SLICE_B_BUILD)/final/$(SLICE).odb --top $(SLICE) \
	  --chains 4 --work $(SLICE_B_BUILD)/scan_shift)

slice-c-scan-check:
	$(call signoff_step,$@,$(PYTHON) checks/scan_shift.py $(SLICE_C_BUILD)/final/$(SLICE).odb --top $(SLICE) \
	  --chains 4 --work $(SLICE_C_BUILD)/scan_shift)

# The routed slice and its revisions held to the floorplan and scan targets,
# utilization among them.
slice-floor-check:
	$(call signoff_step,$@,env $(SLICE_ENV) FLOW_STAGE=final $(OPENROAD) -python flow/check_floorplan.py)

slice-b-floor-check:
	$(call signoff_step,$@,env $(SLICE_ENV) FLOW_BUILD=$(SLICE_B_BUILD) FLOW_STAGE=final \
	  $(OPENROAD) -python flow/check_floorplan.py)

slice-c-floor-check:
	$(call signoff_step,$@,env $(SLICE_ENV) FLOW_BUILD=$(SLICE_C_BUILD) FLOW_STAGE=final \
	  $(OPENROAD) -python flow/check_floorplan.py)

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
# Hand-off
# -----------------------------------------------------------------------------
# For the base and for revision C, one folder a level: GDS, DEF, abstract,
# Liberty by corner, netlists with and without physical cells, the sign-off
# run's SPEF by corner, the SDC of each mode, the pin order and a manifest.
# The top is the same layout in both, and its GDS, parasitics and timing
# views in revision C carry revision C's slice.
HANDOFF_CORNERS := slow fast typical
HANDOFF_SPEF    := slow=SS fast=FF typical=TT

# $(call handoff_level,FOLDER,BLOCK,GDS AND DEF,ODB,VIEWS,SIGNOFF RUN,SDC...)
define handoff_level
	@mkdir -p $(1)
	cp $(3) $(5)/$(2).lef $(5)/$(2).v $(HANDOFF_CORNERS:%=$(5)/$(2)_%.lib) $(7) $(1)/
	@for pair in $(HANDOFF_SPEF); do \
	  cp $(6)/parasitics/$${pair#*=}.spef $(1)/$(2)_$${pair%=*}.spef || exit 1; done
	$(call run_logged,$(2) hand-off netlist and pins,$(1)/handoff.log,FLOW_BLOCK=$(2) FLOW_BUILD=$(1) FLOW_CORES=$(NUM_CORES) FLOW_HANDOFF_ODB=$(4) FLOW_HANDOFF_DIR=$(1) $(OPENROAD) flow/common/handoff.tcl)
	@rm -f $(1)/handoff.log
endef

define handoff_manifest
	@cd $(1) && { echo "# Generated by make handoff: sha256 of every hand-off file"; \
	  find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum; } > MANIFEST.sha256
	@echo "handoff: $$(grep -c '  ' $(1)/MANIFEST.sha256) files in $(1)"
endef

SLICE_HANDOFF_SDC = constraints/rls_common.sdc constraints/$(SLICE).sdc constraints/$(SLICE).func.sdc \
                    constraints/$(SLICE).shift.sdc
TOP_HANDOFF_SDC   = $(TOP_BUILD)/handoff/constraints/*.sdc

# The hand-off takes each level's SPEF from its sign-off run.
handoff-final: signoff-top signoff-top-c signoff-slice-c
	$(call signoff_step,$@,$(MAKE) --no-print-directory TOP_SLICE_STAGE=final handoff)

BASE_SLICE_FILES = $(SLICE_BUILD)/final/$(SLICE).gds $(SLICE_BUILD)/final/$(SLICE).def
REV_C_SLICE_FILES = $(SLICE_C_BUILD)/final/$(SLICE).gds $(SLICE_C_BUILD)/final/$(SLICE).def
BASE_TOP_FILES = $(TOP_BUILD)/handoff/$(TOP).gds $(TOP_BUILD)/final/$(TOP).def
REV_C_TOP_FILES = $(TOP_C_BUILD)/final/$(TOP).gds $(TOP_BUILD)/final/$(TOP).def

handoff:
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	$(call handoff_level,$(HANDOFF)/base/$(SLICE),$(SLICE),$(BASE_SLICE_FILES),$(SLICE_BUILD)/final/$(SLICE).odb,$(SLICE_BUILD)/views,$(SIGNOFF_BUILD)/rls_slice,$(SLICE_HANDOFF_SDC))
	$(call handoff_level,$(HANDOFF)/base/$(TOP),$(TOP),$(BASE_TOP_FILES),$(TOP_BUILD)/final/$(TOP).odb,$(TOP_BUILD)/handoff,$(SIGNOFF_BUILD)/rls_top,$(TOP_HANDOFF_SDC))
	$(call handoff_level,$(HANDOFF)/revision_c/$(SLICE),$(SLICE),$(REV_C_SLICE_FILES),$(SLICE_C_BUILD)/final/$(SLICE).odb,$(SLICE_C_BUILD)/views,$(SIGNOFF_BUILD)/rls_slice_c,$(SLICE_HANDOFF_SDC))
	$(call handoff_level,$(HANDOFF)/revision_c/$(TOP),$(TOP),$(REV_C_TOP_FILES),$(TOP_C_BUILD)/final/$(TOP).odb,$(TOP_C_BUILD)/views,$(SIGNOFF_BUILD)/rls_top_c,$(TOP_HANDOFF_SDC))
	$(call handoff_manifest,$(HANDOFF))
