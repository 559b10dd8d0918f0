# =============================================================================
# rls_slice.mk : slice flow stages from RTL to hand-off views
# =============================================================================
SLICE       := rls_slice
SLICE_BUILD := $(BUILD)/$(SLICE)
SLICE_SDC   ?= constraints/rls_slice.sdc
SLICE_RTL   ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(SLICE).json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(SLICE_RTL)),)
SLICE_RTL   := $(filter-out rtl/models/%,$(wildcard rtl/*.sv))
endif

SLICE_ENV   := FLOW_BLOCK=$(SLICE) FLOW_BUILD=$(SLICE_BUILD) FLOW_CORES=$(NUM_CORES) FLOW_SDC=$(SLICE_SDC) \
               FLOW_PYTHON=$(PYTHON)
SLICE_TCL   := flow/common/setup.tcl flow/common/kit.tcl
SLICE_CONSTRAINTS = $(SLICE_SDC) $(filter-out $(SLICE_SDC),$(wildcard constraints/rls_common*.sdc))

# The floorplan check runs after every stage and its figures are kept beside
# the stage's database. Its verdict gates slice-check and ci-flow only.
define stage_check
	@$(SLICE_ENV) FLOW_STAGE=$(1) $(OPENROAD) -python flow/check_floorplan.py \
	  > $(SLICE_BUILD)/$(1)/check.log 2>&1 || true
	@grep "utilization\|FAIL\|^check:" $(SLICE_BUILD)/$(1)/check.log
endef

.PHONY: slice-synth slice-floorplan slice-global slice-place slice-cts slice-route slice-eco
.PHONY: slice-final slice-views slice-views-place slice-check slice-picture ci-flow ci-flow-bad
.PHONY: slice-hold-report slice-clock-report

slice-synth:     $(SLICE_BUILD)/synth/$(SLICE).v
slice-floorplan: $(SLICE_BUILD)/floorplan/$(SLICE).odb
slice-global:    $(SLICE_BUILD)/global/$(SLICE).odb
slice-place:     $(SLICE_BUILD)/place/$(SLICE).odb
slice-cts:       $(SLICE_BUILD)/cts/$(SLICE).odb
slice-route:     $(SLICE_BUILD)/route/$(SLICE).odb
slice-eco:       $(SLICE_BUILD)/eco/$(SLICE).odb
slice-final:     $(SLICE_BUILD)/final/$(SLICE).gds
slice-views:     $(SLICE_BUILD)/views/$(SLICE).lef

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
$(SLICE_BUILD)/synth/inputs.sha256: FORCE
	$(call write_stamp,$(SLICE) design synth,$(SLICE_RTL) flow/synth.tcl flow/common/kit.tcl,)

$(SLICE_BUILD)/synth/$(SLICE).v: $(SLICE_BUILD)/synth/inputs.sha256
	$(call run_logged,$(SLICE) synthesis,$(@D)/synth.log,\
	  $(SLICE_ENV) FLOW_OUT=$(@D) FLOW_RTL="$(SLICE_RTL)" $(YOSYS) -c flow/synth.tcl)
	@awk '/=== design hierarchy ===/{found = 1} found && $$3 == "$(SLICE)" {print "cells after synthesis: " $$1; exit}' $(@D)/stat.rpt

# -----------------------------------------------------------------------------
# Floorplan, global placement, placement
# -----------------------------------------------------------------------------
$(SLICE_BUILD)/floorplan/inputs.sha256: $(SLICE_BUILD)/synth/inputs.sha256 FORCE
	$(call write_stamp,$(SLICE) design route floorplan scan,\
	  $(SLICE_TCL) $(SLICE_CONSTRAINTS) flow/common/pins.tcl flow/$(SLICE)/floorplan.tcl \
	  flow/$(SLICE)/pdn.tcl flow/$(SLICE)/scan.tcl,$<)

$(SLICE_BUILD)/floorplan/$(SLICE).odb: $(SLICE_BUILD)/floorplan/inputs.sha256 | $(SLICE_BUILD)/synth/$(SLICE).v
	$(call run_logged,$(SLICE) floorplan,$(@D)/floorplan.log,\
	  $(SLICE_ENV) $(OPENROAD) flow/$(SLICE)/floorplan.tcl)
	$(call stage_check,floorplan)

$(SLICE_BUILD)/global/inputs.sha256: $(SLICE_BUILD)/floorplan/inputs.sha256 FORCE
	$(call write_stamp,$(SLICE) design route place scan,\
	  $(SLICE_TCL) $(SLICE_CONSTRAINTS) flow/common/global.tcl flow/$(SLICE)/scan.tcl \
	  flow/$(SLICE)/ports.tcl,$<)

$(SLICE_BUILD)/global/$(SLICE).odb: $(SLICE_BUILD)/global/inputs.sha256 | $(SLICE_BUILD)/floorplan/$(SLICE).odb
	$(call run_logged,$(SLICE) global placement,$(@D)/global.log,\
	  $(SLICE_ENV) $(OPENROAD) flow/common/global.tcl)
	$(call stage_check,global)

$(SLICE_BUILD)/place/inputs.sha256: $(SLICE_BUILD)/global/inputs.sha256 FORCE
	$(call write_stamp,$(SLICE) design route place,\
	  $(SLICE_TCL) $(SLICE_CONSTRAINTS) flow/common/place.tcl,$<)

$(SLICE_BUILD)/place/$(SLICE).odb: $(SLICE_BUILD)/place/inputs.sha256 | $(SLICE_BUILD)/global/$(SLICE).odb
	$(call run_logged,$(SLICE) placement,$(@D)/place.log,\
	  $(SLICE_ENV) $(OPENROAD) flow/common/place.tcl)
	$(call stage_check,place)

# -----------------------------------------------------------------------------
# Clock tree, routing, GDS
# -----------------------------------------------------------------------------
$(SLICE_BUILD)/cts/inputs.sha256: $(SLICE_BUILD)/place/inputs.sha256 FORCE
	$(call write_stamp,$(SLICE) design route place cts,\
	  $(SLICE_TCL) $(SLICE_CONSTRAINTS) flow/common/cts.tcl flow/common/sram_clock.tcl flow/$(SLICE)/clock.tcl \
	  flow/$(SLICE)/scan.tcl flow/$(SLICE)/restitch.tcl,$<)

$(SLICE_BUILD)/cts/$(SLICE).odb: $(SLICE_BUILD)/cts/inputs.sha256 | $(SLICE_BUILD)/place/$(SLICE).odb
	$(call run_logged,$(SLICE) clock tree,$(@D)/cts.log,\
	  $(SLICE_ENV) $(OPENROAD) flow/common/cts.tcl)
	$(call stage_check,cts)

$(SLICE_BUILD)/route/inputs.sha256: $(SLICE_BUILD)/cts/inputs.sha256 FORCE
	$(call write_stamp,$(SLICE) design route place cts,\
	  $(SLICE_TCL) $(SLICE_CONSTRAINTS) flow/common/route.tcl,$<)

$(SLICE_BUILD)/route/$(SLICE).odb: $(SLICE_BUILD)/route/inputs.sha256 | $(SLICE_BUILD)/cts/$(SLICE).odb
	$(call run_logged,$(SLICE) routing,$(@D)/route.log,\
	  $(SLICE_ENV) $(OPENROAD) flow/common/route.tcl)
	$(call stage_check,route)

# The last misses are repaired on the routed database, with extracted
# parasitics. A database without misses passes through unchanged.
$(SLICE_BUILD)/eco/inputs.sha256: $(SLICE_BUILD)/route/inputs.sha256 FORCE
	$(call write_stamp,$(SLICE) design route eco cts,\
	  $(SLICE_TCL) $(SLICE_CONSTRAINTS) flow/common/eco.tcl,$<)

$(SLICE_BUILD)/eco/$(SLICE).odb: $(SLICE_BUILD)/eco/inputs.sha256 | $(SLICE_BUILD)/route/$(SLICE).odb
	$(call run_logged,$(SLICE) routed repair,$(@D)/eco.log,\
	  $(SLICE_ENV) $(OPENROAD) flow/common/eco.tcl)
	$(call stage_check,eco)

$(SLICE_BUILD)/final/inputs.sha256: $(SLICE_BUILD)/eco/inputs.sha256 FORCE
	$(call write_stamp,$(SLICE) design route,\
	  $(SLICE_TCL) $(SLICE_CONSTRAINTS) flow/common/final.tcl flow/common/trim.tcl,$<)

$(SLICE_BUILD)/final/$(SLICE).gds: $(SLICE_BUILD)/final/inputs.sha256 | $(SLICE_BUILD)/eco/$(SLICE).odb
	$(call run_logged,$(SLICE) final,$(@D)/final.log,\
	  $(SLICE_ENV) $(OPENROAD) flow/common/final.tcl)
	$(call run_logged,$(SLICE) threshold swaps,$(@D)/trim.log,\
	  $(SLICE_ENV) $(OPENROAD) flow/common/trim.tcl)
	@grep "^trim:" $(@D)/trim.log
	$(call stage_check,final)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
$(SLICE_BUILD)/views/inputs.sha256: $(SLICE_BUILD)/final/inputs.sha256 FORCE
	$(call write_stamp,$(SLICE) design route,\
	  $(SLICE_TCL) $(SLICE_CONSTRAINTS) flow/common/views.tcl,$<)

$(SLICE_BUILD)/views/$(SLICE).lef: $(SLICE_BUILD)/views/inputs.sha256 | $(SLICE_BUILD)/final/$(SLICE).gds
	$(call slice_views,final,$(@D))
	@cp $(SLICE_BUILD)/final/$(SLICE).spef $(@D)/$(SLICE).spef

# Views of the placed slice, for the top's floorplan ahead of the final ones.
slice-views-place: $(SLICE_BUILD)/place/$(SLICE).odb
	$(call slice_views,place,$(SLICE_BUILD)/views_place)

define slice_views
	$(call run_logged,$(SLICE) fast view from $(1),$(2)/views_fast.log,\
	  $(SLICE_ENV) FLOW_VIEW_STAGE=$(1) FLOW_CORNER=fast $(OPENROAD) flow/common/views.tcl)
	$(call run_logged,$(SLICE) typical view from $(1),$(2)/views_typical.log,\
	  $(SLICE_ENV) FLOW_VIEW_STAGE=$(1) FLOW_CORNER=typical $(OPENROAD) flow/common/views.tcl)
	$(call run_logged,$(SLICE) slow view and abstract from $(1),$(2)/views_slow.log,\
	  $(SLICE_ENV) FLOW_VIEW_STAGE=$(1) FLOW_CORNER=slow $(OPENROAD) flow/common/views.tcl)
endef

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# STAGE picks the database that the floorplan check and the picture read.
STAGE ?= place
slice-check:
	@$(SLICE_ENV) FLOW_STAGE=$(STAGE) $(OPENROAD) -python flow/check_floorplan.py

slice-picture:
	$(call run_logged,$(SLICE) $(STAGE) cell boxes,$(SLICE_BUILD)/$(STAGE)/boxes.log,\
	  $(SLICE_ENV) FLOW_STAGE=$(STAGE) $(OPENROAD) flow/common/picture.tcl)
	$(call run_logged,$(SLICE) $(STAGE) picture,$(SLICE_BUILD)/$(STAGE)/picture.log,\
	  klayout -zz -r flow/common/picture.py -rd boxes=$(SLICE_BUILD)/$(STAGE)/cells.tsv \
	    -rd image=$(SLICE_BUILD)/$(STAGE)/$(SLICE).png)
	@grep "^picture:" $(SLICE_BUILD)/$(STAGE)/picture.log

# Hold buffers by the paths they serve, and insertion delay by clock branch.
slice-hold-report:
	$(call run_logged,$(SLICE) $(STAGE) hold buffers,$(SLICE_BUILD)/$(STAGE)/hold_buffers.log,\
	  $(SLICE_ENV) FLOW_STAGE=$(STAGE) $(OPENROAD) flow/common/hold_buffers.tcl)
	@cat $(SLICE_BUILD)/$(STAGE)/hold_buffers.rpt

slice-clock-report:
	$(call run_logged,$(SLICE) $(STAGE) clock branches,$(SLICE_BUILD)/$(STAGE)/clock_branches.log,\
	  $(SLICE_ENV) FLOW_STAGE=$(STAGE) $(OPENROAD) flow/rls_slice/clock_report.tcl)
	@cat $(SLICE_BUILD)/$(STAGE)/clock_branches.rpt

ci-flow: $(SLICE_BUILD)/global/$(SLICE).odb
	$(call run_logged,$(SLICE) constraint and supply checks,$(SLICE_BUILD)/global/ci_checks.log,\
	  $(SLICE_ENV) $(OPENROAD) flow/common/ci_checks.tcl)
	@grep "^ci:" $(SLICE_BUILD)/global/ci_checks.log
	@$(SLICE_ENV) FLOW_STAGE=global $(OPENROAD) -python flow/check_floorplan.py

# The floorplan check on the placed slice with a fifth of its logic removed
# must fail on utilization.
ci-flow-bad: ci-flow
	@mkdir -p $(CHECKS_BAD)
	@CHECK_DB=$(SLICE_BUILD)/global/$(SLICE).odb CHECK_BAD_DB=$(CHECKS_BAD)/util_low.odb \
	  $(OPENROAD) $(CHECK_CASES)/util_low.tcl > $(CHECKS_BAD)/util_low_db.log 2>&1 \
	  || { tail -n 5 $(CHECKS_BAD)/util_low_db.log; echo "bad input util_low: no database made"; exit 1; }
	$(call expect_fail,util_low,env $(SLICE_ENV) FLOW_STAGE=global FLOW_CHECK_DB=$(CHECKS_BAD)/util_low.odb \
	  $(OPENROAD) -python flow/check_floorplan.py,^FAIL  utilization)
