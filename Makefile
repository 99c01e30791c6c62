# Sorell-CMM: RTL checks, flow and sign-off

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT

BUILD := build
SIGNOFF := signoff
THREADS ?= 4

.PHONY: all test function bench-window2 early model signoff signoff-runs own-checks-all handoff clean

all: signoff

include flow/flow.mk
include scripts/checks.mk
include scripts/signoff_checks.mk

# RTL AND BENCH
function:
	$(SIGNOFF) run signoff/cmm_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_cmm_slice
	$(SIGNOFF) run signoff/sorell_cmm.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_sorell_cmm

# The sign-off bench builds the design once, so the smaller window is run here:
# the same bench and map-edge run, with the design built at WINDOW 2.
RTL_FILES := $(shell python3 -c "import json;print(' '.join(f for f in json.load(open('design.json'))['files'] if 'cmm_rx_phy' not in f))")
BENCH_FILES := tb/cmm_phy_feed_pkg.sv model/cmm_ref_pkg.sv tb/cmm_rx_phy_model.sv models/fakeram7_128x64.v models/fakeram_256x128.v tb/kit_icg_model.v

bench-window2: $(BUILD)/bench_window2/edges.log

$(BUILD)/bench_window2/edges.log: $(RTL_FILES) $(BENCH_FILES) tb/sorell_cmm_tb.sv
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) -DCMM_WINDOW=2 --top-module sorell_cmm_tb -Mdir $(@D)/obj \
	  $(BENCH_FILES) $(RTL_FILES) tb/sorell_cmm_tb.sv > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
	$(@D)/obj/Vsorell_cmm_tb +test=edges +period_ns=0.941 > $@.tmp 2>&1 || true
	grep -v '^- ' $@.tmp | tail -n 1 | grep -qx 'BENCH PASS' || { tail -5 $@.tmp; echo "WINDOW 2 bench failed"; exit 1; }
	mv $@.tmp $@

# REFERENCE MODEL
model: $(BUILD)/model/selftest.log

$(BUILD)/model/selftest.log: model/cmm_ref_pkg.sv model/cmm_ref_selftest.sv
	mkdir -p $(BUILD)/model
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module cmm_ref_selftest -Mdir $(BUILD)/model/obj $^
	$(BUILD)/model/obj/Vcmm_ref_selftest > $@.tmp
	grep -q '^SELFTEST PASS' $@.tmp
	mv $@.tmp $@

# EARLY SIGN-OFF
# The slice on its globally placed database, the top on its netlist with the
# slices seen by their RTL ports.
early: build/cmm_slice/3_1_global.odb build/sorell_cmm/1_synth.v
	$(SIGNOFF) run signoff/cmm_slice.toml --early build/cmm_slice/3_1_global.odb -j $(THREADS) --out $(BUILD)/signoff/early_cmm_slice
	$(SIGNOFF) run signoff/sorell_cmm.toml --early build/sorell_cmm/1_synth.v -j $(THREADS) --out $(BUILD)/signoff/early_sorell_cmm

# CONTINUOUS INTEGRATION
test: model function bench-window2 ci-place early fourstate

# SIGN-OFF
# Both levels to GDS, then the sign-off command and the own checks. Every step
# runs even when an earlier one fails; the target fails if any did.
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory cmm_slice-final cmm_slice-views || failed=1; \
	$(MAKE) --no-print-directory sorell_cmm-final || failed=1; \
	$(MAKE) --no-print-directory signoff-runs || failed=1; \
	for check in model bench-window2 fourstate scan-shift own-checks; do \
	  $(MAKE) --no-print-directory $$check || failed=1; done; \
	exit $$failed

signoff-runs:
	@failed=0; \
	$(SIGNOFF) run signoff/cmm_slice.toml -j $(THREADS) || failed=1; \
	$(SIGNOFF) run signoff/sorell_cmm.toml -j $(THREADS) || failed=1; \
	exit $$failed

# The top reads the slice's abstract and Liberty from its floorplan on.
build/sorell_cmm/1_synth.odb: | build/cmm_slice/views/done

# HAND-OFF VIEWS
# GDS, abstract, Liberty per corner, netlist, SPEF and SDC of the top level,
# with the slice's own views beside them.
HANDOFF := $(BUILD)/handoff

handoff: sorell_cmm-views cmm_slice-views
	mkdir -p $(HANDOFF)
	cp build/sorell_cmm/6_final.gds $(HANDOFF)/sorell_cmm.gds
	cp build/sorell_cmm/6_final.v $(HANDOFF)/sorell_cmm.v
	cp build/sorell_cmm/6_final.spef $(HANDOFF)/sorell_cmm.spef
	cp build/sorell_cmm/views/* $(HANDOFF)/
	cp build/cmm_slice/6_final.gds build/cmm_slice/6_final.v build/cmm_slice/6_final.spef $(HANDOFF)/ 2>/dev/null; \
	for file in gds v spef; do mv $(HANDOFF)/6_final.$$file $(HANDOFF)/cmm_slice.$$file; done
	cp build/cmm_slice/views/* $(HANDOFF)/
	cp constraints/sorell_cmm_func.sdc constraints/sorell_cmm_shift.sdc views/cmm_rx_phy.lef views/cmm_rx_phy_*.lib $(HANDOFF)/

clean:
	rm -rf $(BUILD)/*
