# =============================================================================
# rls_top.mk : top-level flow stages with the hardened slice
# =============================================================================
TOP       := rls_top
TOP_BUILD := $(BUILD)/$(TOP)
TOP_SDC   ?= constraints/rls_top.sdc

# The slice stands in the top as a macro, so its own RTL is left out here:
# the Liberty view of the slice defines the module for synthesis.
TOP_RTL   ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(TOP).json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(TOP_RTL)),)
TOP_RTL   := $(filter-out rtl/models/%,$(wildcard rtl/*.sv))
endif
TOP_RTL   := $(filter-out rtl/rls_slice.sv,$(TOP_RTL))

# Views of the slice, from its placed database until it is routed. The top's
# clock tree needs views of a slice with its own tree built: a placed slice
# has an ideal clock net, whose view claims 2.3 ns of insertion delay, and
# the tree builder would delay the top's registers to match it.
TOP_SLICE_DB     ?= $(BUILD)/rls_slice/place/rls_slice.odb
TOP_VIEW_CORNERS ?= slow fast typical
TOP_VIEWS        := $(TOP_BUILD)/slice_views

# TOP_SLICE_STAGE=final takes the views that slice-views writes from the
# routed slice, with its GDS. TOP_SLICE_VIEWS (and TOP_SLICE_GDS) on the
# command line name finished views that make must not rebuild: a missing
# file then stops the run.
TOP_SLICE_STAGE  ?= place
ifeq ($(origin TOP_SLICE_VIEWS),command line)
TOP_SLICE_GDS    ?= $(BUILD)/rls_slice/final/rls_slice.gds
TOP_SLICE_NETLIST ?= $(TOP_SLICE_VIEWS)/rls_slice.v
TOP_VIEW_DEPS    :=
TOP_GDS_DEPS     :=
else ifeq ($(TOP_SLICE_STAGE),final)
TOP_SLICE_VIEWS  := $(BUILD)/rls_slice/views
TOP_SLICE_GDS    := $(BUILD)/rls_slice/final/rls_slice.gds
TOP_SLICE_NETLIST := $(TOP_SLICE_VIEWS)/rls_slice.v
TOP_VIEW_DEPS    := $(TOP_SLICE_VIEWS)/rls_slice.lef
TOP_GDS_DEPS     := $(TOP_SLICE_GDS)
else ifeq ($(TOP_SLICE_STAGE),place)
TOP_SLICE_VIEWS  := $(TOP_VIEWS)
TOP_SLICE_GDS    :=
TOP_SLICE_NETLIST := $(TOP_SLICE_DB)
TOP_VIEW_DEPS     = $(TOP_VIEW_FILES)
TOP_GDS_DEPS     :=
else
$(error TOP_SLICE_STAGE is place or final, not $(TOP_SLICE_STAGE))
endif
TOP_VIEW_FILES   := $(TOP_VIEWS)/rls_slice.lef $(TOP_VIEW_CORNERS:%=$(TOP_VIEWS)/rls_slice_%.lib)
TOP_SLICE_FILES  := $(TOP_SLICE_VIEWS)/rls_slice.lef $(TOP_VIEW_CORNERS:%=$(TOP_SLICE_VIEWS)/rls_slice_%.lib)
TOP_VIEW_STAMP   := $(TOP_BUILD)/slice_views.sha256

# The top's setup reads these, in the flow's sessions and in the stamps.
export FLOW_SLICE_VIEWS := $(TOP_SLICE_VIEWS)
export FLOW_SLICE_GDS   := $(TOP_SLICE_GDS)

TOP_ENV   := FLOW_BLOCK=$(TOP) FLOW_BUILD=$(TOP_BUILD) FLOW_CORES=$(NUM_CORES) FLOW_SDC=$(TOP_SDC) \
             FLOW_PYTHON=$(PYTHON)
TOP_TCL   := flow/common/setup.tcl flow/common/kit.tcl flow/$(TOP)/setup.tcl
TOP_SCAN  := flow/$(TOP)/scan.tcl flow/rls_slice/scan.tcl
TOP_ZONES := flow/$(TOP)/zones.tcl flow/$(TOP)/ports.tcl flow/common/pins.tcl
TOP_CONSTRAINTS = $(TOP_SDC) $(filter-out $(TOP_SDC),$(wildcard constraints/rls_common*.sdc))
TOP_SIGNOFF_SDC := constraints/rls_top.func.sdc constraints/rls_top.shift.sdc

.PHONY: top-picture top-views top-synth top-floorplan top-global top-place top-check
.PHONY: top-cts top-route top-eco top-patch top-final top-handoff top-scan-check

top-views:     $(TOP_VIEW_FILES)
top-synth:     $(TOP_BUILD)/synth/$(TOP).v
top-floorplan: $(TOP_BUILD)/floorplan/$(TOP).odb
top-global:    $(TOP_BUILD)/global/$(TOP).odb
top-place:     $(TOP_BUILD)/place/$(TOP).odb
top-cts:       $(TOP_BUILD)/cts/$(TOP).odb
top-route:     $(TOP_BUILD)/route/$(TOP).odb
top-eco:       $(TOP_BUILD)/eco/$(TOP).odb
top-patch:     $(TOP_BUILD)/patch/$(TOP).odb
top-final:     $(TOP_BUILD)/final/$(TOP).gds
top-handoff:   $(TOP_BUILD)/handoff/$(TOP).lef

# -----------------------------------------------------------------------------
# Slice views
# -----------------------------------------------------------------------------
$(TOP_VIEWS)/inputs.sha256: $(TOP_SLICE_DB) FORCE
	$(call write_stamp,rls_slice design,\
	  $(TOP_SLICE_DB) flow/$(TOP)/slice_views.tcl flow/common/kit.tcl constraints/rls_slice.sdc \
	  constraints/rls_common.sdc,)

$(TOP_VIEWS)/rls_slice.lef: $(TOP_VIEWS)/inputs.sha256
	$(call run_logged,slice abstract,$(@D)/lef.log,\
	  FLOW_VIEW=lef FLOW_OUT=$(@D) FLOW_SLICE_DB=$(TOP_SLICE_DB) $(OPENROAD) flow/$(TOP)/slice_views.tcl)

$(TOP_VIEWS)/rls_slice_%.lib: $(TOP_VIEWS)/inputs.sha256
	$(call run_logged,slice $* view,$(@D)/$*.log,\
	  FLOW_VIEW=$* FLOW_OUT=$(@D) FLOW_SLICE_DB=$(TOP_SLICE_DB) $(OPENROAD) flow/$(TOP)/slice_views.tcl)

# The views in use are stamped by content, whichever stage wrote them.
$(TOP_VIEW_STAMP): $(TOP_VIEW_DEPS) FORCE
	@for file in $(TOP_SLICE_FILES); do \
	  test -f $$file || { echo "flow: slice view $$file is missing"; exit 1; }; \
	done
	$(call write_stamp,$(TOP) hardened,$(TOP_SLICE_FILES),)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The slice's Liberty view defines its module, so only its ports matter here.
$(TOP_BUILD)/synth/inputs.sha256: FORCE
	$(call write_stamp,$(TOP) design synth,$(TOP_RTL) flow/synth.tcl flow/common/kit.tcl,)

$(TOP_BUILD)/synth/$(TOP).v: $(TOP_BUILD)/synth/inputs.sha256 | $(TOP_VIEW_STAMP)
	$(call run_logged,$(TOP) synthesis,$(@D)/synth.log,\
	  $(TOP_ENV) FLOW_OUT=$(@D) FLOW_RTL="$(TOP_RTL)" $(YOSYS) -c flow/synth.tcl)
	@grep -A3 "=== design hierarchy ===" $(@D)/stat.rpt | tail -n 1 || true

# -----------------------------------------------------------------------------
# Floorplan, global placement, placement
# -----------------------------------------------------------------------------
$(TOP_BUILD)/floorplan/inputs.sha256: $(TOP_BUILD)/synth/inputs.sha256 $(TOP_VIEW_STAMP) FORCE
	$(call write_stamp,$(TOP) design hardened route floorplan pdn scan,\
	  $(TOP_TCL) $(TOP_CONSTRAINTS) $(TOP_SCAN) $(TOP_ZONES) flow/$(TOP)/floorplan.tcl \
	  flow/$(TOP)/pdn.tcl,$(TOP_BUILD)/synth/inputs.sha256 $(TOP_VIEW_STAMP))

$(TOP_BUILD)/floorplan/$(TOP).odb: $(TOP_BUILD)/floorplan/inputs.sha256 | $(TOP_BUILD)/synth/$(TOP).v
	$(call run_logged,$(TOP) floorplan,$(@D)/floorplan.log,\
	  $(TOP_ENV) $(OPENROAD) flow/$(TOP)/floorplan.tcl)

$(TOP_BUILD)/global/inputs.sha256: $(TOP_BUILD)/floorplan/inputs.sha256 FORCE
	$(call write_stamp,$(TOP) design hardened route floorplan place cts scan,\
	  $(TOP_TCL) $(TOP_CONSTRAINTS) $(TOP_SCAN) $(TOP_ZONES) flow/$(TOP)/global.tcl,$<)

$(TOP_BUILD)/global/$(TOP).odb: $(TOP_BUILD)/global/inputs.sha256 | $(TOP_BUILD)/floorplan/$(TOP).odb
	$(call run_logged,$(TOP) global placement,$(@D)/global.log,\
	  $(TOP_ENV) $(OPENROAD) flow/$(TOP)/global.tcl)

$(TOP_BUILD)/place/inputs.sha256: $(TOP_BUILD)/global/inputs.sha256 FORCE
	$(call write_stamp,$(TOP) design hardened route floorplan place,\
	  $(TOP_TCL) $(TOP_CONSTRAINTS) $(TOP_ZONES) flow/$(TOP)/place.tcl,$<)

$(TOP_BUILD)/place/$(TOP).odb: $(TOP_BUILD)/place/inputs.sha256 | $(TOP_BUILD)/global/$(TOP).odb
	$(call run_logged,$(TOP) placement,$(@D)/place.log,\
	  $(TOP_ENV) $(OPENROAD) flow/$(TOP)/place.tcl)

# -----------------------------------------------------------------------------
# Clock tree, routing, routed repair, GDS
# -----------------------------------------------------------------------------
$(TOP_BUILD)/cts/inputs.sha256: $(TOP_BUILD)/place/inputs.sha256 FORCE
	$(call write_stamp,$(TOP) design hardened route floorplan place cts,\
	  $(TOP_TCL) $(TOP_CONSTRAINTS) $(TOP_ZONES) flow/common/sram_clock.tcl flow/$(TOP)/cts.tcl \
	  flow/$(TOP)/clock.tcl flow/$(TOP)/clock_groups.tcl,$<)

$(TOP_BUILD)/cts/$(TOP).odb: $(TOP_BUILD)/cts/inputs.sha256 | $(TOP_BUILD)/place/$(TOP).odb
	$(call run_logged,$(TOP) clock tree,$(@D)/cts.log,\
	  $(TOP_ENV) $(OPENROAD) flow/$(TOP)/cts.tcl)

$(TOP_BUILD)/route/inputs.sha256: $(TOP_BUILD)/cts/inputs.sha256 FORCE
	$(call write_stamp,$(TOP) design hardened route place cts,\
	  $(TOP_TCL) $(TOP_CONSTRAINTS) $(TOP_ZONES) flow/$(TOP)/routing.tcl flow/$(TOP)/route.tcl,$<)

$(TOP_BUILD)/route/$(TOP).odb: $(TOP_BUILD)/route/inputs.sha256 | $(TOP_BUILD)/cts/$(TOP).odb
	$(call run_logged,$(TOP) routing,$(@D)/route.log,\
	  $(TOP_ENV) $(OPENROAD) flow/$(TOP)/route.tcl)

$(TOP_BUILD)/eco/inputs.sha256: $(TOP_BUILD)/route/inputs.sha256 FORCE
	$(call write_stamp,$(TOP) design hardened route place cts eco,\
	  $(TOP_TCL) $(TOP_CONSTRAINTS) $(TOP_ZONES) flow/$(TOP)/clock_groups.tcl flow/$(TOP)/clock_trim.tcl \
	  flow/$(TOP)/routing.tcl flow/$(TOP)/eco.tcl,$<)

$(TOP_BUILD)/eco/$(TOP).odb: $(TOP_BUILD)/eco/inputs.sha256 | $(TOP_BUILD)/route/$(TOP).odb
	$(call run_logged,$(TOP) routed repair,$(@D)/eco.log,\
	  $(TOP_ENV) $(OPENROAD) flow/$(TOP)/eco.tcl)

# Slew pins that the routed repair left are mended by flavour swaps, which
# keep every wire (patch.tcl): one session finds the swaps, one makes them.
$(TOP_BUILD)/patch/inputs.sha256: $(TOP_BUILD)/eco/inputs.sha256 FORCE
	$(call write_stamp,$(TOP) design,flow/$(TOP)/patch.tcl,$<)

$(TOP_BUILD)/patch/$(TOP).odb: $(TOP_BUILD)/patch/inputs.sha256 | $(TOP_BUILD)/eco/$(TOP).odb
	$(call run_logged,$(TOP) slew patch search,$(@D)/find.log,\
	  $(TOP_ENV) FLOW_PATCH_STEP=find $(OPENROAD) flow/$(TOP)/patch.tcl)
	@grep "^patch:" $(@D)/find.log
	$(call run_logged,$(TOP) slew patch,$(@D)/apply.log,\
	  $(TOP_ENV) FLOW_PATCH_STEP=apply $(OPENROAD) flow/$(TOP)/patch.tcl)

# The top's GDS holds the slice's layout, so the slice's GDS is stamped too.
$(TOP_BUILD)/final/inputs.sha256: $(TOP_BUILD)/patch/inputs.sha256 $(TOP_GDS_DEPS) FORCE
	@test -n "$(TOP_SLICE_GDS)" || { echo "flow: the top's GDS needs the final slice (TOP_SLICE_STAGE=final)"; exit 1; }
	@test -f $(TOP_SLICE_GDS) || { echo "flow: slice GDS $(TOP_SLICE_GDS) is missing"; exit 1; }
	$(call write_stamp,$(TOP) design hardened route,\
	  $(TOP_TCL) $(TOP_ZONES) flow/$(TOP)/clock_groups.tcl flow/$(TOP)/final.tcl $(TOP_SLICE_GDS),$<)

$(TOP_BUILD)/final/$(TOP).gds: $(TOP_BUILD)/final/inputs.sha256 | $(TOP_BUILD)/patch/$(TOP).odb
	$(call run_logged,$(TOP) final,$(@D)/final.log,\
	  $(TOP_ENV) $(OPENROAD) flow/$(TOP)/final.tcl)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# One session a corner, from the flow's SDC with timing_views set, so no
# driving cell enters the arcs. The sign-off SDCs go with them.
$(TOP_BUILD)/handoff/inputs.sha256: $(TOP_BUILD)/final/inputs.sha256 FORCE
	$(call write_stamp,$(TOP) design hardened route,\
	  $(TOP_TCL) $(TOP_CONSTRAINTS) $(TOP_SIGNOFF_SDC) flow/common/views.tcl,$<)

$(TOP_BUILD)/handoff/$(TOP).lef: $(TOP_BUILD)/handoff/inputs.sha256 | $(TOP_BUILD)/final/$(TOP).gds
	$(call top_view,slow)
	$(call top_view,fast)
	$(call top_view,typical)
	@mkdir -p $(@D)/constraints
	@cp $(TOP_CONSTRAINTS) $(TOP_SIGNOFF_SDC) $(@D)/constraints/
	@cp $(TOP_BUILD)/final/$(TOP).gds $(TOP_BUILD)/final/$(TOP).spef $(@D)/
	@cp $(TOP_BUILD)/views/$(TOP)_slow.lib $(TOP_BUILD)/views/$(TOP)_fast.lib \
	  $(TOP_BUILD)/views/$(TOP)_typical.lib $(TOP_BUILD)/views/$(TOP).v $(@D)/
	@cp $(TOP_BUILD)/views/$(TOP).lef $(@D)/$(TOP).lef.partial
	@mv -f $(@D)/$(TOP).lef.partial $@
	@ls $(@D)

define top_view
	$(call run_logged,$(TOP) $(1) view,$(TOP_BUILD)/handoff/views_$(1).log,\
	  $(TOP_ENV) FLOW_VIEW_STAGE=final FLOW_CORNER=$(1) $(OPENROAD) flow/common/views.tcl)
endef

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
top-check: $(TOP_BUILD)/global/$(TOP).odb
	$(call run_logged,$(TOP) constraint and supply checks,$(TOP_BUILD)/global/ci_checks.log,\
	  $(TOP_ENV) $(OPENROAD) flow/common/ci_checks.tcl)
	@grep "^ci:" $(TOP_BUILD)/global/ci_checks.log

# STAGE picks the database that the picture reads.
STAGE ?= place
top-picture:
	$(call run_logged,$(TOP) $(STAGE) cell boxes,$(TOP_BUILD)/$(STAGE)/boxes.log,\
	  $(TOP_ENV) FLOW_STAGE=$(STAGE) $(OPENROAD) flow/common/picture.tcl)
	$(call run_logged,$(TOP) $(STAGE) picture,$(TOP_BUILD)/$(STAGE)/picture.log,\
	  klayout -zz -r flow/common/picture.py -rd boxes=$(TOP_BUILD)/$(STAGE)/cells.tsv \
	    -rd image=$(TOP_BUILD)/$(STAGE)/$(TOP).png)
	@grep "^picture:" $(TOP_BUILD)/$(STAGE)/picture.log

# Flush through all eight chains, the slices by their own netlists.
# TOP_SCAN_STAGE picks the top's database.
TOP_SCAN_STAGE ?= final
top-scan-check:
	$(PYTHON) checks/scan_shift.py $(TOP_BUILD)/$(TOP_SCAN_STAGE)/$(TOP).odb --top $(TOP) --chains 8 \
	  --block $(TOP_SLICE_NETLIST) --work $(TOP_BUILD)/scan_shift
