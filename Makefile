# ============================================================================
# Makefile : synthesis and layout of both levels
# ============================================================================

include tools/tools.mk
include tools/checks.mk

SHELL   := /bin/bash
THREADS := 8

# ---------------------------------------------------------------- sources
# DEV=1 runs the flow on the stand-in netlists under build/flow-dev.
ifeq ($(DEV),1)
BUILD_ROOT := build/flow-dev
RTL_FILES  := rtl/gavotte_pkg.sv $(wildcard build/flow-dev/rtl/*.sv)
else
BUILD_ROOT := build
RTL_FILES  := rtl/gavotte_pkg.sv $(filter-out rtl/gavotte_pkg.sv,$(wildcard rtl/*.sv))
endif

TILE := $(BUILD_ROOT)/gavotte_tile
TOP  := $(BUILD_ROOT)/gavotte

# ---------------------------------------------------------------- settings
TILE_ASPECT   ?= 2.1
TILE_DENSITY  ?= 0.68
TOP_DENSITY   ?= 0.62
# Empty: the floorplan derives the spine height. A value in um is for trials.
TOP_SPINE     ?=

export FLOW_HOME THREADS

# Every layout script sources these.
FLOW_LIB := flow/lib.tcl tools/hooks/router_steps.tcl

# ---------------------------------------------------------------- content hashes
# A stage runs again only when the content of its inputs or settings changes.
# Each stage depends on a hash file that is rewritten only when its sum differs.
define hashed
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; cat $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call timed,FOLDER,STAGE,COMMAND): the command, its log, wall time and peak memory
timed = /usr/bin/time -f '%e s wall, %M kB peak' -o $(1)/$(2).time env $(3) > $(1)/$(2).log 2>&1 \
        || { tail -20 $(1)/$(2).log; false; }

TILE_ENV = BUILD=$(TILE) LEVEL=gavotte_tile SDC=constraints/gavotte_tile_func.sdc \
           TILE_ASPECT=$(TILE_ASPECT) PLACE_DENSITY=$(TILE_DENSITY)
TOP_ENV  = BUILD=$(TOP) LEVEL=gavotte SDC=constraints/gavotte_func.sdc TILE_VIEWS=$(TILE)/views \
           PLACE_DENSITY=$(TOP_DENSITY) SPINE_HEIGHT=$(TOP_SPINE)

# Stages behind the clock tree repair and report at both corners.
BOTH_CORNERS := CORNERS="slow fast"

TILE_SDC := $(wildcard constraints/gavotte_tile_*.sdc)
TOP_SDC  := $(wildcard constraints/gavotte_func.sdc constraints/gavotte_shift.sdc constraints/gavotte_common.sdc)
TILE_VIEW_FILES := $(TILE)/views/gavotte_tile.lef $(TILE)/views/gavotte_tile_ss.lib $(TILE)/views/gavotte_tile_ff.lib
# The typical view serves the top's sign-off only, so the top's stages do not wait on it.
TILE_TT_VIEW    := $(TILE)/views/gavotte_tile_tt.lib

# A picture of a DEF, drawn by OpenROAD's viewer
picture = mkdir -p $(dir $(3)) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(2) PICTURE_PNG=$(3) $(1) \
          openroad -gui -no_splash scripts/layout_picture.tcl > $(basename $(3)).log 2>&1

# ---------------------------------------------------------------- tile
$(eval $(call hashed,$(TILE)/synth.hash,$(RTL_FILES) $(TILE_SDC) tools/synth.tcl,$(RTL_FILES)))
$(TILE)/synth.v: $(TILE)/synth.hash
	$(call timed,$(TILE),synth,$(call synthesize,gavotte_tile,$(TILE),constraints/gavotte_tile_func.sdc,$(RTL_FILES)))
	$(call timed,$(TILE),synth_counts,$(TILE_ENV) $(call layout,flow/synth_counts.tcl))

$(eval $(call hashed,$(TILE)/floorplan.hash,$(TILE)/synth.v $(TILE_SDC) $(FLOW_LIB) flow/scan_swap.tcl $(wildcard flow/gavotte_tile/floorplan.tcl flow/gavotte_tile/setup.tcl flow/gavotte_tile/eco.tcl),$(TILE_ASPECT)))
$(TILE)/floorplan.odb: $(TILE)/floorplan.hash
	$(call timed,$(TILE),floorplan,$(TILE_ENV) $(call layout,flow/gavotte_tile/floorplan.tcl))

$(eval $(call hashed,$(TILE)/place.hash,$(TILE)/floorplan.odb $(FLOW_LIB) flow/gavotte_tile/place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl,$(TILE_DENSITY)))
$(TILE)/placed.odb: $(TILE)/place.hash
	$(call timed,$(TILE),place,$(TILE_ENV) $(call layout,flow/gavotte_tile/place.tcl))

$(TILE)/floorplan_sizes.txt: $(TILE)/floorplan.odb ;
$(TILE)/scan_chains.txt: $(TILE)/placed.odb ;

$(eval $(call hashed,$(TILE)/clock.hash,$(TILE)/placed.odb $(FLOW_LIB) flow/gavotte_tile/clock.tcl))
$(TILE)/clock.odb: $(TILE)/clock.hash
	$(call timed,$(TILE),clock,$(TILE_ENV) $(BOTH_CORNERS) $(call layout,flow/gavotte_tile/clock.tcl))

$(eval $(call hashed,$(TILE)/route.hash,$(TILE)/clock.odb $(FLOW_LIB) flow/gavotte_tile/route.tcl))
$(TILE)/final.odb: $(TILE)/route.hash
	$(call timed,$(TILE),route,$(TILE_ENV) $(BOTH_CORNERS) $(call layout,flow/gavotte_tile/route.tcl))

# Each corner's view comes from a session with that corner alone.
$(eval $(call hashed,$(TILE)/views.hash,$(TILE)/final.odb $(FLOW_LIB) flow/gavotte_tile/views.tcl))
$(TILE_VIEW_FILES) $(TILE_TT_VIEW) &: $(TILE)/views.hash
	$(call timed,$(TILE),views_ss,$(TILE_ENV) CORNERS=slow $(call layout,flow/gavotte_tile/views.tcl))
	$(call timed,$(TILE),views_ff,$(TILE_ENV) CORNERS=fast $(call layout,flow/gavotte_tile/views.tcl))
	$(call timed,$(TILE),views_tt,$(TILE_ENV) CORNERS=typical $(call layout,flow/gavotte_tile/views.tcl))

$(eval $(call hashed,$(TILE)/gds.hash,$(TILE)/final.odb $(FLOW_LIB) flow/gds.tcl))
$(TILE)/final.gds: $(TILE)/gds.hash
	$(call timed,$(TILE),gds,$(TILE_ENV) $(call layout,flow/gds.tcl))

$(TILE)/pictures/placed.png: $(TILE)/placed.odb scripts/layout_picture.tcl
	$(call picture,$(TILE_ENV),$(TILE)/placed.def,$@)
$(TILE)/pictures/final.png: $(TILE)/final.odb scripts/layout_picture.tcl
	$(call picture,$(TILE_ENV),$(TILE)/final.def,$@)

# ---------------------------------------------------------------- top
$(eval $(call hashed,$(TOP)/synth.hash,$(RTL_FILES) $(TOP_SDC) tools/synth.tcl,$(RTL_FILES)))
$(TOP)/synth.v: $(TOP)/synth.hash
	$(call timed,$(TOP),synth,$(call synthesize,gavotte,$(TOP),constraints/gavotte_func.sdc,$(RTL_FILES)))

$(TOP)/synth_counts.txt: $(TOP)/synth.v $(TILE_VIEW_FILES)
	$(call timed,$(TOP),synth_counts,$(TOP_ENV) $(call layout,flow/synth_counts.tcl))

$(eval $(call hashed,$(TOP)/floorplan.hash,$(TOP)/synth.v $(TOP)/synth_counts.txt $(TILE_VIEW_FILES) $(TILE)/floorplan_sizes.txt $(TOP_SDC) $(FLOW_LIB) flow/scan_swap.tcl $(wildcard flow/gavotte/floorplan.tcl flow/gavotte/setup.tcl flow/gavotte/eco.tcl tools/hooks/gavotte_*.tcl),$(TOP_SPINE)))
$(TOP)/floorplan.odb: $(TOP)/floorplan.hash
	$(call timed,$(TOP),floorplan,$(TOP_ENV) $(call layout,flow/gavotte/floorplan.tcl))

$(eval $(call hashed,$(TOP)/place.hash,$(TOP)/floorplan.odb $(TILE)/scan_chains.txt $(FLOW_LIB) flow/gavotte/place.tcl flow/gavotte/bcast_chains.tcl flow/scan_stitch.tcl flow/spare_cells.tcl,$(TOP_DENSITY)))
$(TOP)/placed.odb: $(TOP)/place.hash
	$(call timed,$(TOP),place,$(TOP_ENV) $(call layout,flow/gavotte/place.tcl))

$(eval $(call hashed,$(TOP)/clock.hash,$(TOP)/placed.odb $(FLOW_LIB) flow/gavotte/clock.tcl $(wildcard tools/hooks/gavotte_*.tcl)))
$(TOP)/clock.odb: $(TOP)/clock.hash
	$(call timed,$(TOP),clock,$(TOP_ENV) $(BOTH_CORNERS) $(call layout,flow/gavotte/clock.tcl))

$(eval $(call hashed,$(TOP)/route.hash,$(TOP)/clock.odb $(FLOW_LIB) flow/gavotte/route.tcl $(wildcard tools/hooks/gavotte_*.tcl)))
$(TOP)/final.odb: $(TOP)/route.hash
	$(call timed,$(TOP),route,$(TOP_ENV) $(BOTH_CORNERS) $(call layout,flow/gavotte/route.tcl))

# The top is streamed with empty tile cells, which the tile's GDS then fills.
$(eval $(call hashed,$(TOP)/gds.hash,$(TOP)/final.odb $(TILE)/final.gds $(FLOW_LIB) flow/gds.tcl scripts/merge_gds.py))
$(TOP)/final.gds: $(TOP)/gds.hash
	$(call timed,$(TOP),gds,$(TOP_ENV) $(call layout,flow/gds.tcl))
	$(call timed,$(TOP),gds_merge,klayout -zz -rd top_gds=$(TOP)/streamed.gds -rd block_gds=$(TILE)/final.gds \
	  -rd top_cell=gavotte -rd output=$@ -r scripts/merge_gds.py)

$(TOP)/pictures/placed.png: $(TOP)/placed.odb scripts/layout_picture.tcl
	$(call picture,$(TOP_ENV),$(TOP)/placed.def,$@)
$(TOP)/pictures/final.png: $(TOP)/final.odb scripts/layout_picture.tcl
	$(call picture,$(TOP_ENV),$(TOP)/final.def,$@)

# ---------------------------------------------------------------- targets
.PHONY: all tile top tile-synth top-synth tile-route top-route views gds pictures layout \
        check-floorplan test-checks ci-flow runtime versions handoff flat-timing signoff signoff-runs project-checks release test-flat-timing \
        check-release-views case-check-release-views clock-regions crossing-timing test-crossing-timing FORCE

all: tile top
tile: $(TILE)/placed.odb $(TILE_VIEW_FILES)
top: $(TOP)/placed.odb
tile-synth: $(TILE)/synth.v
top-synth: $(TOP)/synth_counts.txt
tile-route: $(TILE)/final.odb
top-route: $(TOP)/final.odb
views: $(TILE_VIEW_FILES) $(TILE_TT_VIEW)
gds: $(TILE)/final.gds $(TOP)/final.gds
pictures: $(foreach level,$(TILE) $(TOP),$(level)/pictures/placed.png $(level)/pictures/final.png)
layout: tile-route views top-route gds pictures

check-floorplan: $(TILE)/placed.odb $(TOP)/placed.odb
	$(TILE_ENV) CHECK_STAGE=floorplan $(call layout_check,scripts/check_floorplan.tcl)
	$(TILE_ENV) CHECK_STAGE=placed $(call layout_check,scripts/check_floorplan.tcl)
	$(TOP_ENV) CHECK_STAGE=floorplan $(call layout_check,scripts/check_floorplan.tcl)
	$(TOP_ENV) CHECK_STAGE=placed $(call layout_check,scripts/check_floorplan.tcl)

# Each check must fail on its own bad case under tests/cases.
test-checks: $(TILE)/floorplan.odb $(TOP)/floorplan.odb $(TILE)/placed.odb
	PNR_TOOL=$(PNR_TOOL) bash tests/cases/run_floorplan_cases.sh $(BUILD_ROOT)

# The tile through placement, held to its checks, then its placed DEF.
ci-flow: $(TILE)/placed.odb
	$(TILE_ENV) CHECK_STAGE=floorplan $(call layout_check,scripts/check_floorplan.tcl)
	$(TILE_ENV) CHECK_STAGE=placed $(call layout_check,scripts/check_floorplan.tcl)
	@ls -l $(TILE)/placed.def

runtime:
	@for file in $(BUILD_ROOT)/*/*.time; do printf '%-48s %s\n' $$file "$$(cat $$file)"; done

versions:
	@$(tool_versions)

# The recovery's folders come first, since the hand-off is made from them.
include eco/eco.mk
include eco/goal_reference.mk
include flow/handoff.mk
include eco/trial/trial.mk
include eco/trial_tile/trial_tile.mk

# ---------------------------------------------------------------- clock report
# core_clk's arrival by region and unit on the placed tree and the routed
# tops (specification 7.2)
CLOCK_REPORTS := $(BUILD_ROOT)/reports
clock_regions = $(call timed,$(CLOCK_REPORTS),clock_regions_$(1),LEVEL=gavotte SDC=constraints/gavotte_func.sdc \
                BUILD=$(CLOCK_REPORTS) TILE_VIEWS=$(3) CORNERS="slow fast" CLOCK_DB=$(2) CLOCK_ESTIMATE=$(4) \
                CLOCK_OUT=$(CLOCK_REPORTS)/clock_regions_$(1).txt $(call layout,scripts/clock_regions.tcl))

clock-regions: $(TOP)/clock.odb $(TOP)/final.odb $(RECOVER_TOP)/final.odb $(TILE_VIEW_FILES) $(RECOVER_TILE_VIEW_FILES)
	@mkdir -p $(CLOCK_REPORTS)
	$(call clock_regions,placed_tree,$(TOP)/clock.odb,$(TILE)/views,placement)
	$(call clock_regions,closed,$(TOP)/final.odb,$(TILE)/views,extract)
	$(call clock_regions,recovered,$(RECOVER_TOP)/final.odb,$(RECOVER_TILE)/views,extract)

# ---------------------------------------------------------------- sign-off
# Flat timing of both levels from the sign-off outputs, each mode and corner.
# FLAT_TOP and FLAT_TILE name the sign-off folders of the pair, FLAT_TAG the logs.
SIGNOFF_OUT := $(BUILD_ROOT)/signoff
FLAT_TOP    ?= gavotte
FLAT_TILE   ?= gavotte_tile
FLAT_TAG    ?=
# Flat timing runs in OpenSTA, the sign-off's timer. The router's own timer
# adds delay where it takes gate inputs to switch together, which cost tile
# 15's MAC path 20 ps that sign-off does not see (run r11).
# The two corners of a mode run side by side, seven threads each: a run
# holds about 11 GB, so four at once would not fit the machine's 47 GB.
FLAT_STA := sta -no_init -threads 7 -exit

flat-timing:
	@status=0; for mode in func shift; do \
	  pids=; for corner in SS FF; do \
	    log=$(SIGNOFF_OUT)/flat$(FLAT_TAG)_$${mode}_$${corner}.log; \
	    MODE=$$mode CORNER=$$corner TOP_OUT=$(SIGNOFF_OUT)/$(FLAT_TOP) TILE_OUT=$(SIGNOFF_OUT)/$(FLAT_TILE) \
	      FLAT_PORTS=$(SIGNOFF_OUT)/flat$(FLAT_TAG)_ports_$${mode}_$${corner}.txt \
	      /usr/bin/time -f '%e s wall, %M kB peak' -o $$log.time $(FLAT_STA) scripts/flat_timing.tcl > $$log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	for mode in func shift; do for corner in SS FF; do \
	  log=$(SIGNOFF_OUT)/flat$(FLAT_TAG)_$${mode}_$${corner}.log; \
	  grep -h "^flat_timing" $$log || { echo "flat_timing: no verdict in $$log"; status=1; }; \
	done; done; exit $$status

# Flat timing must fail on a setup uncertainty that no path can meet, on a
# pair of sign-off folders without parasitics, and on a clock without a
# register to take port budgets from.
test-flat-timing:
	$(call expect_failure,flat-uncertainty,MODE=func CORNER=SS TOP_OUT=$(SIGNOFF_OUT)/$(FLAT_TOP) \
	  TILE_OUT=$(SIGNOFF_OUT)/$(FLAT_TILE) FLAT_SDC=tests/cases/bad/flat_setup_uncertainty.sdc \
	  $(FLAT_STA) scripts/flat_timing.tcl,flat_timing: FAIL)
	$(call expect_failure,flat-no-parasitics,MODE=func CORNER=SS TOP_OUT=tests/cases/bad \
	  TILE_OUT=tests/cases/bad $(FLAT_STA) scripts/flat_timing.tcl,flat_timing: could not run)
	$(call expect_failure,flat-no-reference,MODE=func CORNER=SS TOP_OUT=$(SIGNOFF_OUT)/$(FLAT_TOP) \
	  TILE_OUT=$(SIGNOFF_OUT)/$(FLAT_TILE) FLAT_SDC=tests/cases/bad/flat_no_reference.sdc \
	  $(FLAT_STA) scripts/flat_timing.tcl,flat_timing: could not run)

# Setup and hold of the paths between core_clk and axil_clk on each top's
# sign-off output, each mode and corner: a report for the run records (the
# sign-off's slack check judges the paths). It must fail on a folder without
# parasitics and on constraints with no path between the two clocks.
CROSSING_TOPS ?= gavotte gavotte_recovered
crossing_timing = MODE=$(2) CORNER=$(3) TOP_OUT=$(1) openroad -no_splash -no_init -threads 4 -exit scripts/crossing_timing.tcl

crossing-timing:
	@mkdir -p $(CLOCK_REPORTS)
	@( status=0; for top in $(CROSSING_TOPS); do for mode in func shift; do for corner in SS FF; do \
	  $(call crossing_timing,$(SIGNOFF_OUT)/$$top,$$mode,$$corner) 2>&1 | grep '^crossing_timing' | sed "s/^/$$top /"; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; done; done; exit $$status ) | tee $(CLOCK_REPORTS)/crossing_timing.txt; exit $${PIPESTATUS[0]}

test-crossing-timing:
	$(call expect_failure,crossing-no-parasitics,$(call crossing_timing,tests/cases/bad,func,SS),crossing_timing: could not run)
	$(call expect_failure,crossing-async,CROSSING_SDC_DIR=tests/cases/bad/crossing_async \
	  $(call crossing_timing,$(SIGNOFF_OUT)/gavotte,func,SS),crossing_timing: could not run: no path)

# Every configuration: the tiles first, side by side, then the tops, whose
# levels check reads the tiles' runs. SIGNOFF_FLAGS adds flags to every run
# (--record after a change that moves the figures). Two runs of
# SIGNOFF_THREADS each keep the machine's 15 cores busy.
SIGNOFF_TILES     := gavotte_tile gavotte_tile_recovered
SIGNOFF_TOPS      := gavotte gavotte_recovered
SIGNOFF_RECOVERED := gavotte_tile_recovered gavotte_recovered
SIGNOFF_FLAGS     ?=
SIGNOFF_THREADS   ?= 7
# $(call signoff_runs,CONFIGS,OUT,FLAGS[,THREADS]): the runs side by side, each log beside its folder, and their verdicts
signoff_runs = mkdir -p $(2); pids=; for config in $(1); do \
	  signoff run signoff/$$config.toml --out $(2)/$$config -j $(or $(4),$(SIGNOFF_THREADS)) $(3) > $(2)/$$config.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(1); do grep -h "^SIGNOFF" $(2)/$$config.log || { echo "$$config: no verdict"; status=1; }; done; \
	exit $$status

signoff-runs:
	@status=0; \
	( $(call signoff_runs,$(SIGNOFF_TILES),$(SIGNOFF_OUT),$(SIGNOFF_FLAGS)) ) || status=1; \
	( $(call signoff_runs,$(SIGNOFF_TOPS),$(SIGNOFF_OUT),$(SIGNOFF_FLAGS)) ) || status=1; \
	exit $$status

# The release bars on the recovered levels, after make signoff and a commit
# of the figures that it recorded. The top's levels check reads the tile's
# run of make signoff, so the two go side by side.
RELEASE_OUT := $(SIGNOFF_OUT)/release
release:
	@$(call signoff_runs,$(SIGNOFF_RECOVERED),$(RELEASE_OUT),--release)

# The project's own checks: flat timing of both pairs of levels, the tile
# and the top's abstract against release 1.3's, the leakage goals' references, floorplan, Vt,
# unknown values and scan shift through every chain of each level's placed
# and final layout.
project-checks:
	@status=0; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) flat-timing FLAT_TOP=gavotte_recovered FLAT_TILE=gavotte_tile_recovered FLAT_TAG=_recovered || status=1; \
	$(MAKE) test-flat-timing || status=1; \
	$(MAKE) crossing-timing || status=1; \
	$(MAKE) test-crossing-timing || status=1; \
	$(MAKE) check-release-views || status=1; \
	$(MAKE) case-check-release-views || status=1; \
	$(MAKE) check-goal-reference || status=1; \
	$(MAKE) case-goal-reference-stale || status=1; \
	$(MAKE) case-goal-reference-unreadable || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-vt || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) scan-shift SCAN_LEVEL=gavotte_tile || status=1; \
	$(MAKE) scan-shift SCAN_LEVEL=gavotte || status=1; \
	$(MAKE) scan-shift SCAN_LEVEL=gavotte_tile SCAN_STAGE=final SCAN_SUFFIX=_recovered || status=1; \
	$(MAKE) scan-shift SCAN_LEVEL=gavotte SCAN_STAGE=final SCAN_SUFFIX=_recovered || status=1; \
	exit $$status

