# Port timing of the hand-off models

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
