CHECK_DIR ?= build/checks
CHECK_THREADS := $(shell t=$(or $(THREADS),4); [ "$$t" -gt 4 ] 2>/dev/null && t=4; echo $$t)

# Only a LEVEL given on make's command line narrows a check to one level, so a
# LEVEL left in the environment by a flow step cannot skip the top.
CHECK_LEVEL := $(if $(filter command line,$(origin LEVEL)),$(LEVEL))
SCAN_LEVELS = $(or $(CHECK_LEVEL),cmm_slice sorell_cmm)
VERDICT := sh scripts/verdict.sh

.PHONY: fourstate scan-shift

# FOUR-STATE RESET RUN
fourstate:
	@$(VERDICT) "FOUR-STATE" $(CHECK_DIR)/fourstate/check.log tclsh scripts/fourstate/run.tcl -out $(CHECK_DIR)/fourstate

# SCAN SHIFT
# Without LEVEL both levels are run, and the target fails if either does.
scan-shift:
	@status=0; \
	for level in $(SCAN_LEVELS); do \
	  echo "scan shift of $$level"; \
	  $(VERDICT) "SCAN SHIFT" $(CHECK_DIR)/scan_shift/$$level/check.log \
	    tclsh scripts/scan_shift/run.tcl $$level -out $(CHECK_DIR)/scan_shift/$$level || status=1; \
	done; \
	exit $$status