# The tile is release 1.3's: its routed DEF and GDS, closed and recovered,
# and its hand-off views must equal that release's byte for byte, as must
# the top's hand-off abstract and pin table. A stale sum must fail.
RELEASE_SUMS := flow/release_1.3.sha256
check-release-views: $(TILE)/final.def $(TILE)/final.gds recover-tile handoff
	@mkdir -p $(CHECKS)/release_views
	tail -n +2 $(HANDOFF)/gavotte/gavotte_pins.rst > $(CHECKS)/release_views/gavotte_pins_body.rst
	sed 's#  build/#  $(BUILD_ROOT)/#' $(RELEASE_SUMS) | sha256sum --check

case-check-release-views: $(TILE)/final.def
	@mkdir -p $(CHECKS)/cases
	grep '  build/gavotte_tile/final.def' $(RELEASE_SUMS) | sed 's#^.#0#; s#  build/#  $(BUILD_ROOT)/#' \
	  > $(CHECKS)/cases/stale_release_views.sha256
	$(call expect_failure,check-release-views-stale,sha256sum --check $(CHECKS)/cases/stale_release_views.sha256,FAILED)

# The whole flow from a clean build: both levels to GDS from rtl/, the
# recovery ECO, the hand-off views, the sign-off command on every
# configuration and the project's own checks. Every step runs; the target
# fails if any did.
signoff:
	rm -rf $(TILE) $(TOP) $(RECOVER_TILE) $(RECOVER_TOP) $(SIGNOFF_OUT) $(HANDOFF) $(VT_MEASURED)
	$(MAKE) layout
	$(MAKE) recover
	$(MAKE) handoff
	@status=0; \
	$(MAKE) signoff-runs || status=1; \
	$(MAKE) project-checks || status=1; \
	exit $$status

FORCE:
