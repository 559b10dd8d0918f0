# =============================================================================
# rls_top_c.mk : the top on revision C's slice
# =============================================================================
# Kept apart from revisions.mk, which is part of the stamps of the slice's
# revisions, so that a change here does not run them again.

# The top's routed and patched database is taken as it is, and only its GDS is
# merged again with revision C's slice, whose views the top is signed off on.
TOP_C_BUILD := $(BUILD)/rls_top_c

.PHONY: top-final-c top-views-c
top-final-c: $(TOP_C_BUILD)/final/rls_top.gds
top-views-c: $(TOP_C_BUILD)/views/rls_top.lef

$(TOP_C_BUILD)/final/inputs.sha256: $(BUILD)/rls_top/patch/inputs.sha256 $(SLICE_C_BUILD)/eco/inputs.sha256 FORCE
	$(call write_stamp,rls_top design hardened route,flow/rls_top/final.tcl flow/rls_top_c.mk,$(BUILD)/rls_top/patch/inputs.sha256 $(SLICE_C_BUILD)/eco/inputs.sha256)

$(TOP_C_BUILD)/final/rls_top.gds: $(TOP_C_BUILD)/final/inputs.sha256 | $(BUILD)/rls_top/patch/rls_top.odb $(SLICE_C_BUILD)/views/rls_slice.lef
	@mkdir -p $(TOP_C_BUILD)/patch
	cp $(BUILD)/rls_top/patch/rls_top.odb $(TOP_C_BUILD)/patch/rls_top.odb
	$(call run_logged,rls_top final on revision C,$(@D)/final.log,\
	  $(TOP_ENV) FLOW_BUILD=$(TOP_C_BUILD) FLOW_SLICE_VIEWS=$(SLICE_C_BUILD)/views \
	  FLOW_SLICE_GDS=$(SLICE_C_BUILD)/final/rls_slice.gds $(OPENROAD) flow/rls_top/final.tcl)

# The top's timing views on revision C's slice views, one session a corner.
define top_c_view
	$(call run_logged,rls_top revision C $(1) view,$(TOP_C_BUILD)/views/views_$(1).log,\
	  $(TOP_ENV) FLOW_BUILD=$(TOP_C_BUILD) FLOW_SLICE_VIEWS=$(SLICE_C_BUILD)/views \
	  FLOW_VIEW_STAGE=final FLOW_CORNER=$(1) $(OPENROAD) flow/common/views.tcl)
endef

$(TOP_C_BUILD)/views/rls_top.lef: $(TOP_C_BUILD)/final/rls_top.gds
	$(call top_c_view,fast)
	$(call top_c_view,typical)
	$(call top_c_view,slow)
