# =============================================================================
# revisions.mk : layout stages of the slice's ECO revisions
# =============================================================================
# Each revision starts from the routed database of the one before it:
# B from the base, C from B. Its cone file lists the cells that the patched
# RTL's synthesis puts between the changed registers or ports and the logic
# that the start database already has.
ECO1_TARGETS := sequencer/writeback_enable*
ECO2_TARGETS := port:res_data[162]
SLICE_A_FINAL := $(BUILD)/rls_slice/final

REVISION_TCL := flow/common/setup.tcl flow/common/kit.tcl flow/rls_slice/setup.tcl flow/common/trim.tcl \
                flow/rls_slice/scan.tcl flow/rls_slice/eco_cone.tcl flow/rls_slice/eco_change.tcl \
                flow/revisions.mk

.PHONY: eco-layout-b eco-layout-c eco-views-b eco-views-c

eco-layout-b: $(SLICE_B_BUILD)/final/rls_slice.gds
eco-layout-c: $(SLICE_C_BUILD)/final/rls_slice.gds
eco-views-b:  $(SLICE_B_BUILD)/views/rls_slice.lef
eco-views-c:  $(SLICE_C_BUILD)/views/rls_slice.lef

# $(call revision_eco,BUILD,START,PREFIX,TARGETS) runs the three steps of
# an ECO stage: the start database's cell names, the cones, the change.
define revision_eco
	$(call run_logged,$(SLICE) $(3) start names,$(1)/eco/names.log,\
	  $(SLICE_ENV) FLOW_BUILD=$(1) FLOW_ECO_START=$(2) FLOW_ECO_PREFIX=$(3) FLOW_ECO_STEP=names \
	  $(OPENROAD) flow/rls_slice/eco_change.tcl)
	$(call run_logged,$(SLICE) $(3) cones,$(1)/eco/cone.log,\
	  $(SLICE_ENV) FLOW_BUILD=$(1) FLOW_ECO_NETLIST=$(1)/synth/rls_slice.v FLOW_ECO_TARGETS='$(4)' \
	  FLOW_ECO_EXISTING=$(1)/eco/existing.txt FLOW_ECO_CONE=$(1)/eco/cone.tcl \
	  $(OPENROAD) flow/rls_slice/eco_cone.tcl)
	@grep "^eco_cone:" $(1)/eco/cone.log
	$(call run_logged,$(SLICE) $(3) change,$(1)/eco/eco.log,\
	  $(SLICE_ENV) FLOW_BUILD=$(1) FLOW_ECO_START=$(2) FLOW_ECO_PREFIX=$(3) FLOW_ECO_STEP=apply \
	  $(OPENROAD) flow/rls_slice/eco_change.tcl)
	@grep "^eco:" $(1)/eco/eco.log
endef

define revision_final
	$(call run_logged,$(SLICE) revision $(2) final,$(1)/final/final.log,\
	  $(SLICE_ENV) FLOW_BUILD=$(1) $(OPENROAD) flow/common/final.tcl)
	$(call run_logged,$(SLICE) revision $(2) threshold swaps,$(1)/final/trim.log,\
	  $(SLICE_ENV) FLOW_BUILD=$(1) FLOW_KEEP_CLOCK=1 $(OPENROAD) flow/common/trim.tcl)
	@grep "^trim:" $(1)/final/trim.log
endef

define revision_views
	$(call run_logged,$(SLICE) revision $(2) fast view,$(1)/views/views_fast.log,\
	  $(SLICE_ENV) FLOW_BUILD=$(1) FLOW_VIEW_STAGE=final FLOW_CORNER=fast $(OPENROAD) flow/common/views.tcl)
	$(call run_logged,$(SLICE) revision $(2) typical view,$(1)/views/views_typical.log,\
	  $(SLICE_ENV) FLOW_BUILD=$(1) FLOW_VIEW_STAGE=final FLOW_CORNER=typical $(OPENROAD) flow/common/views.tcl)
	$(call run_logged,$(SLICE) revision $(2) slow view and abstract,$(1)/views/views_slow.log,\
	  $(SLICE_ENV) FLOW_BUILD=$(1) FLOW_VIEW_STAGE=final FLOW_CORNER=slow $(OPENROAD) flow/common/views.tcl)
	@cp $(1)/final/rls_slice.spef $(1)/views/rls_slice.spef
