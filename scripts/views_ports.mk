# Port timing of the hand-off models and SDC

# Each corner is timed in an OpenROAD session of its own, with its Liberty
# only, from the routed database and the hand-off SPEF.
VIEWS_PORTS_WORK ?= $(CURDIR)/build/views_ports
VIEWS_PORTS = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views_ports.tcl LOG_DIR=$(VIEWS_PORTS_WORK)/logs \
  VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_DIR)/sezana_mmse.spef

.PHONY: views-ports views-ports-bad
views-ports views-ports-bad: NUM_CORES = 2

views-ports:
	mkdir -p $(VIEWS_PORTS_WORK)/logs
	status=0; \
	$(VIEWS_PORTS) RUN_LOG_NAME_STEM=views_ports_ss VIEWS_PORTS_CORNER=slow \
	  VIEWS_PORTS_LIB=$(VIEWS_DIR)/sezana_mmse_ss.lib VIEWS_PORTS_REPORT=$(VIEWS_PORTS_WORK)/views_ports_ss.rpt || status=1; \
	$(VIEWS_PORTS) RUN_LOG_NAME_STEM=views_ports_ff VIEWS_PORTS_CORNER=fast \
	  VIEWS_PORTS_LIB=$(VIEWS_DIR)/sezana_mmse_ff.lib VIEWS_PORTS_REPORT=$(VIEWS_PORTS_WORK)/views_ports_ff.rpt || status=1; \
	if [ $$status -ne 0 ]; then echo "views-ports: the models disagree with the block, see $(VIEWS_PORTS_WORK)"; fi; \
	exit $$status

# A copy of the SS model with the setup of one input moved 25 ps later,
# which the check must reject by name
VIEWS_PORTS_BAD_PORT = s_axis_tvalid
VIEWS_PORTS_BAD_LIB = $(VIEWS_PORTS_WORK)/bad/sezana_mmse_ss.lib

views-ports-bad:
	test -s $(VIEWS_DIR)/sezana_mmse_ss.lib || { echo "views-ports-bad: run make views first for the SS model"; exit 1; }
	rm -rf $(VIEWS_PORTS_WORK)/bad
	mkdir -p $(VIEWS_PORTS_WORK)/bad $(VIEWS_PORTS_WORK)/logs
	awk -v port='$(VIEWS_PORTS_BAD_PORT)' -v shift=25 ' \
	  /^ *pin\(/ { inside = index($$0, "pin(\"" port "\")") > 0; setup = 0 } \
	  inside && /timing_type : setup_rising/ { setup = 1 } \
	  setup && /values\(/ && !done { \
	    match($$0, /"[^"]*"/); value = substr($$0, RSTART + 1, RLENGTH - 2); \
	    sub(/"[^"]*"/, sprintf("\"%.5f\"", value + shift)); done = 1 } \
	  { print }' $(VIEWS_DIR)/sezana_mmse_ss.lib > $(VIEWS_PORTS_BAD_LIB)
	test "$$(diff $(VIEWS_DIR)/sezana_mmse_ss.lib $(VIEWS_PORTS_BAD_LIB) | grep -c '^>')" = 1
	if $(VIEWS_PORTS) RUN_LOG_NAME_STEM=views_ports_bad VIEWS_PORTS_CORNER=slow \
	    VIEWS_PORTS_LIB=$(VIEWS_PORTS_BAD_LIB) VIEWS_PORTS_REPORT=$(VIEWS_PORTS_WORK)/bad/views_ports_bad.rpt; then \
	  echo "views-ports-bad: the port check passed a model with the setup of $(VIEWS_PORTS_BAD_PORT) moved by 25 ps"; exit 1; \
	fi
	grep -E '^$(VIEWS_PORTS_BAD_PORT) +input +core_clk +setup +rise .* FAIL$$' $(VIEWS_PORTS_WORK)/bad/views_ports_bad.rpt
	@echo "views-ports-bad: the port check rejected the model with the setup of $(VIEWS_PORTS_BAD_PORT) moved by 25 ps, as it must"

# Port slacks of the hand-off SDC against the project SDC, in func mode at
# both grades, each corner in a session of its own
VIEWS_SLACKS = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views_slacks.tcl LOG_DIR=$(VIEWS_SDC_WORK)/logs \
  VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_DIR)/sezana_mmse.spef
VIEWS_SLACKS_DIR = $(VIEWS_SDC_WORK)/slacks

.PHONY: views-handoff views-handoff-bad
views-handoff views-handoff-bad: NUM_CORES = 2

