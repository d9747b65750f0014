# Testbench, model and sign-off targets

BENCH_DIR   := build/bench
BENCH_RUNS  := workload downdate framing reset_backpressure core_reset fabric_reset both_resets burst saturate registers random wide
BENCH_FILES := -f rtl/files.f -f rtl/models.f tests/models/ICGx1_ASAP7_75t_R.v tests/sezana_mmse_tb.sv
VERILATOR_BENCH = verilator --binary --timing --assert -Wno-fatal --top-module sezana_mmse_tb --build-jobs 4 -j 4 -o tb

.PHONY: cases bench bench-lanes3 signoff-ci signoff-early ci

# Regenerate the bench vectors from the model
cases:
	python3 tests/gen_cases.py

# Run every bench run on the RTL at LANES = 2
bench:
	$(VERILATOR_BENCH) --Mdir $(BENCH_DIR)/lanes2 $(BENCH_FILES) > $(BENCH_DIR)-lanes2.log 2>&1
	for run in $(BENCH_RUNS); do \
	  echo "bench: $$run"; \
	  $(BENCH_DIR)/lanes2/tb +test=$$run > $(BENCH_DIR)/lanes2/$$run.log 2>&1 && grep -qx "BENCH PASS" $(BENCH_DIR)/lanes2/$$run.log \
	    || { echo "bench: $$run failed"; exit 1; }; \
	done

# Run the workload and burst runs at LANES = 3
bench-lanes3:
	$(VERILATOR_BENCH) +define+MMSE_LANES=3 --Mdir $(BENCH_DIR)/lanes3 $(BENCH_FILES) > $(BENCH_DIR)-lanes3.log 2>&1
	for run in workload burst; do \
	  echo "bench at LANES 3: $$run"; \
	  $(BENCH_DIR)/lanes3/tb +test=$$run > $(BENCH_DIR)/lanes3/$$run.log 2>&1 && grep -qx "BENCH PASS" $(BENCH_DIR)/lanes3/$$run.log \
	    || { echo "bench: $$run failed at LANES 3"; exit 1; }; \
	done

# Check the CORDIC gain corrector on every input, and on a broken copy
.PHONY: corrector-check
corrector-check:
	tests/unit/corrector/run.sh

# Sign-off groups that need only the sources
# Both grades build the same RTL; the 900 MHz bench runs at its own clock
signoff-ci:
	python3 scripts/grade_design.py --check design.json 1.111 designs/sezana_mmse_900.json
	signoff run signoff/sezana_mmse.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci
	signoff run signoff/sezana_mmse_900.toml --only design,bench,coverage --out build/signoff/ci_900

signoff-early:
	signoff run signoff/sezana_mmse.toml --early $(CI_PLACED_ODB) --out build/signoff/early
	signoff run signoff/sezana_mmse_900.toml --early $(CI_PLACED_ODB) --out build/signoff/early_900

# Layout picture for the README, cells coloured by unit
PICTURE_ODB ?= build/flow/results/asap7/sezana_mmse/base/6_final.odb
PICTURE_PNG ?= runs/routed.png
PICTURE_WORK = build/picture
.PHONY: picture
picture:
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_WORK=$(PICTURE_WORK) PICTURE_WIDTH=640 openroad -no_splash -exit scripts/layout_picture.tcl
	convert $(PICTURE_WORK)/cells.ppm -statistic Mode 5x5 -draw "$$(cat $(PICTURE_WORK)/macros.mvg)" -strip $(PICTURE_PNG)

# Own checks on the placed database: scan flush and four-state reset
.PHONY: scan-flush reset-check
scan-flush:
	scripts/scan_flush.sh $(PLACED_ODB) build/scan

reset-check:
	scripts/reset_xcheck.sh $(PLACED_ODB) build/xcheck

