# =============================================================================
# eco.mk : patched RTL and synthesis of the slice's ECO revisions
# =============================================================================
# This fragment is read before rls_slice.mk, so its target names spell out
# the block, and the file lists are expanded only when a recipe runs.
SLICE_B_BUILD := $(BUILD)/rls_slice_b
SLICE_C_BUILD := $(BUILD)/rls_slice_c
ECO1_PATCH    := eco/eco1_update_skip.patch
ECO2_PATCH    := eco/eco2_saturation_flag.patch
SLICE_B_RTL    = $(SLICE_RTL:rtl/%=$(SLICE_B_BUILD)/rtl/%)
SLICE_C_RTL    = $(SLICE_RTL:rtl/%=$(SLICE_C_BUILD)/rtl/%)
PATCH         := patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=-

.PHONY: eco-rtl-b eco-rtl-c eco-synth-b eco-synth-c

eco-rtl-b:   $(SLICE_B_BUILD)/patch/patch.log
eco-rtl-c:   $(SLICE_C_BUILD)/patch/patch.log
eco-synth-b: $(SLICE_B_BUILD)/synth/rls_slice.v
eco-synth-c: $(SLICE_C_BUILD)/synth/rls_slice.v

# $(call eco_patch,BUILD,PATCHES) copies the slice's RTL into BUILD/rtl and
# applies the patches in order. A patch that needs an offset or fuzz, or
# that fails, leaves no RTL behind.
define eco_patch
	@rm -rf $(1)/patch/rtl $(1)/rtl $(1)/patch/patch.log
	@mkdir -p $(1)/patch/rtl
	@cp $(SLICE_RTL) $(1)/patch/rtl/
	@: > $(1)/patch/patch.log.new
	@for file in $(2); do \
	  echo "patch: $$file" >> $(1)/patch/patch.log.new; \
	  $(PATCH) -d $(1)/patch < $$file >> $(1)/patch/patch.log.new 2>&1 \
	    || { cat $(1)/patch/patch.log.new; echo "eco: $$file does not apply"; exit 1; }; \
	done
	@if grep -E "offset|fuzz" $(1)/patch/patch.log.new; then \
	  echo "eco: a patch applies only with an offset or fuzz"; exit 1; fi
	@mv $(1)/patch/rtl $(1)/rtl
	@mv $(1)/patch/patch.log.new $(1)/patch/patch.log
	@echo "eco: $(words $(SLICE_RTL)) files in $(1)/rtl, patched by $(2)"
endef

define eco_synth
	$(call run_logged,$(SLICE) revision $(1) synthesis,$(@D)/synth.log,\
	  $(SLICE_ENV) FLOW_BUILD=$(2) FLOW_OUT=$(@D) FLOW_RTL="$(3)" $(YOSYS) -c flow/synth.tcl)
	@awk '/=== design hierarchy ===/{found = 1} found && $$3 == "$(SLICE)" {print "cells after synthesis: " $$1; exit}' $(@D)/stat.rpt
endef

# -----------------------------------------------------------------------------
# Revision B: update skip
# -----------------------------------------------------------------------------
$(SLICE_B_BUILD)/patch/inputs.sha256: FORCE
	$(call write_stamp,$(SLICE) design,$(SLICE_RTL) $(ECO1_PATCH),)

$(SLICE_B_BUILD)/patch/patch.log: $(SLICE_B_BUILD)/patch/inputs.sha256
	$(call eco_patch,$(SLICE_B_BUILD),$(ECO1_PATCH))

$(SLICE_B_BUILD)/synth/inputs.sha256: $(SLICE_B_BUILD)/patch/patch.log FORCE
	$(call write_stamp,$(SLICE) design synth,$(SLICE_B_RTL) flow/synth.tcl flow/common/kit.tcl,)

$(SLICE_B_BUILD)/synth/rls_slice.v: $(SLICE_B_BUILD)/synth/inputs.sha256
	$(call eco_synth,B,$(SLICE_B_BUILD),$(SLICE_B_RTL))

# -----------------------------------------------------------------------------
# Revision C: update skip and saturation flag
# -----------------------------------------------------------------------------
$(SLICE_C_BUILD)/patch/inputs.sha256: FORCE
	$(call write_stamp,$(SLICE) design,$(SLICE_RTL) $(ECO1_PATCH) $(ECO2_PATCH),)

$(SLICE_C_BUILD)/patch/patch.log: $(SLICE_C_BUILD)/patch/inputs.sha256
	$(call eco_patch,$(SLICE_C_BUILD),$(ECO1_PATCH) $(ECO2_PATCH))

$(SLICE_C_BUILD)/synth/inputs.sha256: $(SLICE_C_BUILD)/patch/patch.log FORCE
	$(call write_stamp,$(SLICE) design synth,$(SLICE_C_RTL) flow/synth.tcl flow/common/kit.tcl,)

$(SLICE_C_BUILD)/synth/rls_slice.v: $(SLICE_C_BUILD)/synth/inputs.sha256
	$(call eco_synth,C,$(SLICE_C_BUILD),$(SLICE_C_RTL))
