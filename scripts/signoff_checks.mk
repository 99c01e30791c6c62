# OWN SIGN-OFF CHECKS
# Each reads the final databases under build/LEVEL and the sign-off runs under
# build/signoff/LEVEL, and ends on a PASS or FAIL line. SLICE_SIGNOFF,
# TOP_SIGNOFF, SLICE_ODB and TOP_ODB point a check at other copies.
CHECKS ?= $(CHECK_DIR)
CHECK_TIMEOUT ?= 7200
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

.PHONY: flat-timing skew vt-share ir-sum idle-power clock-figures own-checks

# Six flat sessions (func and shift at SS, FF and TT), one after another.
# LEVEL=cmm_slice times the slice alone.
flat-timing:
	@$(VERDICT) "FLAT TIMING" $(CHECKS)/flat_timing/check.log \
	  env LEVEL=$(CHECK_LEVEL) RESULT_DIR=$(CHECKS)/flat_timing THREADS=$(CHECK_THREADS) SESSION_TIMEOUT=$(CHECK_TIMEOUT) \
	  tclsh scripts/flat_timing.tcl

skew:
	@$(VERDICT) SKEW $(CHECKS)/skew/check.log \
	  env RESULT_DIR=$(CHECKS)/skew timeout $(CHECK_TIMEOUT) sta -no_splash -threads $(CHECK_THREADS) -exit scripts/skew.tcl

# LEVEL=cmm_slice counts the slice alone.
vt-share:
	@$(VERDICT) "VT SHARE" $(CHECKS)/vt_share/check.log \
	  env LEVEL=$(CHECK_LEVEL) timeout $(CHECK_TIMEOUT) openroad -no_splash -threads 1 -exit scripts/vt_share.tcl

ir-sum:
	@$(VERDICT) "IR SUM" $(CHECKS)/ir_sum/check.log $(PYTHON) scripts/ir_sum.py

idle-power:
	@$(VERDICT) "IDLE POWER" $(CHECKS)/idle_power/check.log \
	  env RESULT_DIR=$(CHECKS)/idle_power THREADS=$(CHECK_THREADS) SESSION_TIMEOUT=$(CHECK_TIMEOUT) tclsh scripts/idle_power/run.tcl

# Figures of the clock distribution at both levels, for comparing trees. It is
# a report with no limit, so it fails only on a figure that it cannot measure.
clock-figures:
	@$(VERDICT) "CLOCK FIGURES" $(CHECKS)/clock_figures/check.log \
	  env RESULT_DIR=$(CHECKS)/clock_figures POWER_DIR=$(CHECKS)/idle_power THREADS=$(CHECK_THREADS) SESSION_TIMEOUT=$(CHECK_TIMEOUT) \
	  tclsh scripts/clock_figures_run.tcl

# Every check runs even when an earlier one fails, and each covers both levels.
own-checks:
	@failed=0; for check in flat-timing skew vt-share ir-sum idle-power; do \
	  $(MAKE) --no-print-directory $$check LEVEL= || failed=1; done; exit $$failed
