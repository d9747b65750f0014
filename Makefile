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

# The rest of the flow, from the tree to the GDS. A run restarted from a
# saved stage calls the do-* targets, which skip the earlier stages. finish
# routes again, in a session of its own, the nets that the routing's last
# violations name (flow/route_repair.tcl), and then runs the fill, the final
# report and the GDS again.
.PHONY: cts route finish do-cts do-route do-finish do-gds route-repair
cts route:
	$(ORFS) $@

finish:
	$(ORFS) finish
	$(MAKE) --no-print-directory route-repair
	$(MAKE) --no-print-directory vt-trim

do-cts do-route do-finish do-gds:
	$(ORFS) $@

route-repair:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_2_route_repair
	$(ORFS) finish

# On the filled database, list the launch registers of the hold paths within
# HOLD_TRIM_MARGIN_PS at FF, give each the next slower Vt where it keeps
# HOLD_TRIM_SETUP_ROOM_PS of setup at SS, and swap the slowest cells of the
# paths within TRIM_MARGIN_PS of setup at 1.111 ns to SLVT, except gates with
# less than HOLD_TRIM_GUARD_PS of hold at FF on an output. Then run the final
# report and GDS again. The swaps keep footprints, so nothing is placed or
# routed again.
TRIM_MARGIN_PS ?= 5
TRIM_LIMIT ?= 40
HOLD_TRIM_MARGIN_PS ?= 2
HOLD_TRIM_SETUP_ROOM_PS ?= 40
HOLD_TRIM_GUARD_PS ?= 15
HOLD_TRIM_LIST = $(FLOW_WORK)/objects/asap7/sezana_mmse/$(FLOW_VARIANT)/hold_trim.txt
.PHONY: vt-trim
vt-trim: NUM_CORES = 1
vt-trim:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_trim.tcl RUN_LOG_NAME_STEM=6_hold_trim \
	  CORE_PERIOD_PS=1111 HOLD_TRIM_MARGIN_PS=$(HOLD_TRIM_MARGIN_PS) TRIM_LIMIT=$(TRIM_LIMIT) HOLD_TRIM_LIST=$(HOLD_TRIM_LIST) \
	  HOLD_TRIM_GUARD_PS=$(HOLD_TRIM_GUARD_PS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vt_trim.tcl RUN_LOG_NAME_STEM=6_vt_trim \
	  CORE_PERIOD_PS=1111 TRIM_MARGIN_PS=$(TRIM_MARGIN_PS) TRIM_LIMIT=$(TRIM_LIMIT) \
	  HOLD_TRIM_LIST=$(HOLD_TRIM_LIST) HOLD_TRIM_SETUP_ROOM_PS=$(HOLD_TRIM_SETUP_ROOM_PS)
	$(ORFS) do-6_report do-gds

clean-flow:
	rm -rf $(FLOW_WORK)

# Checks
.PHONY: check-floorplan check-floorplan-bad check-constraints flow-ci early
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  PLACED_ODB=$(PLACED_ODB) FLOORPLAN_ODB=$(FLOORPLAN_ODB)

# The outline check on the previous 229.608 x 153.09 um core, which it must
# reject as a core other than the frozen one
FLOORPLAN_BAD_DIR = $(CURDIR)/build/floorplan_bad
check-floorplan-bad:
	rm -rf $(FLOORPLAN_BAD_DIR)
	mkdir -p $(FLOORPLAN_BAD_DIR)
	printf '%s\n' \
	  'read_db $(FLOORPLAN_ODB)' \
	  'set block [ord::get_db_block]' \
	  'set margin [expr {int([ord::microns_to_dbu 2.16])}]' \
	  'set width [expr {int([ord::microns_to_dbu 229.608])}]' \
	  'set height [expr {int([ord::microns_to_dbu 153.09])}]' \
	  '$$block setDieArea [odb::new_Rect 0 0 [expr {$$width + 2 * $$margin}] [expr {$$height + 2 * $$margin}]]' \
	  '$$block setCoreArea [odb::new_Rect $$margin $$margin [expr {$$margin + $$width}] [expr {$$margin + $$height}]]' \
	  'write_db $(FLOORPLAN_BAD_DIR)/old_core.odb' \
	  > $(FLOORPLAN_BAD_DIR)/old_core.tcl
	$(ORFS) run RUN_SCRIPT=$(FLOORPLAN_BAD_DIR)/old_core.tcl RUN_LOG_NAME_STEM=old_core LOG_DIR=$(FLOORPLAN_BAD_DIR)
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	  LOG_DIR=$(FLOORPLAN_BAD_DIR) PLACED_ODB=$(PLACED_ODB) FLOORPLAN_ODB=$(FLOORPLAN_BAD_DIR)/old_core.odb \
	  CORE_WIDTH=229.608 CORE_HEIGHT=153.09
	grep "FAIL  frozen_outline" $(FLOORPLAN_BAD_DIR)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the floorplan check rejected the old outline, as it must"

check-constraints:
	for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints_$$mode \
	    PLACED_ODB=$(PLACED_ODB) SIGNOFF_MODE=$$mode || exit 1; \
	done

# Clock tree and Vt share of a database with a built tree. Each corner is
# timed in an OpenROAD session of its own, with only its Liberty loaded.
CLOCK_ODB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=
VT_ODB ?= $(FLOW_RESULTS)/6_final.odb
CHECK_WORK = $(CURDIR)/build/clockcheck
CLOCK_CHECK = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_tree.tcl LOG_DIR=$(CHECK_WORK)/logs
VT_CHECK = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/vt_share.tcl LOG_DIR=$(CHECK_WORK)/logs

.PHONY: check-clock-tree check-vt check-clock-tree-bad check-vt-bad
check-clock-tree check-vt check-clock-tree-bad check-vt-bad: NUM_CORES = 1

check-clock-tree:
	status=0; \
	$(CLOCK_CHECK) RUN_LOG_NAME_STEM=clock_tree_slow CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=slow CLOCK_SPEF=$(CLOCK_SPEF_SLOW) || status=1; \
	$(CLOCK_CHECK) RUN_LOG_NAME_STEM=clock_tree_fast CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=fast CLOCK_SPEF=$(CLOCK_SPEF_FAST) || status=1; \
	exit $$status

check-vt:
	$(VT_CHECK) RUN_LOG_NAME_STEM=vt_share VT_ODB=$(VT_ODB)

# Scratch databases that the checks must reject. The clock check gets one
# register behind a chain of 24 buffers and one SRAM with its clock pin
# unconnected, the Vt check every third logic cell swapped to SLVT.
SCRATCH_SOURCE_ODB ?= $(FLOW_RESULTS)/4_cts.odb

check-clock-tree-bad:
	mkdir -p $(CHECK_WORK)/logs
	rm -f $(CHECK_WORK)/bad_tree.odb $(CHECK_WORK)/delayed_sink.txt $(CHECK_WORK)/logs/clock_tree_bad.log
	printf '%s\n' \
	  'foreach library $$::env(SLOW_LIB_FILES) { read_liberty $$library }' \
	  'read_db $(SCRATCH_SOURCE_ODB)' \
	  'set sink [lindex [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == CLK"] 0]' \
	  'for {set stage 0} {$$stage < 24} {incr stage} {' \
	  '  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $$sink -buffer_name clock_delay -net_name clock_delay' \
	  '}' \
	  'set file [open $(CHECK_WORK)/delayed_sink.txt w]' \
	  'puts $$file [get_full_name $$sink]' \
	  'close $$file' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[string match fakeram* [[$$inst getMaster] getName]]} { set macro_pin [$$inst findITerm clk] }' \
	  '}' \
	  '$$macro_pin disconnect' \
	  'write_db $(CHECK_WORK)/bad_tree.odb' \
	| $(ORFS) run RUN_SCRIPT=/dev/stdin RUN_LOG_NAME_STEM=bad_tree LOG_DIR=$(CHECK_WORK)/logs
	! $(CLOCK_CHECK) RUN_LOG_NAME_STEM=clock_tree_bad CLOCK_ODB=$(CHECK_WORK)/bad_tree.odb CLOCK_CORNER=slow CLOCK_MODES=func
	grep -F "$$(cat $(CHECK_WORK)/delayed_sink.txt)" $(CHECK_WORK)/logs/clock_tree_bad.log | grep " latest "
	grep -E "FAIL  func_(core|fabric)_clk_insertion" $(CHECK_WORK)/logs/clock_tree_bad.log
	grep "FAIL  func_macro_pins" $(CHECK_WORK)/logs/clock_tree_bad.log
	grep "FAIL  func_clocked" $(CHECK_WORK)/logs/clock_tree_bad.log
	@echo "check-clock-tree-bad: the clock tree check rejected the scratch database, as it must"

