# =============================================================================
# Makefile : Aldergrove-RLS build, flow and check targets
# =============================================================================
export FLOW_HOME ?= /opt/orfs/flow

NUM_CORES := 8
BUILD     := build
PYTHON    := python3
YOSYS     := yosys
OPENROAD  := openroad -no_init -exit
TCLSH     := tclsh

.DEFAULT_GOAL := help
.PHONY: help test FORCE

help:
	@echo "targets: test ci-flow slice-synth slice-floorplan slice-place slice-cts"
	@echo "         slice-route slice-final slice-views slice-check slice-picture"

# The CI test command: sources first, then the slice through global
# placement and the early sign-off runs of both levels.
test:
	$(MAKE) -j 4 ci-model ci-schedule ci-schedule-bad ci-engine-table ci-engine-bad ci-float-units-bad ci-scalar-bad ci-lane-bad ci-xcheck ci-reset-paths ci-reset-paths-bad ci-top-tracking ci-top-tracking-bad ci-lock ci-freeze ci-freeze-bad formal-history formal-history-bad ci-slice-function ci-top-function
	$(MAKE) ci-slice-early ci-top-early ci-flow-bad

FORCE:

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# $(call write_stamp,BLOCK SETTINGS...,FILES,UPSTREAM STAMP) writes the sha256
# of the files' content, the named settings arrays of the block's setup and
# the upstream stamp. The stamp is replaced only when the sum changes, so a
# stage reruns on a change of content, never of dates. Two sessions of make
# may write one stamp side by side, so each works on a file of its own.
define write_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { $(if $(3),cat $(3);) sha256sum $(2) && $(TCLSH) flow/common/settings.tcl $(1); } \
	  | sha256sum > $$new && \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@ && echo "stamp: $@ changed"; fi
endef

# $(call run_logged,NAME,LOG,COMMAND) runs a tool with its output in LOG and
# shows the end of the log when it fails.
define run_logged
	@mkdir -p $(dir $(2))
	@echo "flow: $(1)"
	@$(3) > $(2) 2>&1 || { tail -n 40 $(2); echo "flow: $(1) failed, see $(2)"; exit 1; }
endef

include $(wildcard flow/*.mk)
