# FLOW SETTINGS
THREADS ?= 4
CI_LEVEL ?= cmm_slice
OPENROAD := openroad -no_splash -threads $(THREADS) -exit
LEVEL_ENV = LEVEL=$* BUILD_DIR=build/$* THREADS=$(THREADS)
STAMP = @mkdir -p $(@D)/logs $(@D)/reports && tclsh flow/stamp.tcl $* $(basename $(@F)) $@

# A tool's output goes to its log, whose end is shown when the tool fails.
RUN = run() { log=$$1; shift; "$$@" > $$log 2>&1 || { tail -n 40 $$log; echo "failed, see $$log"; exit 1; }; }; run

# A level plugs in with its own flow/LEVEL/setup.tcl. Its results are named
# here as not intermediate. As intermediate files (.SECONDARY), a missing
# later result, such as the one a stopped run deletes, made make rebuild every
# earlier stage whose stamp rule had run, from synthesis on.
FLOW_LEVELS := $(patsubst flow/%/setup.tcl,%,$(wildcard flow/*/setup.tcl))
FLOW_RESULTS := 1_synth.stamp 1_synth.v 1_synth.odb 2_floorplan.stamp 2_floorplan.odb \
  3_1_global.stamp 3_1_global.odb 3_place.stamp 3_place.odb placed.png routed.png \
  4_cts.stamp 4_cts.odb 5_route.stamp 5_route.odb \
  6_final.stamp 6_final.odb 6_final.gds views.stamp views/done clock.png
.NOTINTERMEDIATE: $(foreach level,$(FLOW_LEVELS),$(addprefix build/$(level)/,$(FLOW_RESULTS)))
.DELETE_ON_ERROR:
.PHONY: FORCE ci-place
FORCE:

# SYNTHESIS
build/%/1_synth.stamp: FORCE
	$(STAMP)
build/%/1_synth.v: build/%/1_synth.stamp
	$(RUN) build/$*/logs/1_synth.log env $(LEVEL_ENV) yosys -c flow/synth.tcl
build/%/1_synth.odb: build/%/1_synth.v
	$(RUN) build/$*/logs/1_synth_odb.log env $(LEVEL_ENV) $(OPENROAD) flow/netlist.tcl

# FLOORPLAN
build/%/2_floorplan.stamp: FORCE | build/%/1_synth.odb
	$(STAMP)
build/%/2_floorplan.odb: build/%/2_floorplan.stamp | build/%/1_synth.odb
	$(RUN) build/$*/logs/2_floorplan.log env $(LEVEL_ENV) $(OPENROAD) flow/floorplan.tcl

# PLACEMENT
build/%/3_1_global.stamp: FORCE | build/%/2_floorplan.odb
	$(STAMP)
build/%/3_1_global.odb: build/%/3_1_global.stamp | build/%/2_floorplan.odb
	$(RUN) build/$*/logs/3_1_global.log env $(LEVEL_ENV) $(OPENROAD) flow/global_place.tcl

build/%/3_place.stamp: FORCE | build/%/3_1_global.odb
	$(STAMP)
build/%/3_place.odb: build/%/3_place.stamp | build/%/3_1_global.odb
	$(RUN) build/$*/logs/3_place.log env $(LEVEL_ENV) $(OPENROAD) flow/place.tcl

# CLOCK TREE
build/%/4_cts.stamp: FORCE | build/%/3_place.odb
	$(STAMP)
build/%/4_cts.odb: build/%/4_cts.stamp | build/%/3_place.odb
	$(RUN) build/$*/logs/4_cts.log env $(LEVEL_ENV) $(OPENROAD) flow/cts.tcl

# ROUTING
build/%/5_route.stamp: FORCE | build/%/4_cts.odb
	$(STAMP)
build/%/5_route.odb: build/%/5_route.stamp | build/%/4_cts.odb
	$(RUN) build/$*/logs/5_route.log env $(LEVEL_ENV) $(OPENROAD) flow/route.tcl

# FINISHING
build/%/6_final.stamp: FORCE | build/%/5_route.odb
	$(STAMP)
build/%/6_final.odb build/%/6_final.gds: build/%/6_final.stamp | build/%/5_route.odb
	$(RUN) build/$*/logs/6_final.log env $(LEVEL_ENV) $(OPENROAD) flow/finish.tcl

# VIEWS
# One session a corner, because a session with several gives every view the
# slow clock-to-output.
build/%/views.stamp: FORCE | build/%/6_final.odb
	$(STAMP)
build/%/views/done: build/%/views.stamp | build/%/6_final.odb
	for corner in slow fast typical; do \
	  $(RUN) build/$*/logs/views_$$corner.log env $(LEVEL_ENV) CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; \
	done
	touch $@

# LEVEL TARGETS
%-synth: build/%/1_synth.odb ;
%-netlist: build/%/1_synth.v ;
%-floorplan: build/%/2_floorplan.odb ;
%-global: build/%/3_1_global.odb ;
%-place: build/%/3_place.odb ;
%-cts: build/%/4_cts.odb ;
%-route: build/%/5_route.odb ;
%-final: build/%/6_final.gds ;
%-views: build/%/views/done ;

# CHECKS
# Constraints, macros and supplies in every mode, then the floorplan and scan targets.
%-check-global: build/%/3_1_global.odb
	$(RUN) build/$*/logs/check_func.log env $(LEVEL_ENV) STAGE=3_1_global MODE=func $(OPENROAD) flow/check.tcl
	$(RUN) build/$*/logs/check_shift.log env $(LEVEL_ENV) STAGE=3_1_global MODE=shift $(OPENROAD) flow/check.tcl
	$(RUN) build/$*/logs/check_floorplan.log env $(LEVEL_ENV) STAGE=3_1_global $(OPENROAD) scripts/check_floorplan.tcl

ci-place: $(CI_LEVEL)-check-global

# LAYOUT PICTURE
build/%/placed.png: build/%/3_place.odb flow/image.tcl
	$(RUN) build/$*/logs/image.log env $(LEVEL_ENV) QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/image.tcl
build/%/routed.png: build/%/6_final.odb flow/image.tcl
	$(RUN) build/$*/logs/image_routed.log env $(LEVEL_ENV) STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/image.tcl
build/%/clock.png: build/%/6_final.odb flow/image.tcl
	$(RUN) build/$*/logs/image_clock.log env $(LEVEL_ENV) STAGE=6_final CLOCK_NETS=1 QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/image.tcl
%-image: build/%/placed.png build/%/routed.png build/%/clock.png ;