check-vt-bad:
	mkdir -p $(CHECK_WORK)/logs
	rm -f $(CHECK_WORK)/slvt_heavy.odb $(CHECK_WORK)/logs/vt_share_bad.log
	printf '%s\n' \
	  'read_db $(SCRATCH_SOURCE_ODB)' \
	  'set index 0' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  set name [[$$inst getMaster] getName]' \
	  '  if {[incr index] % 3 == 0 && [regsub {_[LR]$$} $$name _SL twin] && ![string match TAPCELL* $$name]} {' \
	  '    $$inst swapMaster [[ord::get_db] findMaster $$twin]' \
	  '  }' \
	  '}' \
	  'write_db $(CHECK_WORK)/slvt_heavy.odb' \
	| $(ORFS) run RUN_SCRIPT=/dev/stdin RUN_LOG_NAME_STEM=slvt_heavy LOG_DIR=$(CHECK_WORK)/logs
	! $(VT_CHECK) RUN_LOG_NAME_STEM=vt_share_bad VT_ODB=$(CHECK_WORK)/slvt_heavy.odb
	grep "VT CHECK FAIL: SLVT share" $(CHECK_WORK)/logs/vt_share_bad.log
	@echo "check-vt-bad: the Vt check rejected the scratch database, as it must"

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

