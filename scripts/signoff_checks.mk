# OWN SIGN-OFF CHECKS
# Each reads the final databases under build/LEVEL and the sign-off runs under
# build/signoff/LEVEL, and ends on a PASS or FAIL line. SLICE_SIGNOFF,
# TOP_SIGNOFF, SLICE_ODB and TOP_ODB point a check at other copies.
THREADS ?= 4
CHECKS ?= $(or $(BUILD),build)/checks
CHECK_TIMEOUT ?= 7200
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

.PHONY: flat-timing skew vt-share ir-sum idle-power own-checks

# Six flat sessions (func and shift at SS, FF and TT), one after another.
flat-timing:
	@RESULT_DIR=$(CHECKS)/flat_timing THREADS=$(THREADS) SESSION_TIMEOUT=$(CHECK_TIMEOUT) tclsh scripts/flat_timing.tcl

skew:
	@mkdir -p $(CHECKS)/skew
	@rm -f $(CHECKS)/skew/summary.txt
	@RESULT_DIR=$(CHECKS)/skew timeout $(CHECK_TIMEOUT) sta -no_splash -threads $(THREADS) -exit scripts/skew.tcl \
	  > $(CHECKS)/skew/skew.log 2>&1; status=$$?; \
	if [ -f $(CHECKS)/skew/summary.txt ]; then cat $(CHECKS)/skew/summary.txt; \
	else tail -n 20 $(CHECKS)/skew/skew.log; echo "SKEW FAIL"; exit 1; fi; \
	exit $$status

vt-share:
	@openroad -no_splash -threads 1 -exit scripts/vt_share.tcl

ir-sum:
	@$(PYTHON) scripts/ir_sum.py

idle-power:
	@RESULT_DIR=$(CHECKS)/idle_power THREADS=$(THREADS) SESSION_TIMEOUT=$(CHECK_TIMEOUT) tclsh scripts/idle_power/run.tcl

# Every check runs even when an earlier one fails.
own-checks:
	@failed=0; for check in flat-timing skew vt-share ir-sum idle-power; do \
	  $(MAKE) --no-print-directory $$check || failed=1; done; exit $$failed
