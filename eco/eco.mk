# Saturation-status ECO on route-8 (release 1.3)

ECO_SOURCE  := build/eco/source
ECO_PATCH   := eco/saturation.patch
ECO_RUNS    :=
ECO_VARIANT := eco1
ECO_RESULTS  = $(FLOW_WORK)/results/asap7/sezana_mmse/$(ECO_VARIANT)
BASE_RESULTS = $(FLOW_WORK)/results/asap7/sezana_mmse/base
ECO_CELLS_JSON = $(CURDIR)/build/eco/saturation_cells.json
ECO_FINAL_ODB  = $(ECO_RESULTS)/6_final.odb
# Hold is repaired to 10 ps with the flow's extraction, which read route-8's
# hold at FF as sign-off did (+1.5 ps), so that the block keeps 6 ps or more
ECO_HOLD_MARGIN ?= 10

.PHONY: eco-source eco-designs eco-designs-check eco-synth eco-cells eco-layout eco-layout-resume eco signoff-ci-eco

# Copy the sources and apply the patch
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model tests $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	sed -e 's://.*$$::' -e '/^[[:space:]]*$$/d' -e 's:^:$(CURDIR)/$(ECO_SOURCE)/:' $(ECO_SOURCE)/rtl/files.f > $(ECO_SOURCE)/rtl/files.abs.f
	@echo "eco-source: $(ECO_PATCH) applied to a copy in $(ECO_SOURCE)"

# Design files of the ECO configurations, generated from the grades' own
eco-designs:
	python3 eco/eco_design.py design.json $(ECO_SOURCE) $(ECO_RUNS) > designs/sezana_mmse_eco1.json
	python3 eco/eco_design.py designs/sezana_mmse_900.json $(ECO_SOURCE) $(ECO_RUNS) > designs/sezana_mmse_eco1_900.json

eco-designs-check:
	python3 eco/eco_design.py --check design.json $(ECO_SOURCE) $(ECO_RUNS) designs/sezana_mmse_eco1.json
	python3 eco/eco_design.py --check designs/sezana_mmse_900.json $(ECO_SOURCE) $(ECO_RUNS) designs/sezana_mmse_eco1_900.json

# Reference netlist: the patched RTL with the flow's synthesis settings
eco-synth: eco-source
	$(ORFS) synth FLOW_VARIANT=$(ECO_VARIANT)_synth RTL_FILE_LIST=$(CURDIR)/$(ECO_SOURCE)/rtl/files.abs.f

# Cells of the new logic, mapped alone
eco-cells:
	mkdir -p build/eco
	FLOW_HOME=$(FLOW_HOME) ECO_CELLS_JSON=$(ECO_CELLS_JSON) yosys -q -l build/eco/saturation_cells.log -c eco/saturation_cells.tcl
	grep -A3 "=== eco_" build/eco/saturation_cells.log | grep -i "cells" || true

# The ECO stage on route-8's final database, then the final report and GDS
eco-layout: eco-cells
	test -s $(BASE_RESULTS)/6_final.odb || { echo "eco-layout: route-8 ($(BASE_RESULTS)/6_final.odb) is not built"; exit 1; }
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS) $(FLOW_WORK)/reports/asap7/sezana_mmse/$(ECO_VARIANT)
	cp $(BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_start.odb
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_start.sdc
	cp $(BASE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) run FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/eco_saturation.tcl RUN_LOG_NAME_STEM=5_eco1 \
	  ECO_CELLS_JSON=$(ECO_CELLS_JSON) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	$(ORFS) do-6_report do-gds FLOW_VARIANT=$(ECO_VARIANT)

# The ECO stage again from its saved database after the change's routing
# (5_eco1_routed.odb), for a change in the repair round or later
eco-layout-resume: eco-cells
	test -s $(ECO_RESULTS)/5_eco1_routed.odb || { echo "eco-layout-resume: $(ECO_RESULTS)/5_eco1_routed.odb is not built"; exit 1; }
	$(ORFS) run FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/eco_saturation.tcl RUN_LOG_NAME_STEM=5_eco1_resume \
	  ECO_CELLS_JSON=$(ECO_CELLS_JSON) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_RESUME=routed
	$(ORFS) do-6_report do-gds FLOW_VARIANT=$(ECO_VARIANT)

eco: eco-synth eco-layout

# Source checks of the ECO configurations, for CI
signoff-ci-eco:
	$(MAKE) --no-print-directory eco-source
	$(MAKE) --no-print-directory eco-designs-check
	signoff run signoff/sezana_mmse_eco1.toml --only lock,design,bench --out build/signoff/ci_eco1
	signoff run signoff/sezana_mmse_eco1_900.toml --only design,bench --out build/signoff/ci_eco1_900