# Cells and area by unit, from a synthesis that keeps the hierarchy (run units-1)
.PHONY: unit-breakdown
unit-breakdown:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/unit_breakdown.py

# Rotator loops and direction-bit paths at SS, with sign-off's extraction
CORE_PERIOD_PS ?= 1111
LOOP_ODB ?= $(FLOW_RESULTS)/6_final.odb
SIGNOFF_OUT ?= build/signoff/sezana_mmse
LOOP_SPEF ?= $(abspath $(SIGNOFF_OUT))/parasitics/SS.spef
.PHONY: loop-paths
loop-paths: NUM_CORES = 1
loop-paths:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/loop_paths.tcl RUN_LOG_NAME_STEM=loop_paths_$(CORE_PERIOD_PS) \
	  LOOP_ODB=$(LOOP_ODB) LOOP_SPEF=$(LOOP_SPEF) CORE_PERIOD_PS=$(CORE_PERIOD_PS)
	grep "^LOOP WORST" $(FLOW_WORK)/logs/asap7/sezana_mmse/$(FLOW_VARIANT)/loop_paths_$(CORE_PERIOD_PS).log

# Every failing setup endpoint at SS with sign-off's extraction, at the core
# period CORE_PERIOD_PS, sorted into path classes
ENDPOINTS_OUT ?= $(CURDIR)/build/endpoints_$(CORE_PERIOD_PS).tsv
.PHONY: path-classes
path-classes: NUM_CORES = 1
path-classes:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/failing_endpoints.tcl RUN_LOG_NAME_STEM=failing_endpoints_$(CORE_PERIOD_PS) \
	  LOOP_ODB=$(LOOP_ODB) LOOP_SPEF=$(LOOP_SPEF) ENDPOINTS_OUT=$(ENDPOINTS_OUT) CORE_PERIOD_PS=$(CORE_PERIOD_PS)
	python3 scripts/path_classes.py $(ENDPOINTS_OUT)

# Hand-off views of the routed block. Each Liberty model is written in a
# session of its own with one corner loaded, because with both corners loaded
# the FF model gets the SS clock-to-output.
VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS  = $(dir $(VIEWS_ODB))6_final.gds
VIEWS_DIR  = $(CURDIR)/build/views
VIEWS_BAD_DIR = $(CURDIR)/build/views_bad
VIEWS_SDC  = constraints/sezana_mmse.sdc
VIEWS_SDC_WORK ?= $(CURDIR)/build/views_sdc
VIEWS_REFERENCE = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views_reference.tcl LOG_DIR=$(VIEWS_SDC_WORK)/logs \
  VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_DIR)/sezana_mmse.spef

.PHONY: views views-bad
# Leave most cores to a running flow
views views-bad: NUM_CORES = 3

# The hand-off SDC is the project's with the sign-off tool's reference
# registers written out, so that it needs nothing beside the views. It keeps
# the mode switch and CORE_PERIOD_PS and names the registers for each mode and
# corner, since write_sdc would freeze one mode, one grade and one corner.
# Each mode and corner is measured in a session of its own.
views:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_layout \
	  VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR)
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views_timing.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNERS=$$corner \
	    VIEWS_SPEF=$(VIEWS_DIR)/sezana_mmse.spef || exit 1; \
	done
	cp $(VIEWS_GDS) $(VIEWS_DIR)/sezana_mmse.gds
	rm -rf $(VIEWS_SDC_WORK)/reference
	mkdir -p $(VIEWS_SDC_WORK)/reference $(VIEWS_SDC_WORK)/logs
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(VIEWS_REFERENCE) RUN_LOG_NAME_STEM=reference_$${mode}_$$corner VIEWS_REFERENCE_MODE=$$mode \
	      VIEWS_REFERENCE_CORNER=$$corner VIEWS_REFERENCE_OUT=$(VIEWS_SDC_WORK)/reference/$${mode}_$$corner.txt || exit 1; \
	  done; \
	done
	tclsh scripts/views_sdc.tcl $(VIEWS_SDC) $(VIEWS_SDC_WORK)/reference $(VIEWS_DIR)/sezana_mmse.sdc
	tclsh scripts/views_check.tcl views $(VIEWS_DIR) $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_SDC)
	$(MAKE) --no-print-directory views-ports
	$(MAKE) --no-print-directory views-handoff