# The chain trace on a scratch database in which a fabric register and a core
# register trade places in their chains (scan input and output), so that two
# chains cross clock domains, which it must reject
SCAN_BAD_DIR = build/scan_bad
.PHONY: scan-chains-bad
scan-chains-bad:
	rm -rf $(SCAN_BAD_DIR)
	mkdir -p $(SCAN_BAD_DIR)
	printf '%s\n' \
	  'read_db $(PLACED_ODB)' \
	  'set block [ord::get_db_block]' \
	  'set fabric [$$block findInst {u_ahb_regs\/overflow$$_SDFF_PP0_}]' \
	  'set core [$$block findInst {u_core_link\/overflow_pending$$_SDFF_PP0_}]' \
	  'foreach pin {SI QN} {' \
	  '  set fabric_net [[$$fabric findITerm $$pin] getNet]' \
	  '  set core_net [[$$core findITerm $$pin] getNet]' \
	  '  [$$fabric findITerm $$pin] disconnect' \
	  '  [$$core findITerm $$pin] disconnect' \
	  '  [$$fabric findITerm $$pin] connect $$core_net' \
	  '  [$$core findITerm $$pin] connect $$fabric_net' \
	  '}' \
	  'write_db $(SCAN_BAD_DIR)/mixed.odb' \
	  > $(SCAN_BAD_DIR)/mixed.tcl
	openroad -no_splash -exit $(SCAN_BAD_DIR)/mixed.tcl > $(SCAN_BAD_DIR)/mixed.log 2>&1
	! SCAN_ODB=$(SCAN_BAD_DIR)/mixed.odb SCAN_DIR=$(SCAN_BAD_DIR) openroad -no_splash -exit scripts/scan_chains.tcl \
	  > $(SCAN_BAD_DIR)/trace.log 2>&1
	grep "more than one clock root" $(SCAN_BAD_DIR)/trace.log
	@echo "scan-chains-bad: the chain trace rejected the chains that cross clock domains, as it must"

# Reset runs on the RTL, with the transfer monitor bound into the bench
RESET_LANES ?= 2
RESET_JOBS  ?= 3
RESET_DIR   := $(BENCH_DIR)/reset-lanes$(RESET_LANES)
RESET_TB    := $(RESET_DIR)/obj/tb
RESET_BENCH  = verilator --binary --timing -Wno-fatal --top-module sezana_mmse_tb +define+MMSE_LANES=$(RESET_LANES) \
  --build-jobs $(RESET_JOBS) -j $(RESET_JOBS) -o tb

.PHONY: reset-cases bench-reset bench-reset-bad

# Regenerate the reset runs' vectors from the model
reset-cases:
	python3 tests/gen_reset_cases.py

$(RESET_TB): $(shell cat rtl/files.f rtl/models.f) tests/models/ICGx1_ASAP7_75t_R.v tests/sezana_mmse_tb.sv tests/reset_monitor.sv
	mkdir -p $(RESET_DIR)
	$(RESET_BENCH) --Mdir $(RESET_DIR)/obj $(BENCH_FILES) tests/reset_monitor.sv > $(RESET_DIR)/build.log 2>&1 \
	  || { tail -5 $(RESET_DIR)/build.log; exit 1; }

# Every reset run, the cold starts at four seeds of the random start state
bench-reset: $(RESET_TB)
	tests/reset_bench.sh $(RESET_TB) good

# The reset checks on forced faults and wrong expectations, each of which must fail
bench-reset-bad: $(RESET_TB)
	rm -rf $(RESET_DIR)/bad
	python3 tests/gen_reset_cases.py --bad --out $(RESET_DIR)/bad/tests/cases
	tests/reset_bench.sh $(RESET_TB) bad $(RESET_DIR)/bad

# Write the 900 MHz grade's design file from design.json
.PHONY: designs
designs:
	python3 scripts/grade_design.py design.json 1.111 > designs/sezana_mmse_900.json

# Prove the CMAC lane against its parent
.PHONY: equiv-cmac-lane
equiv-cmac-lane:
	tests/equiv/cmac_lane/run.sh

# Prove the CORDIC cells against their parent
.PHONY: equiv-cordic-cells
equiv-cordic-cells:
	tests/equiv/cordic_cells/run.sh