views-handoff:
	test -s $(VIEWS_DIR)/sezana_mmse.sdc || { echo "views-handoff: run make views first for the SDC"; exit 1; }
	rm -rf $(VIEWS_SLACKS_DIR)
	mkdir -p $(VIEWS_SLACKS_DIR) $(VIEWS_SDC_WORK)/logs
	for corner in slow fast; do \
	  for period in 1176 1111; do \
	    $(VIEWS_SLACKS) RUN_LOG_NAME_STEM=slacks_project_$${corner}_$$period VIEWS_SLACKS_CORNER=$$corner \
	      CORE_PERIOD_PS=$$period VIEWS_SLACKS_SDC=$(CURDIR)/$(VIEWS_SDC) \
	      VIEWS_SLACKS_OUT=$(VIEWS_SLACKS_DIR)/project_$${corner}_$$period.tsv || exit 1; \
	    $(VIEWS_SLACKS) RUN_LOG_NAME_STEM=slacks_handoff_$${corner}_$$period VIEWS_SLACKS_CORNER=$$corner \
	      CORE_PERIOD_PS=$$period VIEWS_SLACKS_SDC=$(VIEWS_DIR)/sezana_mmse.sdc \
	      VIEWS_SLACKS_OUT=$(VIEWS_SLACKS_DIR)/handoff_$${corner}_$$period.tsv || exit 1; \
	  done; \
	done
	python3 scripts/views_sdc_compare.py $(VIEWS_SLACKS_DIR) | tee $(VIEWS_SDC_WORK)/compare.txt

# Port slacks of a one-corner session that leaves SEZANA_CORNER unset, so
# that the hand-off SDC counts from the registers nearest both corners' means,
# against the project SDC at 850 MHz. Reported, not judged.
VIEWS_BOTH_DIR = $(VIEWS_SDC_WORK)/both

.PHONY: views-handoff-both
views-handoff-both: NUM_CORES = 2

views-handoff-both:
	test -s $(VIEWS_SLACKS_DIR)/project_slow_1176.tsv || { echo "views-handoff-both: run make views-handoff first"; exit 1; }
	rm -rf $(VIEWS_BOTH_DIR)
	mkdir -p $(VIEWS_BOTH_DIR) $(VIEWS_SDC_WORK)/logs
	for corner in slow fast; do \
	  cp $(VIEWS_SLACKS_DIR)/project_$${corner}_1176.tsv $(VIEWS_BOTH_DIR)/ || exit 1; \
	  $(VIEWS_SLACKS) RUN_LOG_NAME_STEM=slacks_both_$$corner VIEWS_SLACKS_CORNER=$$corner CORE_PERIOD_PS=1176 \
	    VIEWS_SLACKS_REFERENCE=both VIEWS_SLACKS_SDC=$(VIEWS_DIR)/sezana_mmse.sdc \
	    VIEWS_SLACKS_OUT=$(VIEWS_BOTH_DIR)/handoff_$${corner}_1176.tsv || exit 1; \
	done
	python3 scripts/views_sdc_compare.py --spread $(VIEWS_BOTH_DIR) | tee $(VIEWS_BOTH_DIR)/compare.txt

# A hand-off SDC that counts the budgets from the latest register of each
# clock, whose port slacks the comparison must reject by name, and the
# project SDC itself, which the stand-alone check must reject
VIEWS_HANDOFF_BAD_DIR = $(VIEWS_SDC_WORK)/bad

views-handoff-bad:
	test -s $(VIEWS_SLACKS_DIR)/project_slow_1176.tsv || { echo "views-handoff-bad: run make views-handoff first"; exit 1; }
	rm -rf $(VIEWS_HANDOFF_BAD_DIR)
	mkdir -p $(VIEWS_HANDOFF_BAD_DIR)/slacks $(VIEWS_SDC_WORK)/logs
	tclsh scripts/views_sdc.tcl $(VIEWS_SDC) $(VIEWS_SDC_WORK)/reference $(VIEWS_HANDOFF_BAD_DIR)/sezana_mmse.sdc latest
	cp $(VIEWS_SLACKS_DIR)/project_slow_1176.tsv $(VIEWS_HANDOFF_BAD_DIR)/slacks/
	$(VIEWS_SLACKS) RUN_LOG_NAME_STEM=slacks_bad VIEWS_SLACKS_CORNER=slow CORE_PERIOD_PS=1176 \
	  VIEWS_SLACKS_SDC=$(VIEWS_HANDOFF_BAD_DIR)/sezana_mmse.sdc VIEWS_SLACKS_OUT=$(VIEWS_HANDOFF_BAD_DIR)/slacks/handoff_slow_1176.tsv
	if python3 scripts/views_sdc_compare.py $(VIEWS_HANDOFF_BAD_DIR)/slacks > $(VIEWS_HANDOFF_BAD_DIR)/compare.txt; then \
	  cat $(VIEWS_HANDOFF_BAD_DIR)/compare.txt; \
	  echo "views-handoff-bad: the comparison passed an SDC on the latest registers"; exit 1; \
	fi
	tail -n 4 $(VIEWS_HANDOFF_BAD_DIR)/compare.txt
	grep -E '^  s_axis_tvalid (setup|hold) at SS, 1176 ps' $(VIEWS_HANDOFF_BAD_DIR)/compare.txt
	if tclsh scripts/views_check.tcl sdc $(VIEWS_SDC) > $(VIEWS_HANDOFF_BAD_DIR)/check.txt; then \
	  echo "views-handoff-bad: the stand-alone check passed $(VIEWS_SDC), which sources the sign-off tool"; exit 1; \
	fi
	grep 'needs the sign-off tool' $(VIEWS_HANDOFF_BAD_DIR)/check.txt
	@echo "views-handoff-bad: the comparison rejected the SDC on the latest registers and the stand-alone check the project SDC, as they must"
