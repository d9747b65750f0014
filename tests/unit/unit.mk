# Unit testbench targets

UNIT_LOGS    := build/unit/logs
UNIT_TIMEOUT ?= 900
unit_comma   := ,

# A bench passes only when its command exits with 0 and its log holds the
# closing line. Arguments are the bench name, the command and the closing line.
define unit_bench
	@mkdir -p $(UNIT_LOGS)
	@echo "unit-$(1): $(2)"
	@start=$$(date +%s); \
	if timeout $(UNIT_TIMEOUT) $(2) 2>&1 | tee $(UNIT_LOGS)/$(1).log && grep -qx "$(3)" $(UNIT_LOGS)/$(1).log; then \
	  echo "unit-$(1): PASS in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "unit-$(1): FAIL after $$(( $$(date +%s) - start )) s, see $(UNIT_LOGS)/$(1).log"; \
	  exit 1; \
	fi
endef

.PHONY: unit unit-array unit-control unit-subst unit-corrector

# Lint the rotation array, then run its vectors
unit-array:
	$(call unit_bench,array,tests/unit/array/run.sh,PASS)

# Run the control path against the array and substitution models at LANES = 2, 1 and 3
unit-control:
	$(call unit_bench,control,tests/unit/control/run.sh,control tests passed)

# Lint and run both substitution units at LANES = 2, 3 and 1
unit-subst:
	$(call unit_bench,subst,python3 tests/unit/subst/run.py,subst unit test: PASS)

# Check the gain corrector on every input, and on its broken copy
unit-corrector:
	$(call unit_bench,corrector,tests/unit/corrector/run.sh,corrector check passed$(unit_comma) and failed on the bad carry tree)

# Run every unit bench, one after the other, and fail at the end if any failed
unit:
	@failed=""; \
	for bench in array control subst corrector; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-$$bench || failed="$$failed unit-$$bench"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit: FAIL in$$failed"; exit 1; fi; \
	echo "unit: PASS"
