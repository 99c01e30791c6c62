# Sorell-CMM: RTL checks, flow and sign-off

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT

BUILD := build
SIGNOFF := signoff
SIGNOFF_FLAGS ?=
THREADS ?= 4
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: all test function bench-window2 early model signoff signoff-runs release own-checks-all handoff clean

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
	$(SIGNOFF) run signoff/cmm_slice.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || failed=1; \
	$(SIGNOFF) run signoff/sorell_cmm.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || failed=1; \
	exit $$failed

# The release: the same, with the sign-off command's release bars, under
# which nothing may be open.
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# The top reads the slice's abstract and Liberty from its floorplan on.
build/sorell_cmm/1_synth.odb: | build/cmm_slice/views/done

# HAND-OFF VIEWS
# Views of both levels from their final databases and views, the PHY views as
# committed, and a manifest. The SDC and GDS checks must pass first.
HANDOFF := $(BUILD)/handoff
HANDOFF_CHECKS := $(BUILD)/handoff_checks
HANDOFF_LEVELS := cmm_slice sorell_cmm
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
PHY_FILES := cmm_rx_phy.lef cmm_rx_phy_ss.lib cmm_rx_phy_tt.lib cmm_rx_phy_ff.lib cmm_rx_phy.v cmm_rx_phy_model.sv cmm_phy_feed_pkg.sv
HANDOFF_FILES := README $(PHY_FILES) $(foreach level,$(HANDOFF_LEVELS), \
  $(level).gds $(level).lef $(level).v $(level)_pg.v \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner).sdc)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef))
HANDOFF_PASSES := $(HANDOFF_CHECKS)/gds.log $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/$(level)_$(mode)_$(corner).log)))
HANDOFF_RUN = env LEVEL=$(1) BUILD_DIR=build/$(1) THREADS=$(THREADS) $(OPENROAD)
SDC_SCRIPTS := scripts/handoff/sdc.tcl scripts/handoff/slacks.tcl

handoff: $(HANDOFF)/MANIFEST.csv

$(HANDOFF)/MANIFEST.csv: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) $(HANDOFF_PASSES) scripts/handoff/manifest.py FORCE
	python3 scripts/handoff/manifest.py $(HANDOFF) $@ $(HANDOFF_FILES)

$(HANDOFF)/README: scripts/handoff/README
	mkdir -p $(@D)
	cp $< $@

# LAYOUT
$(HANDOFF)/%.gds: build/%/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CHECKS)/gds.log: $(HANDOFF)/sorell_cmm.gds $(HANDOFF)/cmm_slice.gds scripts/handoff/gds_check.py
	mkdir -p $(@D)
	$(RUN) $@.tmp $(PYTHON) scripts/handoff/gds_check.py $(HANDOFF)/sorell_cmm.gds $(HANDOFF)/cmm_slice.gds
	mv $@.tmp $@

# ABSTRACT AND LIBERTY
$(HANDOFF)/%.lef: build/%/views/done
	mkdir -p $(@D)
	cp build/$*/views/$*.lef $@

$(HANDOFF)/%_ss.lib: build/%/views/done
	mkdir -p $(@D)
	cp build/$*/views/$*_slow.lib $@
$(HANDOFF)/%_tt.lib: build/%/views/done
	mkdir -p $(@D)
	cp build/$*/views/$*_typical.lib $@
$(HANDOFF)/%_ff.lib: build/%/views/done
	mkdir -p $(@D)
	cp build/$*/views/$*_fast.lib $@

# NETLISTS
$(HANDOFF)/%.v $(HANDOFF)/%_pg.v: build/%/6_final.gds scripts/handoff/netlist.tcl
	mkdir -p $(@D) $(HANDOFF_CHECKS)
	$(RUN) $(HANDOFF_CHECKS)/$*_netlist.log env HANDOFF=$(HANDOFF) $(call HANDOFF_RUN,$*) scripts/handoff/netlist.tcl

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same SPEF.
$(HANDOFF)/%_ss.spef $(HANDOFF)/%_tt.spef $(HANDOFF)/%_ff.spef: build/%/6_final.gds
	mkdir -p $(@D)
	for corner in $(HANDOFF_CORNERS); do cp build/$*/6_final.spef $(HANDOFF)/$*_$$corner.spef; done

