# Equivalence proofs of the timing changes after freeze

EQUIV_TARGETS := equiv-stream-input equiv-offdiagonal-copies equiv-column0-source equiv-diagonal-lead \
  equiv-diagonal-copies equiv-reciprocal equiv-event-registers equiv-cmac-lane equiv-cordic-cells

.PHONY: equiv equiv-stream-input equiv-offdiagonal-copies equiv-column0-source equiv-diagonal-lead \
  equiv-diagonal-copies equiv-reciprocal equiv-event-registers

# Stream input gates (C1)
equiv-stream-input:
	tests/equiv/stream_input/run.sh

# Off-diagonal shift, steps, select and mode copies (C2, C7)
equiv-offdiagonal-copies:
	tests/equiv/offdiagonal_copies/run.sh

# Column 0 source register (C3, and the case C5 leaves to the proof)
equiv-column0-source:
	tests/equiv/column0_source/run.sh

# Diagonal leading-one registers on a gate (C4)
equiv-diagonal-lead:
	tests/equiv/diagonal_lead/run.sh

# Diagonal shift and mode copies (C6)
equiv-diagonal-copies:
	tests/equiv/diagonal_copies/run.sh

# Reciprocal unit's prepared candidates (C8)
equiv-reciprocal:
	tests/equiv/reciprocal/run.sh

# Overflow event registers on gates (C9)
equiv-event-registers:
	tests/equiv/event_registers/run.sh

# Run every proof, then list the verdicts; one failure fails the target
equiv:
	@mkdir -p build/equiv
	@rm -f build/equiv/verdicts.txt
	@for target in $(EQUIV_TARGETS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target; then verdict=PASS; else verdict=FAIL; fi; \
	  printf 'equiv:   %-26s %-4s %5d s\n' $$target $$verdict $$(( $$(date +%s) - start )) >> build/equiv/verdicts.txt; \
	done
	@echo "equiv: summary"
	@cat build/equiv/verdicts.txt
	@if grep -q ' FAIL ' build/equiv/verdicts.txt; then echo "equiv: FAIL"; exit 1; else echo "equiv: PASS"; fi
