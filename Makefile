# ============================================================================
# Makefile : synthesis, floorplan and placement of both levels
# ============================================================================

include tools/tools.mk
-include tools/checks.mk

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
TILE_ASPECT   ?= 2.2
TILE_DENSITY  ?= 0.68
TOP_DENSITY   ?= 0.62

export FLOW_HOME THREADS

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
           PLACE_DENSITY=$(TOP_DENSITY)

TILE_SDC := $(wildcard constraints/gavotte_tile_*.sdc)
TOP_SDC  := $(wildcard constraints/gavotte_func.sdc constraints/gavotte_shift.sdc constraints/gavotte_common.sdc)

# ---------------------------------------------------------------- tile
$(eval $(call hashed,$(TILE)/synth.hash,$(RTL_FILES) $(TILE_SDC) tools/synth.tcl,$(RTL_FILES)))
$(TILE)/synth.v: $(TILE)/synth.hash
	$(call timed,$(TILE),synth,$(call synthesize,gavotte_tile,$(TILE),constraints/gavotte_tile_func.sdc,$(RTL_FILES)))
	$(call timed,$(TILE),synth_counts,$(TILE_ENV) $(call layout,flow/synth_counts.tcl))

$(eval $(call hashed,$(TILE)/floorplan.hash,$(TILE)/synth.v $(TILE_SDC) flow/lib.tcl flow/scan_swap.tcl $(wildcard flow/gavotte_tile/*.tcl),$(TILE_ASPECT)))
$(TILE)/floorplan.odb: $(TILE)/floorplan.hash
	$(call timed,$(TILE),floorplan,$(TILE_ENV) $(call layout,flow/gavotte_tile/floorplan.tcl))

$(eval $(call hashed,$(TILE)/place.hash,$(TILE)/floorplan.odb flow/gavotte_tile/place.tcl,$(TILE_DENSITY)))
$(TILE)/placed.odb: $(TILE)/place.hash
	$(call timed,$(TILE),place,$(TILE_ENV) $(call layout,flow/gavotte_tile/place.tcl))

$(eval $(call hashed,$(TILE)/views.hash,$(TILE)/placed.odb flow/gavotte_tile/views.tcl))
$(TILE)/views/gavotte_tile.lef: $(TILE)/views.hash
	$(call timed,$(TILE),views,$(TILE_ENV) $(call layout,flow/gavotte_tile/views.tcl))

# ---------------------------------------------------------------- top
$(eval $(call hashed,$(TOP)/synth.hash,$(RTL_FILES) $(TOP_SDC) tools/synth.tcl,$(RTL_FILES)))
$(TOP)/synth.v: $(TOP)/synth.hash
	$(call timed,$(TOP),synth,$(call synthesize,gavotte,$(TOP),constraints/gavotte_func.sdc,$(RTL_FILES)))

$(TOP)/synth_counts.txt: $(TOP)/synth.v $(TILE)/views/gavotte_tile.lef
	$(call timed,$(TOP),synth_counts,$(TOP_ENV) $(call layout,flow/synth_counts.tcl))

$(eval $(call hashed,$(TOP)/floorplan.hash,$(TOP)/synth.v $(TOP)/synth_counts.txt $(TILE)/views/gavotte_tile.lef $(TOP_SDC) flow/lib.tcl flow/scan_swap.tcl $(wildcard flow/gavotte/*.tcl)))
$(TOP)/floorplan.odb: $(TOP)/floorplan.hash
	$(call timed,$(TOP),floorplan,$(TOP_ENV) $(call layout,flow/gavotte/floorplan.tcl))

$(eval $(call hashed,$(TOP)/place.hash,$(TOP)/floorplan.odb flow/gavotte/place.tcl,$(TOP_DENSITY)))
$(TOP)/placed.odb: $(TOP)/place.hash
	$(call timed,$(TOP),place,$(TOP_ENV) $(call layout,flow/gavotte/place.tcl))

# ---------------------------------------------------------------- targets
.PHONY: all tile top tile-synth top-synth check-floorplan test-checks ci-flow runtime versions FORCE

all: tile top
tile: $(TILE)/placed.odb $(TILE)/views/gavotte_tile.lef
top: $(TOP)/placed.odb
tile-synth: $(TILE)/synth.v
top-synth: $(TOP)/synth_counts.txt

check-floorplan: $(TILE)/placed.odb $(TOP)/placed.odb
	$(TILE_ENV) CHECK_STAGE=floorplan $(call layout_check,scripts/check_floorplan.tcl)
	$(TILE_ENV) CHECK_STAGE=placed $(call layout_check,scripts/check_floorplan.tcl)
	$(TOP_ENV) CHECK_STAGE=floorplan $(call layout_check,scripts/check_floorplan.tcl)
	$(TOP_ENV) CHECK_STAGE=placed $(call layout_check,scripts/check_floorplan.tcl)

# Each check must fail on its own bad case under tests/cases.
test-checks: $(TILE)/floorplan.odb $(TOP)/floorplan.odb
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

FORCE:
