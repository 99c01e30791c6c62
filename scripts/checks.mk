CHECK_DIR ?= build
SCAN_LEVELS = $(if $(LEVEL),$(LEVEL),cmm_slice sorell_cmm)

.PHONY: fourstate scan-shift

# FOUR-STATE RESET RUN
fourstate:
	tclsh scripts/fourstate/run.tcl -out $(CHECK_DIR)/fourstate

# SCAN SHIFT
# Without LEVEL both levels are run, and the target fails if either does.
scan-shift:
	@status=0; \
	for level in $(SCAN_LEVELS); do \
	  echo "scan shift of $$level"; \
	  tclsh scripts/scan_shift/run.tcl $$level -out $(CHECK_DIR)/scan_shift/$$level || status=1; \
	done; \
	exit $$status