# CONSTRAINTS
# Each mode is written at each corner from the final database, since the port
# delays follow the clock arrivals there, and read back on the hand-off
# netlist at that corner, where it must time the design as the project SDC
# does. The stem is MODE_CORNER.
sdc_mode = $(word 1,$(subst _, ,$(1)))
sdc_corner = $(word 2,$(subst _, ,$(1)))
$(HANDOFF)/cmm_slice_%.sdc: constraints/cmm_slice_func.sdc constraints/cmm_slice_shift.sdc build/cmm_slice/6_final.gds $(SDC_SCRIPTS)
	mkdir -p $(@D) $(HANDOFF_CHECKS)
	$(RUN) $(HANDOFF_CHECKS)/cmm_slice_$*_write.log env MODE=$(call sdc_mode,$*) CORNER=$(call sdc_corner,$*) SDC_OUT=$@ SLACKS=$(HANDOFF_CHECKS)/cmm_slice_$*.slack $(call HANDOFF_RUN,cmm_slice) scripts/handoff/sdc.tcl
$(HANDOFF)/sorell_cmm_%.sdc: constraints/sorell_cmm_func.sdc constraints/sorell_cmm_shift.sdc build/sorell_cmm/6_final.gds $(SDC_SCRIPTS)
	mkdir -p $(@D) $(HANDOFF_CHECKS)
	$(RUN) $(HANDOFF_CHECKS)/sorell_cmm_$*_write.log env MODE=$(call sdc_mode,$*) CORNER=$(call sdc_corner,$*) SDC_OUT=$@ SLACKS=$(HANDOFF_CHECKS)/sorell_cmm_$*.slack $(call HANDOFF_RUN,sorell_cmm) scripts/handoff/sdc.tcl

$(HANDOFF_CHECKS)/cmm_slice_%.log: $(HANDOFF)/cmm_slice_%.sdc $(HANDOFF)/cmm_slice.v $(HANDOFF)/cmm_slice_ss.spef scripts/handoff/sdc_check.tcl
	$(RUN) $@.tmp env SDC=$< CORNER=$(call sdc_corner,$*) SLACKS=$(HANDOFF_CHECKS)/cmm_slice_$*.slack NETLIST=$(HANDOFF)/cmm_slice.v SPEF=$(HANDOFF)/cmm_slice_$(call sdc_corner,$*).spef $(call HANDOFF_RUN,cmm_slice) scripts/handoff/sdc_check.tcl
	mv $@.tmp $@
$(HANDOFF_CHECKS)/sorell_cmm_%.log: $(HANDOFF)/sorell_cmm_%.sdc $(HANDOFF)/sorell_cmm.v $(HANDOFF)/sorell_cmm_ss.spef scripts/handoff/sdc_check.tcl
	$(RUN) $@.tmp env SDC=$< CORNER=$(call sdc_corner,$*) SLACKS=$(HANDOFF_CHECKS)/sorell_cmm_$*.slack NETLIST=$(HANDOFF)/sorell_cmm.v SPEF=$(HANDOFF)/sorell_cmm_$(call sdc_corner,$*).spef $(call HANDOFF_RUN,sorell_cmm) scripts/handoff/sdc_check.tcl
	mv $@.tmp $@

# RECEIVE PHY
# The committed views are handed over. Their generator writes into
# build/phy_views, which the top's sign-off configuration compares with them.
$(addprefix $(HANDOFF)/,cmm_rx_phy.lef cmm_rx_phy_ss.lib cmm_rx_phy_tt.lib cmm_rx_phy_ff.lib): $(HANDOFF)/%: views/%
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/cmm_rx_phy.v: rtl/cmm_rx_phy.v
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/cmm_rx_phy_model.sv $(HANDOFF)/cmm_phy_feed_pkg.sv: $(HANDOFF)/%: tb/%
	mkdir -p $(@D)
	cp $< $@

.PHONY: phy-views
phy-views: $(BUILD)/phy_views/done

# The sign-off runs compare the committed PHY views with this build.
signoff-runs: $(BUILD)/phy_views/done

$(BUILD)/phy_views/done: views/gen_phy_views.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $< $(@D)/
	tclsh $(@D)/gen_phy_views.tcl
	touch $@

clean:
	rm -rf $(BUILD)/*