endef

# -----------------------------------------------------------------------------
# Revision B: ECO 1 on the base
# -----------------------------------------------------------------------------
$(SLICE_B_BUILD)/eco/inputs.sha256: $(SLICE_A_FINAL)/inputs.sha256 $(SLICE_B_BUILD)/synth/inputs.sha256 FORCE
	$(call write_stamp,rls_slice design route eco,$(REVISION_TCL),$(SLICE_A_FINAL)/inputs.sha256 $(SLICE_B_BUILD)/synth/inputs.sha256)

$(SLICE_B_BUILD)/eco/rls_slice.odb: $(SLICE_B_BUILD)/eco/inputs.sha256 | $(SLICE_A_FINAL)/rls_slice.gds $(SLICE_B_BUILD)/synth/rls_slice.v
	$(call revision_eco,$(SLICE_B_BUILD),$(SLICE_A_FINAL)/rls_slice.odb,eco1,$(ECO1_TARGETS))

$(SLICE_B_BUILD)/final/rls_slice.gds: $(SLICE_B_BUILD)/eco/rls_slice.odb
	$(call revision_final,$(SLICE_B_BUILD),B)

$(SLICE_B_BUILD)/views/rls_slice.lef: $(SLICE_B_BUILD)/final/rls_slice.gds
	$(call revision_views,$(SLICE_B_BUILD),B)

# -----------------------------------------------------------------------------
# Revision C: ECO 2 on revision B
# -----------------------------------------------------------------------------
$(SLICE_C_BUILD)/eco/inputs.sha256: $(SLICE_B_BUILD)/eco/inputs.sha256 $(SLICE_C_BUILD)/synth/inputs.sha256 FORCE
	$(call write_stamp,rls_slice design route eco,$(REVISION_TCL),$(SLICE_B_BUILD)/eco/inputs.sha256 $(SLICE_C_BUILD)/synth/inputs.sha256)

$(SLICE_C_BUILD)/eco/rls_slice.odb: $(SLICE_C_BUILD)/eco/inputs.sha256 | $(SLICE_B_BUILD)/final/rls_slice.gds $(SLICE_C_BUILD)/synth/rls_slice.v
	$(call revision_eco,$(SLICE_C_BUILD),$(SLICE_B_BUILD)/final/rls_slice.odb,eco2,$(ECO2_TARGETS))

$(SLICE_C_BUILD)/final/rls_slice.gds: $(SLICE_C_BUILD)/eco/rls_slice.odb
	$(call revision_final,$(SLICE_C_BUILD),C)

$(SLICE_C_BUILD)/views/rls_slice.lef: $(SLICE_C_BUILD)/final/rls_slice.gds
	$(call revision_views,$(SLICE_C_BUILD),C)

# -----------------------------------------------------------------------------
# Pictures with the new cells marked
# -----------------------------------------------------------------------------
.PHONY: eco-picture-b eco-picture-c
eco-picture-b: REVISION_BUILD = $(SLICE_B_BUILD)
eco-picture-c: REVISION_BUILD = $(SLICE_C_BUILD)

eco-picture-b eco-picture-c:
	$(call run_logged,$(SLICE) $@ cell boxes,$(REVISION_BUILD)/eco/boxes.log,\
	  $(SLICE_ENV) FLOW_BUILD=$(REVISION_BUILD) FLOW_STAGE=eco FLOW_PICTURE_MARK=$(REVISION_BUILD)/eco/new_cells.txt \
	  $(OPENROAD) flow/common/picture.tcl)
	$(call run_logged,$(SLICE) $@ picture,$(REVISION_BUILD)/eco/picture.log,\
	  klayout -zz -r flow/common/picture.py -rd boxes=$(REVISION_BUILD)/eco/cells.tsv \
	    -rd image=$(REVISION_BUILD)/eco/$(SLICE).png)
	@grep "^picture:" $(REVISION_BUILD)/eco/picture.log
