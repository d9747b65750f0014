# Sezana-MMSE build

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

FLOW_VARIANT ?= base
FLOW_WORK    := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/sezana_mmse/$(FLOW_VARIANT)
PLACED_ODB   ?= $(FLOW_RESULTS)/3_place.odb
FLOORPLAN_ODB ?= $(FLOW_RESULTS)/2_floorplan.odb

# The platform sets DONT_USE_CELLS itself, so only the command line can add
# the flops that have no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(NUM_CORES) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: help
help:
	@echo "make synth | floorplan | place      run the flow to that stage"
	@echo "make flow-ci                        flow through global placement, then every check"
	@echo "make check-floorplan                floorplan and scan rules on PLACED_ODB"
	@echo "make check-constraints              SDC against PLACED_ODB in both modes"
	@echo "make early                          signoff --early on PLACED_ODB"

# Flow stages
.PHONY: synth floorplan place clean-flow
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

clean-flow:
	rm -rf $(FLOW_WORK)

# Checks
.PHONY: check-floorplan check-constraints flow-ci early
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  PLACED_ODB=$(PLACED_ODB) FLOORPLAN_ODB=$(FLOORPLAN_ODB)

check-constraints:
	for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints_$$mode \
	    PLACED_ODB=$(PLACED_ODB) SIGNOFF_MODE=$$mode || exit 1; \
	done

flow-ci:
	$(ORFS) 3_3_place_gp
	$(MAKE) check-floorplan PLACED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) check-constraints PLACED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb

early:
	signoff run signoff/sezana_mmse.toml --early $(PLACED_ODB)

# Timing paths by name on the placed database
.PHONY: report-paths
report-paths:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_paths.tcl RUN_LOG_NAME_STEM=report_paths PLACED_ODB=$(PLACED_ODB)

include tests/tests.mk

# The test command: source checks, the flow through global placement and
# its checks, then sign-off's early checks on the placed database
CI_PLACED_ODB = $(FLOW_WORK)/results/asap7/sezana_mmse/ci/3_3_place_gp.odb
.PHONY: ci
ci: signoff-ci
	$(MAKE) flow-ci FLOW_VARIANT=ci
	$(MAKE) signoff-early CI_PLACED_ODB=$(CI_PLACED_ODB)