# The corner check on models written with both corners in one session, which
# it must reject. Needs the SPEF of 'make views'.
views-bad:
	test -s $(VIEWS_DIR)/sezana_mmse.spef || { echo "views-bad: run make views first for the SPEF"; exit 1; }
	rm -rf $(VIEWS_BAD_DIR)
	mkdir -p $(VIEWS_BAD_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views_timing.tcl RUN_LOG_NAME_STEM=views_bad \
	  VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_BAD_DIR) VIEWS_CORNERS="slow fast" \
	  VIEWS_SPEF=$(VIEWS_DIR)/sezana_mmse.spef
	if tclsh scripts/views_check.tcl corners $(VIEWS_BAD_DIR); then \
	  echo "views-bad: the corner check passed models that mix corners"; exit 1; \
	fi
	@echo "views-bad: the corner check rejected the mixed models, as it must"

# Sign-off of one layout: the hand-off views, the sign-off command at both
# grades and the project's own checks. Every step runs, and the target fails
# at the end if any of them failed.
SIGNOFF_VARIANT ?= base
SIGNOFF_CONFIGS ?= sezana_mmse sezana_mmse_900
SIGNOFF_RESULTS  = $(FLOW_WORK)/results/asap7/sezana_mmse/$(SIGNOFF_VARIANT)
SIGNOFF_ODB      = $(SIGNOFF_RESULTS)/6_final.odb
# Extra arguments of signoff run, such as --record
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-layout
signoff-layout:
	@failed=""; \
	for step in "views VIEWS_ODB=$(SIGNOFF_ODB)" \
	    "check-floorplan PLACED_ODB=$(SIGNOFF_ODB) FLOORPLAN_ODB=$(FLOORPLAN_ODB)" \
	    "check-clock-tree CLOCK_ODB=$(SIGNOFF_ODB) CLOCK_SPEF_SLOW=$(VIEWS_DIR)/sezana_mmse.spef CLOCK_SPEF_FAST=$(VIEWS_DIR)/sezana_mmse.spef" \
	    "check-vt VT_ODB=$(SIGNOFF_ODB)" \
	    "scan-flush PLACED_ODB=$(SIGNOFF_ODB)" "reset-check PLACED_ODB=$(SIGNOFF_ODB)"; do \
	  echo "signoff: make $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed [$$step]"; \
	done; \
	for config in $(SIGNOFF_CONFIGS); do \
	  echo "signoff: signoff run signoff/$$config.toml"; \
	  signoff run signoff/$$config.toml -D variant=$(SIGNOFF_VARIANT) --out build/signoff/$$config $(SIGNOFF_ARGS) \
	    || failed="$$failed [signoff run $$config]"; \
	done; \
	for period in 1176 1111; do \
	  echo "signoff: make loop-paths CORE_PERIOD_PS=$$period"; \
	  $(MAKE) --no-print-directory loop-paths CORE_PERIOD_PS=$$period LOOP_ODB=$(SIGNOFF_ODB) \
	    SIGNOFF_OUT=build/signoff/$(firstword $(SIGNOFF_CONFIGS)) || failed="$$failed [loop-paths $$period]"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# The layout rebuilt from a clean checkout to GDS, then signed off at both
# grades with the project's own checks
signoff:
	$(MAKE) --no-print-directory finish FLOW_VARIANT=base
	$(MAKE) --no-print-directory signoff-layout SIGNOFF_VARIANT=base SIGNOFF_CONFIGS="sezana_mmse sezana_mmse_900"

include tests/tests.mk
include tests/unit/unit.mk
include tests/equiv/equiv.mk
include scripts/views_ports.mk

# The test command: source checks, the reset runs, the flow through global
# placement and its checks, then sign-off's early checks on the placed
# database
CI_PLACED_ODB = $(FLOW_WORK)/results/asap7/sezana_mmse/ci/3_3_place_gp.odb
# Run the source checks beside the flow, which takes most of the time.
.PHONY: ci ci-flow ci-reset
ci:
	$(MAKE) --no-print-directory -j4 --output-sync=target signoff-ci ci-flow ci-reset
	$(MAKE) --no-print-directory signoff-early CI_PLACED_ODB=$(CI_PLACED_ODB)

ci-reset:
	$(MAKE) --no-print-directory bench-reset
	$(MAKE) --no-print-directory bench-reset-bad
	$(MAKE) --no-print-directory corrector-check

# The flow's own makefile is not safe to run in parallel, so it gets one job
ci-flow:
	$(MAKE) --no-print-directory -j1 flow-ci FLOW_VARIANT=ci
